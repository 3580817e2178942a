Metric-gap limit at list size 8
===============================

The derivative's functional ECO, the level ``midge_pdec_l8_eco1``, ends a result with code 1 and status word bit 2
(``GAP``) when the selected slot passed the CRC with a metric more than ``GAP_LIMIT`` above the least metric of the
active slots (Midge-PDEC specification, section Gap check). This record chooses the reset value of ``GAP_LIMIT``,
which is 35. It gives what each limit from 32 to 255 costs in block error rate (BLER) at the DCI size (N = 512,
A = 140) and the PBCH size (N = 512, A = 32), and which false detections it removes. The figures are the reference
model's at ``LIST_SIZE`` 8 and ``METRIC_WIDTH`` 10, with the block's selection. No RTL was simulated for them.

How it was run
--------------

The check changes neither the list nor the selection, so one decoding at ``GAP_LIMIT`` = 1,023 gives the result at
every limit. The model records the gap of each result, and a result is rejected at a limit exactly when its selected
slot passed the CRC and its gap exceeds the limit. The script confirms this when it starts, by decoding near-RNTI
codewords again at their own gap and at the gap less one. The loss of a limit at a point is therefore the number of
right results (``DECODED`` with the sent payload) whose gap exceeds it, counted on the same codewords and noise as the
BLER at 1,023.

The gap is taken over the slots whose active flags the selection reads at the end of decoding. With
``EARLY_STOP_EN`` the alive flags are kept apart from these, so a slot that has failed a CRC bit stays active and
keeps its metric. The study decoded with ``EARLY_STOP_EN`` clear. Every near-RNTI and noise-only input, and the first
codeword of each channel point, was decoded again with it set (12,809 decodings). Each gave the same status word,
payload words and gap, or stopped early where the result without it was ``CRC_FAIL``.

Codewords, channel, quantization and seeds are those of the run record "Error rate at list size 6 and 8", whose seed
function the script uses. The first codewords of each point are therefore that record's, the run repeats exactly, and
its sums do not depend on the number of processes. The third command below decodes that record's counts, and it
gave its L = 8 figures exactly: 150, 91, 40 and 20 block errors at the DCI size at 0.75, 1.0, 1.25 and 1.5 dB, 87 and
25 at the PBCH size at 0.75 and 1.25 dB, and 126 and 699 near-RNTI detections in 700 at 4 and 6 dB.

The points are taken from that record's L = 8 curve: at the DCI size 0.25 and 0.75 dB (BLER 0.22 and 0.075 there)
around 0.1, and 1.0, 1.25 and 1.5 dB (0.030, 0.010 and 0.0033) around 0.01; at the PBCH size -0.25 and 0.25 dB (0.145
and 0.052) around 0.1, and 0.75 and 1.25 dB (0.022 and 0.0042) around 0.01. The counts are largest at the points that
decide the choice: 40,000 codewords at the DCI size at 1.25 and 1.5 dB, 20,000 and 60,000 at the PBCH size at 0.75 and
1.25 dB. The near-RNTI inputs are DCI codewords sent for an RNTI that differs from the receiver's (0x4321) in bits 2:0
only, the difference running from 1 to 7 with the index, 700 at each of 3, 4, 5 and 6 dB. The noise-only inputs are
5,000 of each code at the noise of 0 dB.

The limit is chosen as follows. For each size, the two neighbouring points whose BLER at 1,023 brackets 0.01 in this
run are used: 1.25 and 1.5 dB at the DCI size, 0.75 and 1.25 dB at the PBCH size. The slope s of the curve there is
the difference of log10 BLER between the two points over their 0.25 or 0.5 dB, from this run's counts at 1,023: 1.92
decades a dB at the DCI size and 1.30 at the PBCH size. A limit that adds ΔP to the BLER P of a point moves the curve
there by log10(1 + ΔP/P)/s dB, so 0.02 dB is a rise of 9.2% of the BLER at the DCI size and 6.2% at the PBCH size.
ΔP is taken at the exact one-sided 95% (Clopper-Pearson) upper bound of the rejected right results, and the reset
value is the smallest limit whose bound stays within 0.02 dB at both points of both sizes. The point estimate is given
beside the bound. The bound covers the counting error of the rejected results; P and s are used as measured. Every
limit from 32 to 255 was evaluated, and the tables merge neighbouring limits whose counts are equal, so that a row
such as "49 to 255" holds for each limit in it.

.. code-block:: text

   python3 model/gap_limit.py --processes 5 --save build/model-gap/study.pickle   # 219,609 decodings, 3,380 s
   python3 model/gap_limit.py --load build/model-gap/study.pickle                 # the tables below, 4 s
   python3 model/gap_limit.py --dci 0.75:2000,1.0:3000,1.25:4000,1.5:6000 --pbch 0.75:4000,1.25:6000 \
       --near 4:700,6:700 --noise 0 --processes 6                                  # 27,806 decodings, 313 s

The first command's defaults are the points and counts above. It decoded in 3,380 s on 5 processes, about 0.08 s of
one process a decoding, and saved its sums. It was stopped while it printed its false-detection table, whose exact
bounds it then computed again for every limit, and the script now keeps each bound once computed. The second command
printed all the tables from the saved sums. Its first four tables are line for line those that the first command had
printed.

.. generated by model/gap_limit.py, the second command above; the prose is not

.. list-table:: Block error rate at GAP_LIMIT 1023 and the gaps of right results
   :header-rows: 1
   :widths: 14 7 8 7 16 8 8 8 8 8

   * - code
     - Eb/N0 (dB)
     - codewords
     - errors
     - BLER (95% interval)
     - decoded with a wrong payload
     - right results
     - right from a slot other than the best
     - of these, gap above 0
     - largest gap of a right result
   * - DCI, N = 512, A = 140
     - 0.25
     - 4000
     - 927
     - 0.232 (0.219 to 0.245)
     - 0
     - 3073
     - 519
     - 488
     - 40
   * - DCI, N = 512, A = 140
     - 0.75
     - 10000
     - 730
     - 0.073 (0.068 to 0.0783)
     - 0
     - 9270
     - 890
     - 831
     - 39
   * - DCI, N = 512, A = 140
     - 1.00
     - 10000
     - 293
     - 0.0293 (0.0261 to 0.0328)
     - 0
     - 9707
     - 649
     - 606
     - 32
   * - DCI, N = 512, A = 140
     - 1.25
     - 40000
     - 450
     - 0.0112 (0.0102 to 0.0123)
     - 0
     - 39550
     - 1762
     - 1678
     - 49
   * - DCI, N = 512, A = 140
     - 1.50
     - 40000
     - 149
     - 0.00373 (0.00315 to 0.00437)
     - 0
     - 39851
     - 1147
     - 1085
     - 37
   * - PBCH, N = 512, A = 32
     - -0.25
     - 4000
     - 564
     - 0.141 (0.13 to 0.152)
     - 0
     - 3436
     - 626
     - 594
     - 29
   * - PBCH, N = 512, A = 32
     - 0.25
     - 6000
     - 331
     - 0.0552 (0.0495 to 0.0612)
     - 0
     - 5669
     - 743
     - 711
     - 33
   * - PBCH, N = 512, A = 32
     - 0.75
     - 20000
     - 369
     - 0.0185 (0.0166 to 0.0204)
     - 0
     - 19631
     - 1469
     - 1390
     - 39
   * - PBCH, N = 512, A = 32
     - 1.25
     - 60000
     - 248
     - 0.00413 (0.00364 to 0.00468)
     - 0
     - 59752
     - 2372
     - 2210
     - 46

.. list-table:: Points that bracket each block error rate at GAP_LIMIT 1023, and the slope between them
   :header-rows: 1
   :widths: 8 8 30 12 14

   * - code
     - BLER
     - bracketing points
     - slope (decades a dB)
     - relative rise of the BLER worth 0.02 dB
   * - DCI
     - 0.1
     - 0.232 at 0.25 dB and 0.073 at 0.75 dB
     - 1.00
     - 0.047
   * - DCI
     - 0.01
     - 0.0112 at 1.25 dB and 0.00373 at 1.50 dB
     - 1.92
     - 0.092
   * - PBCH
     - 0.1
     - 0.141 at -0.25 dB and 0.0552 at 0.25 dB
     - 0.82
     - 0.038
   * - PBCH
     - 0.01
     - 0.0185 at 0.75 dB and 0.00413 at 1.25 dB
     - 1.30
     - 0.062

.. list-table:: Right results that each limit rejects, and the loss in Eb/N0 at the bracketing slope
   :header-rows: 1
   :widths: 12 14 14 14 14 14 14 14 14

   * - GAP_LIMIT
     - DCI 0.25 dB: lost, dB (95% bound)
     - DCI 0.75 dB: lost, dB (95% bound)
     - DCI 1.25 dB: lost, dB (95% bound)
     - DCI 1.50 dB: lost, dB (95% bound)
     - PBCH -0.25 dB: lost, dB (95% bound)
     - PBCH 0.25 dB: lost, dB (95% bound)
     - PBCH 0.75 dB: lost, dB (95% bound)
     - PBCH 1.25 dB: lost, dB (95% bound)
   * - 32
     - 1, 0.0005 (0.0022)
     - 1, 0.0006 (0.0028)
     - 11, 0.0055 (0.0090)
     - 3, 0.0045 (0.0115)
     - 0, 0.0000 (0.0028)
     - 1, 0.0016 (0.0076)
     - 3, 0.0027 (0.0069)
     - 14, 0.0184 (0.0283)
   * - 33
     - 1, 0.0005 (0.0022)
     - 1, 0.0006 (0.0028)
     - 11, 0.0055 (0.0090)
     - 3, 0.0045 (0.0115)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 2, 0.0018 (0.0057)
     - 11, 0.0145 (0.0237)
   * - 34
     - 1, 0.0005 (0.0022)
     - 1, 0.0006 (0.0028)
     - 9, 0.0045 (0.0078)
     - 2, 0.0030 (0.0094)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 1, 0.0009 (0.0043)
     - 11, 0.0145 (0.0237)
   * - 35 (chosen)
     - 1, 0.0005 (0.0022)
     - 1, 0.0006 (0.0028)
     - 8, 0.0040 (0.0071)
     - 1, 0.0015 (0.0071)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 1, 0.0009 (0.0043)
     - 8, 0.0106 (0.0189)
   * - 36
     - 1, 0.0005 (0.0022)
     - 1, 0.0006 (0.0028)
     - 6, 0.0030 (0.0059)
     - 1, 0.0015 (0.0071)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 1, 0.0009 (0.0043)
     - 8, 0.0106 (0.0189)
   * - 37
     - 1, 0.0005 (0.0022)
     - 1, 0.0006 (0.0028)
     - 5, 0.0025 (0.0052)
     - 0, 0.0000 (0.0045)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 1, 0.0009 (0.0043)
     - 6, 0.0080 (0.0156)
   * - 38
     - 1, 0.0005 (0.0022)
     - 1, 0.0006 (0.0028)
     - 5, 0.0025 (0.0052)
     - 0, 0.0000 (0.0045)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 1, 0.0009 (0.0043)
     - 4, 0.0053 (0.0121)
   * - 39
     - 1, 0.0005 (0.0022)
     - 0, 0.0000 (0.0018)
     - 4, 0.0020 (0.0046)
     - 0, 0.0000 (0.0045)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 0, 0.0000 (0.0027)
     - 4, 0.0053 (0.0121)
   * - 40
     - 0, 0.0000 (0.0014)
     - 0, 0.0000 (0.0018)
     - 4, 0.0020 (0.0046)
     - 0, 0.0000 (0.0045)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 0, 0.0000 (0.0027)
     - 3, 0.0040 (0.0103)
   * - 41
     - 0, 0.0000 (0.0014)
     - 0, 0.0000 (0.0018)
     - 3, 0.0015 (0.0039)
     - 0, 0.0000 (0.0045)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 0, 0.0000 (0.0027)
     - 3, 0.0040 (0.0103)
   * - 42
     - 0, 0.0000 (0.0014)
     - 0, 0.0000 (0.0018)
     - 2, 0.0010 (0.0031)
     - 0, 0.0000 (0.0045)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 0, 0.0000 (0.0027)
     - 1, 0.0013 (0.0063)
   * - 43 to 45
     - 0, 0.0000 (0.0014)
     - 0, 0.0000 (0.0018)
     - 1, 0.0005 (0.0024)
     - 0, 0.0000 (0.0045)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 0, 0.0000 (0.0027)
     - 1, 0.0013 (0.0063)
   * - 46 to 48
     - 0, 0.0000 (0.0014)
     - 0, 0.0000 (0.0018)
     - 1, 0.0005 (0.0024)
     - 0, 0.0000 (0.0045)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 0, 0.0000 (0.0027)
     - 0, 0.0000 (0.0040)
   * - 49 to 255
     - 0, 0.0000 (0.0014)
     - 0, 0.0000 (0.0018)
     - 0, 0.0000 (0.0015)
     - 0, 0.0000 (0.0045)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 0, 0.0000 (0.0027)
     - 0, 0.0000 (0.0040)
   * - 1023
     - 0, 0.0000 (0.0014)
     - 0, 0.0000 (0.0018)
     - 0, 0.0000 (0.0015)
     - 0, 0.0000 (0.0045)
     - 0, 0.0000 (0.0028)
     - 0, 0.0000 (0.0048)
     - 0, 0.0000 (0.0027)
     - 0, 0.0000 (0.0040)

.. list-table:: Block error rate at GAP_LIMIT 35 against 1023
   :header-rows: 1
   :widths: 12 8 16 8 10 16 8 8 8

   * - point
     - codewords
     - BLER at 1023 (95% interval)
     - right results rejected
     - 95% upper bound of their rate
     - BLER at 35 (95% interval)
     - slope (decades a dB)
     - loss (dB)
     - loss at the bound (dB)
   * - DCI 0.25 dB
     - 4000
     - 0.232 (0.219 to 0.245)
     - 1
     - 0.00119
     - 0.232 (0.219 to 0.245)
     - 1.00
     - 0.0005
     - 0.0022
   * - DCI 0.75 dB
     - 10000
     - 0.073 (0.068 to 0.0783)
     - 1
     - 0.000474
     - 0.0731 (0.0681 to 0.0784)
     - 1.00
     - 0.0006
     - 0.0028
   * - DCI 1.25 dB
     - 40000
     - 0.0112 (0.0102 to 0.0123)
     - 8
     - 0.000361
     - 0.0115 (0.0104 to 0.0125)
     - 1.92
     - 0.0040
     - 0.0071
   * - DCI 1.50 dB
     - 40000
     - 0.00373 (0.00315 to 0.00437)
     - 1
     - 0.000119
     - 0.00375 (0.00317 to 0.0044)
     - 1.92
     - 0.0015
     - 0.0071
   * - PBCH -0.25 dB
     - 4000
     - 0.141 (0.13 to 0.152)
     - 0
     - 0.000749
     - 0.141 (0.13 to 0.152)
     - 0.82
     - 0.0000
     - 0.0028
   * - PBCH 0.25 dB
     - 6000
     - 0.0552 (0.0495 to 0.0612)
     - 0
     - 0.000499
     - 0.0552 (0.0495 to 0.0612)
     - 0.82
     - 0.0000
     - 0.0048
   * - PBCH 0.75 dB
     - 20000
     - 0.0185 (0.0166 to 0.0204)
     - 1
     - 0.000237
     - 0.0185 (0.0167 to 0.0205)
     - 1.30
     - 0.0009
     - 0.0043
   * - PBCH 1.25 dB
     - 60000
     - 0.00413 (0.00364 to 0.00468)
     - 8
     - 0.000241
     - 0.00427 (0.00376 to 0.00482)
     - 1.30
     - 0.0106
     - 0.0189

.. list-table:: False detections (DECODED) at each limit, and the one-sided 95% bound of their rate
   :header-rows: 1
   :widths: 12 12 12 12 12 12 12

   * - GAP_LIMIT
     - DCI, noise only, 0.00 dB, 5000 inputs
     - PBCH, noise only, 0.00 dB, 5000 inputs
     - DCI, codeword for an RNTI that differs in bits 2:0 only, 3.00 dB, 700 inputs
     - DCI, codeword for an RNTI that differs in bits 2:0 only, 4.00 dB, 700 inputs
     - DCI, codeword for an RNTI that differs in bits 2:0 only, 5.00 dB, 700 inputs
     - DCI, codeword for an RNTI that differs in bits 2:0 only, 6.00 dB, 700 inputs
   * - 32 to 34
     - 0 (0.000599)
     - 0 (0.000599)
     - 0 (0.00427)
     - 0 (0.00427)
     - 0 (0.00427)
     - 0 (0.00427)
   * - 35 (chosen)
     - 0 (0.000599)
     - 0 (0.000599)
     - 0 (0.00427)
     - 0 (0.00427)
     - 0 (0.00427)
     - 0 (0.00427)
   * - 36 to 126
     - 0 (0.000599)
     - 0 (0.000599)
     - 0 (0.00427)
     - 0 (0.00427)
     - 0 (0.00427)
     - 0 (0.00427)
   * - 127 to 255
     - 0 (0.000599)
     - 0 (0.000599)
     - 0 (0.00427)
     - 126 (0.206)
     - 617 (0.901)
     - 699 (1)
   * - 1023
     - 0 (0.000599)
     - 0 (0.000599)
     - 0 (0.00427)
     - 126 (0.206)
     - 617 (0.901)
     - 699 (1)

.. list-table:: Noise-only DCI inputs over every receiving RNTI
   :header-rows: 1
   :widths: 20 8 8 10 12

   * - input
     - inputs
     - GAP_LIMIT
     - RNTIs accepting, in all
     - rate over all RNTIs
   * - DCI, noise only, 0.00 dB
     - 5000
     - 35
     - 175
     - 5.34e-07
   * - DCI, noise only, 0.00 dB
     - 5000
     - 1023
     - 175
     - 5.34e-07

.. list-table:: Gaps of right results from a slot other than the best, summed over the points, and of false detections
   :header-rows: 1
   :widths: 10 12 12 12 12 12 12

   * - gap
     - DCI, right results from another slot (4967)
     - PBCH, right results from another slot (5210)
     - false detections, DCI, codeword for an RNTI that differs in bits 2:0 only, 4.00 dB (126)
     - false detections, DCI, codeword for an RNTI that differs in bits 2:0 only, 5.00 dB (617)
     - false detections, DCI, codeword for an RNTI that differs in bits 2:0 only, 6.00 dB (699)
     - DCI, noise only, accepted by some RNTI (175)
   * - 0
     - 279
     - 305
     - 0
     - 0
     - 0
     - 21
   * - 1 to 3
     - 1453
     - 1466
     - 0
     - 0
     - 0
     - 22
   * - 4 to 7
     - 1307
     - 1358
     - 0
     - 0
     - 0
     - 59
   * - 8 to 11
     - 827
     - 925
     - 0
     - 0
     - 0
     - 40
   * - 12 to 15
     - 533
     - 560
     - 0
     - 0
     - 0
     - 27
   * - 16 to 19
     - 281
     - 307
     - 0
     - 0
     - 0
     - 5
   * - 20 to 23
     - 159
     - 166
     - 0
     - 0
     - 0
     - 1
   * - 24 to 27
     - 78
     - 67
     - 0
     - 0
     - 0
     - 0
   * - 28 to 31
     - 31
     - 30
     - 0
     - 0
     - 0
     - 0
   * - 32 to 35
     - 8
     - 17
     - 0
     - 0
     - 0
     - 0
   * - 36 to 39
     - 6
     - 5
     - 0
     - 0
     - 0
     - 0
   * - 40 to 43
     - 4
     - 3
     - 0
     - 0
     - 0
     - 0
   * - 44 to 47
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 48 to 55
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 127
     - 0
     - 0
     - 126
     - 617
     - 699
     - 0

The script ends with the line below.

.. code-block:: text

   chosen GAP_LIMIT 35: the smallest limit from 32 to 255 whose loss, at the one-sided 95% bound of the rejected right
   results, is at most 0.02 dB at every point that brackets a BLER of 0.01

The reset value
---------------

The reset value is 35. The PBCH size at 1.25 dB decides it: 35 rejects 8 of its 59,752 right results, which costs
0.011 dB with a bound of 0.019 dB, while 34 rejects 11, whose bound of 0.024 dB exceeds 0.02 dB. At the DCI size 35
rejects 8 right results of 40,000 at 1.25 dB (0.004 dB, bound 0.007 dB) and 1 at 1.5 dB. Near a BLER of 0.1 it
rejects one right result at each DCI point and none at the PBCH points, within 0.005 dB at the bound. The BLER at 35
lies inside the 95% interval of the BLER at 1,023 at every point.

Right results from a slot other than the best are common, 4,967 at the DCI size and 5,210 at the PBCH size over all
points, 279 and 305 of them tied with the best slot. Their gaps fall off quickly: 89% lie within 15 at both sizes, 11
and 9 lie above 35, and the largest are 49 (DCI, 1.25 dB) and 46 (PBCH, 1.25 dB). Limits of 49 and above reject no
right result of this run.

Every near-RNTI false detection had a gap of exactly 127: the passing path differs from the sent one in its last
information bits, and at 4 dB and above each such departure costs the saturated leaf magnitude of 127. At 1,023 there
were none in 700 at 3 dB, 126 at 4 dB, 617 at 5 dB and 699 at 6 dB. Every limit from 32 to 126 rejects all 1,442, so at
35 none is left, with a bound of 0.0043 at each point. The reset value lies 92 below the gap of the false detections
and 14 below the largest gap of a right result.

The check does nothing against noise. No noise-only input was reported ``DECODED`` at either size at any limit. Counted
over every receiving RNTI, as in the error-rate record, 175 RNTIs accepted one of the 5,000 DCI noise-only inputs, a
rate of 5.3e-7, and all of them at gaps of 0 to 23, since a noise-only list holds paths close in metric. They pass at
35 as at 1,023.

Not checked
-----------

The RTL was not simulated for these figures. The case files in ``tests/cases/l8_eco1/`` carry the model's results at
the reset value for the bench. Nothing is claimed between the measured points, below a BLER of 3.7e-3, or at other
sizes: the gaps of right results were measured at N = 512 only, with A = 140 and 32. The bound covers the counting of
the rejected results, not the counting error of the BLER and of the slope at the points (the first table gives the
BLER's interval). Codewords for a random other RNTI, near RNTIs that differ in bits above 2:0, and near-RNTI inputs
below 3 dB were not run with the limit. No gap of 512 or more was seen, in the study or in the case search. The levels
at list size 6 were not studied, since they keep their function.
