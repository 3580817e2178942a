Midge-PDEC interface
====================

Midge-PDEC decodes 5G NR PDCCH (DCI) and PBCH polar codewords of length N = 32 to 512 with a CRC-aided
successive-cancellation list decoder. A codeword enters as beats of eight channel LLRs with their frozen flags, and
the block returns the payload bits and a status word. Configuration and counters are on an APB port in their own
clock domain, and a 257-bit soft-bit bus of the neighbouring blocks passes through with a fixed delay. This document
gives everything that can be seen at the ports and registers. The decoding algorithm, which fixes the payload and
the selected slot bit for bit, is given in the specification (Midge-PDEC specification, section Decoding).

Ports
-----

The module is ``midge_pdec`` with the parameters ``LIST_SIZE`` (6 to 8) and ``METRIC_WIDTH`` (default 10). The
default of ``LIST_SIZE`` is 6 in the three released levels and 8 in the derivative at list size 8, whose hand-off
views name the module ``midge_pdec_l8`` (section Derivative at list size 8). Every output comes straight from a flop,
except ``in_ready`` and ``out_valid``, which are flops gated by the core reset, and ``apb_pready``, a flop gated by
the APB reset.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz (1.0 GHz in the faster grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat at this edge
   * - ``in_llr``
     - in
     - 48
     - ``clk``
     - eight channel LLRs, lane i on bits [6i+5:6i]
   * - ``in_frozen``
     - in
     - 8
     - ``clk``
     - frozen flags, bit i for lane i, 1 = frozen
   * - ``in_first``
     - in
     - 1
     - ``clk``
     - first beat of a codeword
   * - ``in_log2n``
     - in
     - 4
     - ``clk``
     - n, with N = 2^n, sampled with ``in_first``
   * - ``in_payload``
     - in
     - 8
     - ``clk``
     - A, the number of payload bits, sampled with ``in_first``
   * - ``in_rnti``
     - in
     - 16
     - ``clk``
     - RNTI, sampled with ``in_first``
   * - ``in_dci``
     - in
     - 1
     - ``clk``
     - 1 for a DCI codeword, 0 for PBCH, sampled with ``in_first``
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a result word is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the consumer takes the word at this edge
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - payload word or status word
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - marks the status word, the last word of a result
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - error response, valid with ``apb_pready``
   * - ``pt_in_data``
     - in
     - 256
     - ``clk``
     - soft-bit bus from the demapper
   * - ``pt_in_valid``
     - in
     - 1
     - ``clk``
     - its valid
   * - ``pt_out_data``
     - out
     - 256
     - ``clk``
     - soft-bit bus to the LDPC decoder
   * - ``pt_out_valid``
     - out
     - 1
     - ``clk``
     - its valid
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 in the RTL

Codeword input
--------------

A codeword of N positions arrives as N/8 beats, and a beat is taken at a rising ``clk`` edge where ``in_valid`` and
``in_ready`` are both high. Beat b carries positions 8b to 8b+7. Lane i of ``in_llr`` holds the channel LLR of
codeword position 8b+i as a 6-bit two's complement number, in which a positive value favours bit 0. Bit i of
``in_frozen`` is the frozen flag of the decoder's input position u\ :sub:`8b+i`. The beat with ``in_first`` high is
the first of a codeword, and ``in_log2n``, ``in_payload``, ``in_rnti`` and ``in_dci`` are sampled with it alone.
The block does not require ``in_valid`` to stay high until a beat is taken.

K is the number of information bits, A + 24, computed in 9 bits so that it never wraps. In a DCI codeword
(``in_dci`` = 1) the CRC is computed over 24 ones followed by the payload, and its last 16 bits are scrambled with
the RNTI. A PBCH codeword (``in_dci`` = 0) has a plain CRC over the payload. The block checks every codeword's header
and frozen flags as the table shows. A failed check ends the codeword as a header error, which gives a status word
alone.

.. list-table::
   :header-rows: 1
   :widths: 45 25 15

   * - check
     - evaluated at
     - cause bit
   * - ``in_log2n`` is 5 to 9
     - first beat
     - 4
   * - A is 1 to 140, and K <= N where ``in_log2n`` is 5 to 9
     - first beat
     - 5
   * - the frozen flags of all N/8 beats leave exactly K positions unfrozen
     - last beat
     - 6
   * - no beat with ``in_first`` arrives before the last beat
     - that beat
     - 7

Both first-beat checks are made together, so a header can set bits 4 and 5 at once. The K <= N check is not made
with an invalid ``in_log2n``. The unfrozen count is checked only for a codeword that passed its first-beat checks.

A beat with ``in_first`` always starts a new codeword. If a codeword is still loading, that codeword ends as a header
error with cause bit 7, and the new beat is then checked as a first beat. One beat can therefore end two codewords.
After a first-beat error, the beats up to the next ``in_first`` are taken and dropped as stray beats. A beat without
``in_first`` while no codeword is loading is also a stray beat. Stray beats give no result and are counted in
``CNT_STRAY``.

The block holds two codewords in its channel buffer, one decoding and one loading. ``in_ready`` is low in each of
these cases.

* The core is in reset, and from the reset's end until the configuration has arrived from the APB side.
* ``ENABLE`` in the core's copy of ``CTRL`` is 0.
* Fewer than two of the four entries of the result queue are free.
* The next beat would be the last of a codeword that passed its first-beat checks, and the decoder is still busy
  with the previous codeword, traceback included.

The last rule holds a codeword's last beat back until its decoding can start at once, so the latency bound holds
from every last beat whatever the traffic. It applies by beat position, also to a codeword whose unfrozen count will
turn out wrong, and also when the beat that then arrives has ``in_first`` high.

``in_ready`` is also low for one cycle after an edge that takes a first beat while two entries of the result queue
are in use, counting the entry of a codeword that the beat cuts short, since the new header is checked only in the
next cycle and may take an entry. ``in_ready`` is high in every other cycle.

Results
-------

A decoded codeword gives ceil(A/32) payload words followed by a status word with ``out_last`` high. A header error,
and an early stop in the final revision, gives the status word alone. A word is taken at a rising ``clk`` edge where
``out_valid`` and ``out_ready`` are both high. While ``out_valid`` is high and ``out_ready`` low, ``out_data`` and
``out_last`` hold their values, and ``out_valid`` stays high. ``out_data`` and ``out_last`` have no meaning while
``out_valid`` is low.

Payload bit a\ :sub:`j` (j = 32w + t) is bit 31 - t of payload word w, so a\ :sub:`0` is the most significant bit
of the first word. Bits past a\ :sub:`A-1` are 0. The payload is sent for a CRC failure too, taken from the slot
that the selection rule picks.

.. list-table:: Status word
   :header-rows: 1
   :widths: 12 88

   * - bits
     - contents
   * - [1:0]
     - status code
   * - [2]
     - ``GAP`` in the derivative after its functional ECO (section Derivative after its functional ECO), 0 in the
       other levels
   * - [3]
     - 0
   * - [7:4]
     - header error causes, bits 4 to 7 as in the checks table, 0 unless the code is 3
   * - [10:8]
     - selected slot, 0 for codes 2 and 3
   * - [11]
     - ``in_dci`` of the codeword
   * - [15:12]
     - ``in_log2n`` of the codeword, as received
   * - [23:16]
     - ``in_payload`` (A) of the codeword, as received
   * - [31:24]
     - sequence number, 0 for the first result after a core reset and one more for each result after it, modulo 256

.. list-table:: Status codes
   :header-rows: 1
   :widths: 8 20 72

   * - code
     - name
     - meaning
   * - 0
     - ``DECODED``
     - a slot passed the CRC, and the payload is that of the passing slot with the smallest metric
   * - 1
     - ``CRC_FAIL``
     - no slot passed, and the payload is that of the active slot with the smallest metric
   * - 2
     - ``EARLY_STOP``
     - no path survived the distributed CRC checks (final revision only)
   * - 3
     - ``HEADER_ERROR``
     - a check of the codeword input failed

Ties between slot metrics go to the lower slot. With a CRC failure the payload is usually wrong, and a DCI codeword
sent for another RNTI normally ends in CRC failure. An RNTI that differs only in its last few bits can pass, because
the list then holds the paths that differ from the sent one in the last CRC bits alone. At high Eb/N0 this is frequent
for an RNTI that differs in ``in_rnti`` bits 2:0 alone, at every level, and the integration notes give its rates at
list sizes 6 and 8 (Midge-PDEC integration notes, section False detection for a near RNTI).

Results leave in the order in which their codewords ended. A decoded codeword ends when its last beat is taken, and a
header error when the failing beat is taken. A header error that arises while a codeword is decoding therefore waits
behind that codeword's result. The result queue has four entries. A codeword takes its entry at the edge where its
last beat is taken, whether it is later decoded or stopped early, and a header error at the edge where the failing
beat is taken. An entry is freed at the edge after the one at which its status word is taken.

For N = 512 and K = 164, the status word is offered at most 2,300 ``clk`` cycles after the codeword's last beat is
taken, if ``out_ready`` stays high. The cycles are counted from the edge that takes the last beat to the first edge
at which the status word can be taken, as the testbench counts them. Back to back, such codewords follow each other at the decoding time, which
the base's workload run measures as 2,043 cycles.

APB registers
-------------

The APB port follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. Every access is a 32-bit word access, and
``apb_paddr`` is decoded in full, so an address with bits [1:0] other than 0 is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5044_4301 in the base and final revisions, 0x5044_4302 in the ECO revision, 0x5044_4382 in the derivative
       at list size 8 and 0x5044_4383 in the derivative after its functional ECO. Bits 7:4 give the list size, with
       0 standing for 6, so they read 0 in the three levels at list size 6 and 8 in the derivative's two levels.
       Bits 3:0 give the revision of the function, 1 in the base and final revisions, 2 in the ECO revision and the
       derivative, and 3 in the derivative after its functional ECO
   * - 0x00C
     - ``GAP_LIMIT``
     - RW
     - the derivative after its functional ECO only, bits 9:0 (section Derivative after its functional ECO).
       Unmapped in the other levels
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE`` (reset 1), bit 1 ``EARLY_STOP_EN`` (reset 0, final revision only, reads 0 and ignores writes
       in the base), other bits read 0
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 the core is in reset, bit 1 a configuration update is in flight, bit 2 ``BUSY`` the core holds a
       codeword (ECO revision only, 0 in the others), other bits 0
   * - 0x010
     - ``CNT_DECODED``
     - RO
     - status words with code 0 taken at the output
   * - 0x014
     - ``CNT_CRC_FAIL``
     - RO
     - status words with code 1 taken at the output
   * - 0x018
     - ``CNT_EARLY_STOP``
     - RO
     - status words with code 2 taken at the output, always 0 in the base
   * - 0x01C
     - ``CNT_HEADER_ERR``
     - RO
     - status words with code 3 taken at the output
   * - 0x020
     - ``CNT_STRAY``
     - RO
     - stray beats dropped

Every access other than a counter read has no wait states, so ``apb_pready`` is high in the first cycle of the
access phase. A write to ``CTRL`` changes the APB register at that edge, and a read returns the APB register.

``STATUS`` bit 0 is ``rst_n`` passed through two flops on ``apb_pclk`` when ``rst_n`` falls, and through four when it
rises, since the rise also passes the APB side's reset synchronizer. A read registered at the third rising
``apb_pclk`` edge after ``rst_n`` falls shows 1, and one registered at the fifth edge after it rises shows 0. A
synchronizer's first flop that goes metastable can add one edge to either.

The counters are 32 bits wide, wrap, live in the core and are cleared by a core reset alone. A status word is counted
when it is taken at the output, and a stray beat when it is dropped. A counter read holds ``apb_pready`` low while a
snapshot request crosses to the core and the value crosses back, and returns the counter as it stood before the
``clk`` edge at which the core took the request. A counter read completes within 16 ``apb_pclk`` cycles of its setup
phase at any ``clk`` period that the specification allows, and within 12 with ``clk`` at 1.25 ns, a read set up in
the first cycle after an APB reset included.

An access ends with ``apb_pslverr`` high, ``apb_prdata`` 0 and no effect in each of these cases.

* The address is unmapped.
* It is a write to a read-only register.
* It is a counter read while ``STATUS`` bit 0 shows the core in reset. This access too has no wait states.
* It is a counter read pending when the core enters reset. It ends as soon as the APB side sees the reset.

``apb_prdata`` and ``apb_pslverr`` have meaning only in the cycle in which ``apb_pready`` is high.

Configuration crossing
----------------------

A write to ``CTRL`` starts an update that carries the register's value to the core under a request and acknowledge
handshake, and ``STATUS`` bit 1 is high from the write until the last update has been acknowledged, and likewise
during the update that is sent after either reset. A write during an update in
flight is sent when that update ends, so the core always ends up with the last value written, and an intermediate
value can be skipped. The core applies ``ENABLE`` as soon as the value arrives. ``EARLY_STOP_EN`` applies from the
next codeword that starts decoding. A codeword already decoding, and the results already queued, are completed
whatever the value of ``ENABLE``.

With no other update in flight, the core holds the value written to ``CTRL``, or to ``GAP_LIMIT`` in the derivative
after its functional ECO, within 5 ``apb_pclk`` cycles of the edge that completes the write, and every read
registered 9 or more edges after that edge shows bit 1 at 0, at any ``clk`` period that the specification allows.
With ``clk`` at 1.25 ns the figures are 2 cycles and 6 edges.

After either reset ends, the APB side sends the whole configuration again, so that both sides agree. If the APB
side is still in reset when the core leaves reset, ``in_ready`` stays low until the APB side has left reset and sent
its default values. After either reset, bits 1:0 read as 0 confirm that the core holds the configuration only in a
read registered at least four rising ``apb_pclk`` edges after the reset ends. An earlier read can return 0 in both
bits after a core reset shorter than one ``apb_pclk`` cycle, before the APB side has seen it.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own clock domain, so the
logic leaves reset at the second rising edge of its clock after the pin rises. In ``test_mode`` the pins act
directly.

While ``rst_n`` is low, ``in_ready`` and ``out_valid`` are low from the moment it falls, so no beat and no word is
taken at the edge where the reset arrives. A core reset clears the input framing, the codeword loading and the
codeword decoding, the result queue, the sequence number and the counters. A result cut short by a core reset loses
its remaining words, its status word among them. The consumer of the results must therefore share ``rst_n``. After
the core leaves reset, ``in_ready`` stays low until the configuration has arrived from the APB side, and the first
result has sequence number 0.

While ``apb_presetn`` is low, and until the APB logic has left reset, no access completes, and ``apb_pready``
stays low. An access whose setup phase is registered at the first or second rising ``apb_pclk`` edge after
``apb_presetn`` rises waits with ``apb_pready`` low and completes at the fourth edge, or later for a counter read
(section APB registers). An APB reset returns ``CTRL`` to its defaults and
abandons a pending counter read. It leaves the core running, and a codeword in flight is decoded and sent undisturbed.
The core keeps its received configuration until the defaults arrive after the APB reset ends.

Pass-through
------------

``pt_out_data`` and ``pt_out_valid`` are ``pt_in_data`` and ``pt_in_valid`` delayed by exactly two ``clk`` cycles,
with nothing between the two flops of each bit. These flops have no reset, so the bus keeps its delay through a core
reset and an APB reset alike. For the first two cycles after power-up the outputs are unknown.

Concurrent requests
-------------------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - two ``CTRL`` writes while an update is in flight
     - the APB register takes each write at once, and the core receives the last value after the update in flight
   * - a counter read and an increment of that counter at the same ``clk`` edge
     - the read returns the value before the increment. The edge is not visible at the ports, so a testbench must
       accept either value
   * - a header error while a codeword is decoding
     - the header error's status word follows the decoding's result
   * - a beat that cuts a codeword short and fails its own first-beat checks
     - two status words, first cause 7 for the codeword cut short, then the new codeword's causes
   * - a beat or a result word at the ``clk`` edge where ``rst_n`` falls
     - not taken
   * - a ``CTRL`` write while the core is in reset
     - the APB register takes it, and the core receives it after its reset ends
   * - ``ENABLE`` cleared while a codeword is loading
     - ``in_ready`` falls once the value arrives, even inside the codeword, and the codeword continues when
       ``ENABLE`` is set again
   * - ``EARLY_STOP_EN`` changed while a codeword is decoding
     - that codeword keeps the value it started with
   * - a new ``EARLY_STOP_EN`` reaching the core between the edge where a codeword's last beat is taken and the start
       of its decoding, three cycles later
     - either value can apply to that codeword. A testbench keeps ``STATUS`` bit 1 low from before the last beat
       until then
   * - ``GAP_LIMIT`` written while a codeword is decoding or waits at the output (derivative after its functional
       ECO)
     - that codeword keeps the limit it started with
   * - a new ``GAP_LIMIT`` reaching the core between the edge where a codeword's last beat is taken and the start
       of its decoding (derivative after its functional ECO)
     - either value can apply to that codeword, as for ``EARLY_STOP_EN``
   * - a ``GAP_LIMIT`` write while the core is in reset (derivative after its functional ECO)
     - the APB register takes it, and the core receives it after its reset ends, as for ``CTRL``

Final revision
--------------

The final revision has the base's ports, registers and result formats. It differs in three places.

* ``CTRL`` bit 1, ``EARLY_STOP_EN``, is read and written. Its reset value is 0.
* A DCI codeword (``in_dci`` = 1) that starts decoding while the core's copy of ``EARLY_STOP_EN`` is 1 is checked
  at each of its CRC bits as it is decoded. When no path is left, its result is the status word alone, with code 2
  (``EARLY_STOP``), header error causes 0, slot 0, ``out_last`` high, and the ``in_dci``, ``in_log2n``,
  ``in_payload`` and sequence number fields as for any result. It is counted in ``CNT_EARLY_STOP``.
* A checked codeword that is not stopped gives exactly the base's result, which then has code 0 (``DECODED``). A
  codeword that the base ends with code 1 (``CRC_FAIL``) stops early instead, so a checked codeword never ends with
  code 1, but for a result that the gap check of the derivative after its functional ECO rejects (section
  Derivative after its functional ECO).

PBCH codewords, and every codeword with ``EARLY_STOP_EN`` at 0, give exactly the base's results. The decoding
algorithm of the final revision is given in the specification, section Final revision.

ECO revision
------------

The ECO revision is the final revision after its first metal-only ECO. It has the final revision's ports, results
and registers, with two differences.

* ``ID`` reads 0x5044_4302.
* ``STATUS`` bit 2, ``BUSY``, shows that the core holds a codeword.

The core holds a codeword from the ``clk`` edge at which its first beat is taken until the edge at which its status
word is taken, whether it is loading, waiting for the decoder, decoding or waiting for the output. This covers a
header error from its failing beat to its status word. A stray beat is not held, and the core holds nothing while it
is in reset.

The held state is a register in the core, which changes at these ``clk`` edges.

* It rises at the first edge after the edge at which a codeword's first beat is taken.
* It falls at the second edge after the edge at which a status word is taken, unless the core then still holds
  another codeword. A first beat taken at that second edge is not yet held there, so the register falls and rises
  again at the next edge.
* It falls at the first edge at which the core is in reset.

``BUSY`` is that register passed through two flops on ``apb_pclk``. A read whose setup phase is registered at an
``apb_pclk`` edge returns the register as it stood at the ``apb_pclk`` edge two cycles earlier. A change of the
register is therefore seen by reads registered more than 2 and at most 3 ``apb_pclk`` cycles after it, and the lag
from each event to the first read that must show it is as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - event
     - ``BUSY`` read as 1 or 0 at the latest after
     - never before
   * - first beat of a codeword taken, core idle
     - 1 ``clk`` + 3 ``apb_pclk``
     - 1 ``clk`` + 2 ``apb_pclk``
   * - status word taken, no other codeword held
     - 2 ``clk`` + 3 ``apb_pclk``
     - 2 ``clk`` + 2 ``apb_pclk``
   * - ``rst_n`` falls while a codeword is held
     - 1 ``clk`` + 3 ``apb_pclk``
     - 2 ``apb_pclk``

Each lag runs from the event to the ``apb_pclk`` edge at which the read's setup phase registers ``apb_prdata``. The
bounds assume that no ``apb_pclk`` edge falls within a flop's sampling window of the ``clk`` edge at which the
register changes. If one does, the first flop can resolve either way, and the change can come one ``apb_pclk`` cycle
later.

A hold shorter than one ``apb_pclk`` cycle can be missed by every read. A header error whose status word is taken
at once is held for about five ``clk`` cycles, for example. Two holds less than one ``apb_pclk`` cycle apart can
likewise read as one.

An APB reset clears both flops and leaves the core's register as it is. Reads registered at the third and fourth
rising ``apb_pclk`` edges after ``apb_presetn`` rises, which complete at the fourth and fifth, the first two edges at
which an access can complete, return ``BUSY`` 0. From the fifth edge on, ``BUSY`` follows the register as above.

Derivative at list size 8
-------------------------

The derivative ``midge_pdec_l8`` has the ECO revision's ports, registers, result formats and timing at the ports,
with a list of eight paths. It differs from the ECO revision in these places.

* ``ID`` reads 0x5044_4382.
* The decoding of the specification runs with L = 8, so 16 candidates are ranked at each information bit and the
  selected slot in status word bits [10:8] is 0 to 7. For the same codeword the payload, the selected slot and the
  status code can therefore differ from those of the levels at list size 6.
* Its hand-off views name the cell, the module and the libraries ``midge_pdec_l8`` in place of ``midge_pdec``. The
  ports keep their names.

The latency and the interval do not depend on the list size. For N = 512 and K = 164 the status word is offered
within the same 2,300 cycles of the last beat, and back-to-back codewords follow each other at the same decoding
time as in the levels at list size 6. ``CTRL.EARLY_STOP_EN``, ``STATUS.BUSY`` and their timing are the ECO
revision's. A driver reads the list size from ``ID`` bits 7:4, where 0 means 6.

Derivative after its functional ECO
-----------------------------------

The level ``midge_pdec_l8_eco1`` is the derivative after its first functional ECO. It has the derivative's ports,
results, registers and timing at the ports, and adds a check on the metric gap of the selected slot, against
false detection of a DCI codeword sent for a near RNTI. It differs from the derivative in these places.

* ``ID`` reads 0x5044_4383. Bits 3:0, the function's revision, read 3.
* ``GAP_LIMIT`` at 0x00C is a register, so that address is no longer unmapped.
* A result that the gap check rejects ends with code 1 (``CRC_FAIL``) and status word bit 2 (``GAP``) set.
* Its hand-off views name the cell, the module and the libraries ``midge_pdec_l8_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - address
     - name
     - access
     - contents
   * - 0x00C
     - ``GAP_LIMIT``
     - RW
     - bits 9:0 the limit (reset value 35, 0x023), other bits read 0 and ignore writes

The gap of a result is the selected slot's metric minus the smallest metric among the active slots, taken on the
10-bit metrics of the specification (Midge-PDEC specification, section Leaves and path metrics), so it lies between
0 and 1,023. The active slots are those that hold a path, as in the selection rule. With ``EARLY_STOP_EN`` a slot
that failed a CRC bit keeps its place in the list and stays among them, so the check is the same with the bit at 0
and at 1. When a slot passes the CRC and the selected passing slot's gap exceeds
``GAP_LIMIT``, the result has code 1 and bit 2 set, and is counted in ``CNT_CRC_FAIL``. Its payload words and the
slot in bits [10:8] are those of the selected passing slot, as the result would have carried with code 0. A gap
equal to the limit passes. Metric additions saturate at 1,023, so ``GAP_LIMIT`` = 1,023 never rejects a result and
gives the derivative's function exactly.

.. list-table:: Status word bit 2
   :header-rows: 1
   :widths: 12 88

   * - bits
     - contents
   * - [2]
     - ``GAP``, 1 when a slot passed the CRC and the gap check rejected the result, which then has code 1. It is 0
       with every other code and for a CRC failure in which no slot passed

The check applies to DCI and PBCH codewords alike, with ``EARLY_STOP_EN`` at 0 or 1. A codeword that stops early or
ends as a header error is not checked, and its status word is the derivative's. Bit 3 stays 0.

A write to ``GAP_LIMIT`` changes the APB register at that edge, and a read returns the APB register. The register
reaches the core together with ``CTRL`` by the configuration update of section Configuration crossing: a write to
either register starts an update that carries both, ``STATUS`` bit 1 shows it in flight, and a write during an update
in flight is sent when that update ends. The core applies ``GAP_LIMIT`` from the next codeword that starts decoding,
as it does ``EARLY_STOP_EN``. A codeword checks its result against the value that the core held when the codeword
started decoding, whatever is written while it decodes or waits at the output. An APB reset returns ``GAP_LIMIT`` to
its reset value, and after either reset the update that carries the whole configuration again carries it too.

The latency and the interval are the derivative's: for N = 512 and K = 164 the status word is offered 2,048 cycles
after the last beat, and back-to-back codewords follow each other every 2,043 cycles. The reset value of 35 is the
smallest limit of the model's study that costs at most 0.02 dB at a block error rate of 0.01 for the DCI and PBCH
sizes. The integration notes give the rates at that limit and at 1,023 (Midge-PDEC integration notes, section
Metric-gap check).

Faster grade at 1.0 GHz
-----------------------

The level ``midge_pdec_final_1ghz`` is a faster speed grade of the ECO revision, for a modem whose baseband clock
runs at 1.0 GHz. It has the ECO revision's ports, registers, results and function, with ``LIST_SIZE`` = 6, the final
revision's early stop under ``CTRL.EARLY_STOP_EN`` and ``STATUS.BUSY``. ``ID`` reads 0x5044_4302, as in the ECO
revision, since a speed grade is a part number and not a revision of the function. It differs from the ECO revision
in these places.

* ``clk`` runs at up to 1.0 GHz (a 1.000 ns period). ``apb_pclk`` stays at 100 MHz and asynchronous.
* Its hand-off views name the cell, the module and the libraries ``midge_pdec_final_1ghz``. The ports keep their
  names.

Every rule of this document that counts ``clk`` cycles holds in cycles at the faster clock: the beats and words that
each edge takes, the reset behaviour, the configuration crossing and the ``BUSY`` lags. For N = 512 and K = 164 the
status word is offered at most 2,300 cycles after the last beat is taken, and back-to-back codewords follow each
other at most 2,300 cycles apart. The grade gives the ECO revision's 2,048 and 2,043 cycles, which are 2.048 and
2.043 us at 1.0 GHz. A latency stated in time is therefore 20% shorter than at 0.8 GHz.

The port budgets are the block's at either period: ``in_*`` 500 ps, ``out_*`` 625 ps, ``pt_*`` 650 ps in and out,
and the APB ports 5 ns, each counted from the clock's arrival at the block's registers. At 1.0 ns the block keeps
500 ps of the cycle on ``in_*``, 375 ps on ``out_*`` and 350 ps on ``pt_*``. The integration notes give the margins
at each port group (Midge-PDEC integration notes, section Faster grade at 1.0 GHz).
