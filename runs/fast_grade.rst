Faster grade at 1.0 GHz
=======================

The level ``midge_pdec_final_1ghz`` is the ECO revision's function at a 1.000 ns period, placed and routed afresh
in the block's outline with the block's pins (Midge-PDEC specification, section Faster grade at 1.0 GHz). This record
holds the measured run that set the budgets, the one attempt that closed timing, and the grid change. Every layout
ran on 8 threads. The sign-off figures are those of release 1.5 (run record "Release 1.5").

Measured run
------------

The first run took the ECO revision's RTL unchanged (an empty grade patch) through synthesis at 1.0 ns and the
released flow on the block's grid (``flow/grid.tcl``), to GDS and sign-off's ``slack``, ``clocks`` and
``electrical``. Synthesis gave 49,147 cells, a netlist utilization of 45.94% against 45.34% at 1.25 ns. Placement, with ideal clocks and before any repair, gave a WNS of -142.9 ps and a TNS of
-2,385.6 ps. ``make fast-place-report`` takes the worst path of each class from the 3,000 worst endpoints and sums
its cell delays by threshold voltage:

.. list-table::
   :header-rows: 1
   :widths: 16 11 45 28

   * - class
     - slack, ps
     - worst path
     - cells by Vt
   * - port
     - -142.9
     - ``out_ready`` to ``u_out.count_crc_fail``
     - 6 RVT cells, 417 ps
   * - register
     - -112.9
     - ``u_in_buf.taken_frozen[7]`` to ``u_in_buf.ready``
     -
   * - leaf
     - -72.7
     - ``stage2_word`` to ``leaf_g_word`` in the LLR store
     -
   * - prune
     - -53.5
     - ``u_sorter.floor[0]`` to ``u_sorter.metric[49]``
     - a chain of 13 RVT full adders
   * - sorter compare
     - -46.6
     - ``small_stages[0]`` of the partial sums to ``u_sorter.precedes[63]``
     -
   * - memory read
     - -27.8
     - a bank's read data to ``stage2_word``
     -
   * - prune copy
     - +1.9
     - ``u_sorter.precedes`` to the partial sums' stage bits
     -

The flow's repair at the clock tree took the run to +41.4 ps, with 9,821 cells changed in Vt alone, and SLVT rose
from 3.9% to 6.6% of the cells. Routed, the flow gave +40.2 ps. Sign-off gave setup +49.5 ps at SS, hold +10.7 ps at
FF and +32.4 ps at SS, and passed ``clocks`` (``clk`` skew 31.4 ps). ``electrical`` failed on ``port_buffers`` at
``out_valid``, where synthesis had mapped the AND of the valid flop and the port reset onto the port. The workload
run at 1.0 ns gave 72.85 mW at TT, of which the macros take 62.19 mW. The placed drop estimate on the block's grid
read 2.01% on VDD at bank 3, over the 2% limit, and 1.78% on VSS.

Budgets
-------

From the measured run each class was given what it must lose to reach zero at placement, before repair, and the
lever that is to give it. The repair at the clock tree gained about 180 ps on the measured run, and that gain is
left as margin for the tree, the route and extraction, not budgeted. Clock skew is budgeted at zero, since the tree
is built for skew and the measured run already had 31.4 ps of the clock check's 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - class
     - must lose
     - lever
   * - port
     - 143 ps
     - RTL. ``out_ready`` goes into the output register's select and one flop alone, and ``in_ready`` and
       ``out_valid`` come from flops, each gated only by a second reset synchronizer's output in place of the core
       reset's buffer tree (``u_core_reset_sync.second_stage`` to ``out_valid`` was the synthesis estimate's worst
       path). Six RVT cells after a 625 ps budget cannot be made fast by Vt.
   * - register
     - 113 ps
     - Vt and sizing. The path is the input buffer's own next state into ``ready``, which the port change leaves as
       it is.
   * - leaf
     - 73 ps
     - Vt and sizing. The decision feedback cannot be pipelined, and the loop stays one cycle.
   * - prune
     - 54 ps
     - RTL. The floor is chosen from the good-good order bits, so its choice no longer waits for an add and a
       compare of the metrics. The subtraction of the floor from each metric stays, and Vt is for the rest.
   * - sorter compare
     - 47 ps
     - RTL. Each order test is formed from one metric difference per pair and the leaf magnitudes, without the
       full metric sum.
   * - memory read
     - 28 ps
     - Vt and sizing.
   * - prune copy
     - none
     - Duplicated select drivers, one for each group of copied registers, keep it when the prune speeds up.

The area budget of the first attempt was the 48% utilization limit, 10,075 um² of netlist cells and macros on the
block's core of 20,990 um². The macros take 2,036 um², and the measured run's cells 7,607 um², so the attempt could
add at most 432 um² of cells. The sorter's restructuring was estimated at 80 to 107 um² less, and the port
registers at a few um² more.

Attempt 1
---------

Attempt 1 carries the grade's whole patch (``eco/final_1ghz_rtl.patch``) and the strengthened grid
(``flow/grid_1ghz.tcl``). Synthesis gave 48,022 cells, whose 7,524 um² take 45.55% of the core with the macros, 83
um² less than the measured run. The floorplan stage's outline report (``reports/outline.rpt``) read the same
45.55%. At placement:

.. code-block:: text

   leaf             -34.1  u_engine.u_llr_store.g_stage[3].stage2_word[0] to u_engine.u_llr_store.g_stage[3].leaf_g_word[6]
   memory read       14.3  u_engine.u_llr_store.g_bank[5].u_llr_bank.u_macro/rdata_out[0] to u_engine.u_llr_store.g_stage[2].stage2_word[4]
   port               1.4  out_ready to u_out.out_data[22]
   prune             -5.9  u_engine.u_sorter.floor[0] to u_engine.u_sorter.metric[19]
   prune copy        21.6  u_engine.u_sorter.precedes[60] to u_engine.u_psum.g_path[5].g_stage[7].stage_bits[111]
   register         -23.7  u_in_buf.taken_frozen[3] to u_in_buf.ready
   sorter compare     4.6  u_engine.u_sorter.metric[0] to u_engine.u_sorter.floor[5]

   leaf, by threshold voltage: SLVT 2 cells 57.2 ps, LVT 20 cells 735.9 ps, RVT 3 cells 107.6 ps
   prune, by threshold voltage: SLVT 1 cells 28.5 ps, LVT 5 cells 157.4 ps, RVT 12 cells 661.2 ps
   register, by threshold voltage: SLVT 3 cells 123.1 ps, LVT 12 cells 483.5 ps, RVT 4 cells 277.9 ps
   sorter compare, by threshold voltage: SLVT 4 cells 107.3 ps, LVT 13 cells 455.5 ps, RVT 6 cells 276.6 ps

.. list-table:: Worst slack of each class at placement, ideal clocks, before repair, in ps
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - class
     - measured run
     - attempt 1
     - gained
     - budget
   * - port
     - -142.9
     - +1.4
     - 144.3
     - 143
   * - register
     - -112.9
     - -23.7
     - 89.2
     - 113
   * - leaf
     - -72.7
     - -34.1
     - 38.6
     - 73
   * - prune
     - -53.5
     - -5.9
     - 47.6
     - 54
   * - sorter compare
     - -46.6
     - +4.6
     - 51.2
     - 47
   * - memory read
     - -27.8
     - +14.3
     - 42.1
     - 28
   * - prune copy
     - +1.9
     - +21.6
     - 19.7
     - 0
   * - all, WNS and TNS
     - -142.9, -2,385.6
     - -34.1, -393.9
     -
     -

The RTL met its budget on the port and the comparisons, and on the prune within 6 ps. The register, leaf and memory
read classes gained 39 to 89 ps without an RTL change on their paths. The netlist and its placement differ, and the
report does not separate the causes. What the register, leaf and prune classes still missed was left to Vt and
sizing in the repair. The prune's worst path still has 12 RVT cells and the leaf's 20 LVT cells, so the
repair had room there. With propagated clocks the clock tree stage read -74.8 ps of setup and -44.9 ps of hold before
repair. The repair resized 15,140 cells (2,521 up, 1,300 down, 11,319 in Vt alone), rebuilt 520 cones and added 2,060
hold buffers, and gave +30.3 ps. The route gave +29.1 ps with no overflow (4 edges of the global route over by one
track, all beside free tracks, the tightest at (63.8, 21.7) um), the ECO stage's hold repair +12.8 ps of hold, and
the finished block +29.1 ps with 0 router violations. SLVT was 4.1% of the cells at placement and 4.4% finished, and every flop stayed LVT, so no launch flop needed
SLVT.

Since attempt 1 met setup and hold at every stage after the repair, attempts 2 and 3 were not run, and no skew was
spent.

Grid
----

M8 and the M9 straps, which are the block's supply pins, are the block's. ``flow/grid_1ghz.tcl`` adds an M7 pair of
VSS and VDD over the centre of each macro column (x = 6.34, 62.04 and 99.33 um) beside the block's pairs, M5 straps
over each macro at a 1.08 um pitch in place of 2.16 um, and M6 straps at a 2.7 um pitch over each macro, joined to
M7. The placed estimate, with 10.66 mW of logic (the measured run's 72.85 mW less the macros) and the macros at
2.5, 3.75 and 1.875 mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - VDD
     - VSS
     - limit
   * - measured run, block's grid
     - 2.01% (bank 3)
     - 1.78%
     - 2%
   * - attempt 1, block's grid (``make fast-ir-place-fails``)
     - 2.01% (bank 3)
     - 1.78%
     - 2%
   * - attempt 1, grade's grid (``make fast-ir-place``)
     - 1.47% (bank 4)
     - 1.27%
     - 2%

``make fast-check-supply-pins`` compares the supply pins of the grade's hand-off LEF with the ECO revision's shape
for shape, and fails on the derivative's, whose M9 straps stand elsewhere.

Sign-off
--------

``make fast-signoff SIGNOFF_FLAGS=--record`` ran the grade's whole sign-off and then its own checks, in a clean clone
of commit 5c75ca2 (run record "Release 1.5"):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 507 s
   PASS  electrical   13 of 13 items passed, 512 s
   PASS  slack        42 of 42 items passed, 518 s
   PASS  equiv        6 of 6 items passed, 732 s
   PASS  rtl          6 of 6 items passed, 1165 s
   PASS  bench        16 of 16 items passed, 1250 s
   PASS  power        4 of 4 items passed, 1503 s
   PASS  drc          3 of 3 items passed, 1891 s
   PASS  ir           2 of 2 items passed, 1940 s
   PASS  mutants      2 of 2 items passed, 2074 s
   PASS  clocks       16 of 16 items passed, 2206 s
   SIGNOFF PASS midge_pdec_final_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - measured run (``slack``, ``clocks``, ``electrical``)
     - attempt 1, whole sign-off
   * - setup WNS at SS
     - +49.5 ps
     - +43.0 ps
   * - hold WNS at SS, TT and FF
     - +32.4 ps, -, +10.7 ps
     - +32.2 ps, +20.6 ps, +12.1 ps
   * - ``electrical``
     - FAIL, ``port_buffers`` at ``out_valid``
     - PASS
   * - ``clk`` skew and clock slew at sign-off
     - 31.4 ps, 25.5 ps
     - 26.9 ps, 35.3 ps
   * - static drop, VDD and VSS
     - 2.01%, 1.78% (placed estimate)
     - 1.47% and 0.90%, both at bank 4
   * - SLVT share
     - 6.6%
     - 4.4%
   * - power on the workload run at 1.0 ns, TT; leakage
     - 72.85 mW
     - 72.60 mW; 1.10 mW
   * - DRC, router violations, LVS
     - not run
     - 0, 0, clean
   * - coverage, lines and branches; mutants, all and control
     - not run
     - 100%, 99.8%; 26 of 30, 18 of 20
   * - latency and interval, N = 512, K = 164
     - not run
     - 2,048, 2,043 cycles

The own checks on the routed grade passed, but for the supply pin check's failing case, whose script printed its
FAIL line on the derivative's abstract as it must, while the Makefile looked for a line that starts with FAIL. Commit
617931e corrected the script's exit for an unreadable abstract and the Makefile's match, and the failing case then
passed in the same clone. The checks gave:

.. code-block:: text

   scan chains: PASS 7757 scan flops, each on one of 16 chains of 53 to 514 flops, 16 of them ending in a gate on
     scan_en; 10 flops without scan, 105 spare flops off the chains
   known outputs: PASS in_ready, out_valid, out_last, pt_out_valid, scan_out, apb_pready, apb_pslverr known in all
     4000 core and 500 APB cycles after reset
   SLVT share: PASS 4.4% SLVT (limit 35%): 2488 of 56761 standard cells, 14338 LVT, 39935 RVT
   pass-through: PASS 257 of 257 bits cross exactly two scan flops of their own
   pins: PASS build/midge_pdec_final_1ghz/final.def: 756 signal pins on their edges, 13 buses in bit order, die and
     758 pins identical to build/midge_pdec/floorplan.def
   spare cells: PASS 35 clusters, 560 spare cells, 0 used; core covered within 22.5 um
   clock tree: PASS clk skew 31.4 ps (limit 50) over 7710 flop clock pins, insertion delay 274.0 to 305.4 ps;
     15 macro clock pins at 240.4 to 255.4 ps, skew 15.0 ps
   VIEW CHECK PASSED
   MODEL CORRELATION PASS (20 groups, at most 5 ps optimistic and 25 ps pessimistic)
   the check fails on the cut model, on pt_in alone, as it must
   pass netlist_utilization    45.55% (cells 7524 um2, macros 2036 um2, core 20990 um2; outline set at 44%, at most 48%)
   MACRO STRAPS PASSED
   HANDOFF CHECK PASSED
   supply pins: PASS VDD 9 shapes on M9, VSS 10 shapes on M9, equal to build/midge_pdec_final_eco1/views/midge_pdec.lef
   FAIL static drop on VDD: 2.01% (at most 2.0%)
   the estimate fails on the block's grid at 1.0 GHz, as it must

The hand-off was read back under the cell name ``midge_pdec_final_1ghz`` (module, FOREIGN, SPEF design and both
modes' current design), and ``fast-equiv-final`` proved the routed netlist equal to the grade's RTL in 22 s. The
sign-off command took 37 minutes, and ``make fast-signoff`` with the views and the own checks 45 minutes, with at
most 28.9 GB of memory in use, read every 30 s while the mutation run of the changed lines took 4 cores beside it.

``make reports REPORT_LEVEL=midge_pdec_final_1ghz`` gave the port margins at 1.0 ns (Midge-PDEC integration notes,
section The faster grade at 1.0 GHz). The smallest is ``out_ready`` into the output register, +63.0 ps at SS, against
-142.9 ps at the measured run's placement. The busiest 10 um tile of a global route of the routed netlist is 57.0%,
over the partial sums, with no overflow on any layer.

What is open
------------

* The locked bench does not catch three mutations of the sorter's changed lines. The sorter's unit bench catches
  two, and the third is equivalent to the RTL, so ``make fast-mutate-changes`` (20 of 23) and ``make
  fast-sorter-test-mutants`` (11 of 12) both exit 1 with it listed (Midge-PDEC verification, section Sorter of the
  faster grade).
* As at every level, the macros' views are typical only, so their paths, the power and the drop are estimates.
