Release 1.4
===========

Release 1.4 is the derivative after its first functional ECO, ``midge_pdec_l8_eco1``: the metric-gap check against
false detection of a near RNTI, made in the derivative's routed layout of release 1.3 with every start cell in its
place (run record "Functional ECO of the derivative: the metric-gap check"). Its reset limit of 35 is the model's
(run record "Metric-gap limit at list size 8"). The four released levels are as release 1.3 left them.

The release commit is aa3c9d8, "Record the figures of the ECO level's whole sign-off run". Later commits change
documents and run records only. Both sign-off runs below were made from one clean clone of commit b0d35f3 with
``build/`` a link to an empty folder, on a machine of 15 cores and 47 GB, with the sign-off command 1.6d. ``make
l8-eco1 l8-eco1-views`` first built the derivative and the level from the sources there, in 15 minutes. ``make
l8-eco1-signoff SIGNOFF_FLAGS=--record`` followed, and then ``make l8-eco1-release`` on the release commit, pulled
into the same clone, whose changes since b0d35f3 are the ``signoff.csv`` rows that the first run recorded and a fix
to the Makefile's list of the level's own checks (section Own checks).

Sign-off runs
-------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 464 s
   PASS  equiv        6 of 6 items passed, 697 s
   PASS  frozen       6 of 6 items passed, 738 s
   PASS  lvs          7 of 7 items passed, 1056 s
   PASS  crossings    7 of 7 items passed, 1252 s
   PASS  slack        42 of 42 items passed, 1589 s
   PASS  rtl          7 of 7 items passed, 1902 s
   PASS  drc          3 of 3 items passed, 2952 s
   PASS  ir           2 of 2 items passed, 2987 s
   PASS  mutants      2 of 2 items passed, 3149 s
   SIGNOFF PASS midge_pdec_l8_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run gave the same checks and figures, with the release bars and the record check:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3639 s
   PASS  sdc          21 of 21 items passed, 3640 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS midge_pdec_l8_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - derivative, release 1.3
     - ``make l8-eco1-signoff``
     - ``make l8-eco1-release``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS with the release bars, 30 passed
   * - setup WNS at SS, ``func``
     - +66.1 ps
     - +55.0 ps
     - +55.0 ps
   * - hold WNS at SS and FF
     - +36.0 ps, +12.6 ps
     - +30.5 ps, +11.2 ps
     - +30.5 ps, +11.2 ps
   * - latency and interval, N = 512, K = 164
     - 2,048, 2,043 cycles
     - 2,048, 2,043 cycles
     - 2,048, 2,043 cycles
   * - placed cells; cells added, removed, resized, moved; nets routed again
     - 83,916
     - 84,860; 989, 45, 0, 0; 2,480
     - 84,860; 989, 45, 0, 0; 2,480
   * - static IR drop, VDD and VSS (estimate)
     - 1.29%, 1.39%
     - 1.29% (bank 2), 1.39% (bank 5)
     - 1.29% (bank 2), 1.39% (bank 5)
   * - DRC and router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - coverage, lines and branches; mutants, all and control
     - 100%, 99.8%; 28 of 30, 18 of 20
     - 100%, 99.8%; 28 of 30, 18 of 20
     - 100%, 99.8%; 28 of 30, 18 of 20
   * - power on the workload run, TT (estimate)
     - 73.26 mW
     - 73.39 mW
     - 73.39 mW
   * - clock slew at TT, worst pin
     - 29.0 ps
     - 59.4 ps at ``walk_active[3]``, limit 60 ps
     - 59.4 ps at ``walk_active[3]``
   * - wall time; memory in use at most
     - 75 min; 29.6 GB
     - 66 min; 36.8 GB
     - 61 min; 32.8 GB

The memory figures are the machine's, read every 30 s. The first run's includes what else ran: from its start a
rebuild of the three released levels for the comparison below (15 minutes), the bench's mutation run of the changed
lines on 4 cores throughout, and ``make ci`` in its last six minutes. The release run ran alone.

Own checks
----------

The first ``make l8-eco1-signoff`` ran the level's own checks (the macro straps, the views and the hand-off read back
under the name ``midge_pdec_l8_eco1``, the frozen except list with its failing case, and the proof of the routed
netlist against the changed RTL, 54 s), but not the block's: the Makefile expanded the list of checks before the
block's list was set. Its floorplan check also failed, on the structural trace of chains 11, 12 and 14 in the routed
DEF, which fails alike on the derivative's routed DEF of release 1.3, since the trace stops at the routed scan
outputs. Commit 101f028 fixed the list and reads the floorplan check on a routed level for its netlist utilization
alone. The block's checks then ran in the same clone on the same build:

.. code-block:: text

   scan chains: PASS 9733 scan flops, each on one of 16 chains of 73 to 660 flops, 16 of them ending in a gate on
     scan_en; 8 flops without scan, 138 spare flops off the chains; every chain shifted 97 or more bits out true
   known outputs: PASS in_ready, out_valid, out_last, pt_out_valid, scan_out, apb_pready, apb_pslverr known in all
     4000 core and 500 APB cycles after reset
   SLVT share: PASS 3.5% SLVT (limit 35%): 2962 of 84860 standard cells
   pass-through: PASS 257 of 257 bits cross exactly two scan flops of their own
   pins: PASS build/midge_pdec_l8_eco1/final.def: 756 signal pins on their edges, 13 buses in bit order
   spare cells: PASS 46 clusters, 2208 spare cells, 0 used; core covered within 21.6 um
   clock tree: PASS clk skew 40.3 ps (limit 50) over 9664 flop clock pins, insertion delay 298.9 to 339.2 ps;
     19 macro clock pins at 257.9 to 279.7 ps, skew 21.8 ps
   VIEW CHECK PASSED
   MODEL CORRELATION PASS (20 groups, at most 5 ps optimistic and 25 ps pessimistic)
   the check fails on the cut model, on pt_in alone, as it must
   pass netlist_utilization    44.07% (cells 10642 um2, macros 2505 um2, core 29831 um2; at most 48%)
   MACRO STRAPS PASSED
   HANDOFF CHECK PASSED
   frozen_except: signoff/midge_pdec_l8_eco1.toml lists the 45 swept gates and the count of 4285 fillers
   the check fails on the list with a gate left out, as it must

``make model-check`` passed in the CI run below. ``make l8-eco1-mutate-changes`` caught 18 of 18 mutations of the changed
lines, with the unchanged copy passing every run, in 113 minutes on 4 cores in the working build, on the same
sources.

Released levels
---------------

A second clean clone of b0d35f3 rebuilt the three levels at list size 6 (``make final final-final eco1 eco1-synth``),
and the first clone's build of the derivative served for the fourth. Their synthesized netlists, ``final.v``,
``final.def`` and ``final.spef`` equal release 1.3's by SHA-256 (first 16 digits below), and ``scripts/same_gds.py``
found their GDS equal to release 1.3's but for the dates. ``signoff run --only lock`` with its own ``--out`` passed at
each of the four levels against the lock, which now holds the ECO level's limits.

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - level
     - synthesized netlist
     - ``final.v``
     - ``final.def``
     - ``final.spef``
   * - base
     - 3a2eeb1ea8fc1fb6
     - c6b056d25f23401f
     - a329b399114d1726
     - 678171afc1aa4383
   * - final
     - 8ee4f8f0d5f8ad4c
     - 5dc1e3cf8bb70f56
     - bc2d04b7623aff06
     - 0447d41dbb0e517c
   * - ECO revision
     - b9a637cd819a1a5e
     - cc7064504695a6c8
     - 45690a34f1cb72e5
     - 4290a2bbeb1cc6d9
   * - derivative
     - d970b11683f40e84
     - 2c788a2cf7aa261d
     - a6d949ab3bbc7ad9
     - c99bf4e52768079e

CI
--

``.ci/run`` with an empty HOME, on a clean clone of b0d35f3: 31 of 31 targets passed in 19 minutes (1,174 s). It
shared the machine with the last six minutes of the first sign-off run, the level's own checks after it, and the
bench's mutation run throughout.

What is open
------------

* The clock pin of ``walk_active[3]`` has 59.4 ps of slew at TT against 60 ps, and ``clk`` skew rose to 40.3 ps
  (run record "Functional ECO of the derivative: the metric-gap check", section Clocks and scan).
* The block's busiest tile of a global route of the routed netlist is 81.1%, where 175 new cells went.
* The near-RNTI false detection stays at the four released levels.
* As at every level, the macros' views are typical only, so their paths, the power and the IR drop are estimates.
