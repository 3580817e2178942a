Release 1.3
===========

Release 1.3 is the derivative at list size 8, ``midge_pdec_l8``, as a hand-off. Its RTL is the one frozen at its
first pass (run record "Derivative at list size 8, first pass"). What changed since that pass is its power grid,
which is now placed from its own core and macros, the placed drop estimate, which now takes sign-off's basis, a case
at L = 8 that catches the parity clock-gate mutation of path 7, the hand-off read back under its own cell name, and
its outline locked as a goal (``die_area_um2`` of 31,416.5 to 31,418.0 um²). The three released levels are as
release 1.2 left them.

The release commit is 4b41a70, "Record the derivative's figures of its sign-off run on its own grid". Later commits
change documents and run records only. Both sign-off runs below were made from one clean clone of commit 7fbc1a9 with
``build/`` a link to an empty folder, on a machine of 15 cores and 47 GB, with the sign-off command 1.6d. ``make -j2
final l8-final final-final eco1`` first built every level from the sources there (section Released levels). ``make
l8-signoff SIGNOFF_FLAGS=--record`` followed, and then ``make l8-release`` on the release commit, pulled into the
same clone, whose changes since 7fbc1a9 are the specification's grid paragraph, the two pictures and the
``signoff.csv`` rows that the first run recorded.

Power grid
----------

The first pass kept the block's M7, M8 and M9 pitches and offsets, chosen for the block's narrower core. Its first
sign-off run had no M7 VDD strap over the east bank column and read 3.04% on VDD there. Its second, with the M7
offset moved to 5.7 um, passed with 1.55% on VDD at bank 2 and 1.93% on VSS at bank 5, whose nearest M9 VSS strap
stood just west of the east column.

Sign-off's analysis takes each macro's current in at one point at the macro's centre, and the banks draw about
6.46 mW each (their own Liberty power at the workload's activity and the requirements' 2 mW), so the drop at a bank's
centre is set by the path from that point up to M9. ``flow/grid_l8.tcl`` now finds the macro columns by query and
centres a VSS and a VDD strap pair on M7 and on M9 over each: the two bank columns and the channel buffer above the
traceback memory. The pairs between two columns are spread evenly at no more than the block's 10.8 um pitch, 13
pairs at 9.361 and 9.423 um. M8 keeps the block's pitch, which puts at least two pairs of each rail over every macro.
The script stops unless a strap of each rail on M7, M8 and M9 crosses every macro.

.. list-table:: Static drop of the derivative, worst point of each rail
   :header-rows: 1
   :widths: 34 33 33

   * - layout
     - VDD
     - VSS
   * - first sign-off run, block's grid
     - 3.04%, east bank column
     -
   * - second sign-off run, M7 offset 5.7 um
     - 1.55%, bank 2 centre
     - 1.93%, bank 5 centre
   * - placed estimate, own grid
     - 1.29%, bank 2 centre
     - 1.38%, bank 5 centre
   * - sign-off, own grid (release 1.3 runs)
     - 1.29%, bank 2 centre
     - 1.39%, bank 5 centre

Placed drop estimate
--------------------

The estimate of the first pass read 2.11% and 2.03% on the placed layout and failed, and it had not seen the first
run's missing strap. It took one toggle in ten cycles for every net and the macros at the assumed power alone, in the
layout tool's analysis. ``flow/ir_power.tcl`` now takes each cell's Liberty power at TT, scales the logic to the
workload's logic power of the second sign-off run (10.09 mW) and gives each macro its own Liberty power plus the
assumed power. ``flow/ir_place.tcl`` reads the DEF without Liberty, with the platform's sheet resistances and M7's
for M8 and M9, fed over the M9 pins, and fails on a macro supply pin that no via reaches. Its analysis runs in
OpenROAD (``tools/README.rst``).

.. list-table:: The estimate beside sign-off on one routed layout
   :header-rows: 1
   :widths: 40 30 30

   * - routed layout, figure
     - VDD
     - VSS
   * - second sign-off run's layout, sign-off
     - 1.55% (10.86 mV)
     - 1.93% (13.49 mV)
   * - same layout, estimate
     - 1.55% (10.85 mV)
     - 1.93% (13.48 mV)
   * - same layout, the layout tool's analysis with the libraries loaded
     -
     - 0.33%
   * - release 1.3 layout, sign-off
     - 1.29% (9.01 mV)
     - 1.39% (9.70 mV)
   * - release 1.3 layout, estimate
     - 1.29% (9.01 mV)
     - 1.38% (9.69 mV)

The layout tool's analysis takes a macro's current in over all its supply metal when the libraries are loaded, which
read five times less drop at the macros than sign-off, and 3.23% without them. On the grid of the first sign-off run
(``make l8-ir-place-fails``, ``tests/cases/ir/l8_first_grid.tcl``) the estimate reads 3.04% on VDD at bank 6's
centre, the figure that sign-off gave that grid, and 1.73% on VSS, and fails; the macro strap check fails there on 9
items. On every layout 18 supply bars of reached macro pins, the lowest and highest bars of the banks, have no via of
their own, since the macro grid's M5 straps end short of them. They are joined inside the
macro and only counted.

Sign-off
--------

``make l8-signoff SIGNOFF_FLAGS=--record`` built the derivative's views and hand-off copies, ran the sign-off command
alone on 8 cores from 23:19 to 00:34 (75 minutes, 4,465 s in the command's own count) with 29.6 GB of memory in use
at most, read every 30 seconds, and then ran the block's own checks and the derivative's. It gave SIGNOFF PASS and
wrote the level's rows of ``signoff.csv``:

.. code-block:: text

   PASS  goals        4 of 4 items passed
         die_area_um2/min 31417 (at least 31416), die_area_um2/max 31417 (at most 31418)
   PASS  ir           2 of 2 items passed
         drop/VDD 1.2879 % (at most 2), 9.01 mV at u_engine.u_llr_store.g_bank[2].u_llr_bank.u_macro (6.34, 111.12)
         drop/VSS 1.3859 % (at most 2), 9.7 mV at u_engine.u_llr_store.g_bank[5].u_llr_bank.u_macro (118.984, 139.2)
   PASS  slack        42 of 42 items passed
         setup/func/SS 0.066081 ns, u_engine.u_sorter.active[6] to u_engine.u_sorter.floor[0]
         hold/func/FF 0.012576 ns, u_passthru.second_stage[45] to u_passthru.second_stage[42]/SI
   PASS  mutants      2 of 2 items passed (28 of 30, control 18 of 20)
   SIGNOFF PASS midge_pdec_l8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the derivative's sign-off runs
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - second run of the first pass
     - release 1.3, ``make l8-signoff``
   * - setup WNS at SS
     - +55.6 ps
     - +66.1 ps
   * - hold WNS at SS and FF
     - +34.9 ps, +11.5 ps
     - +36.0 ps, +12.6 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.55%, 1.93%
     - 1.29%, 1.39%
   * - die area
     - 31,417.2 um²
     - 31,417.2 um², within the locked goal
   * - placed cells, placed utilization
     - 83,573, 48.3%
     - 83,916, 48.3%
   * - cell area, wire length
     - 11,795.9 um², 708,539 um
     - 11,797.4 um², 709,957 um
   * - power on the workload run, TT (estimate)
     - 72.98 mW
     - 73.26 mW
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - latency and interval, N = 512, K = 164
     - 2,048, 2,043 cycles
     - 2,048, 2,043 cycles
   * - peak memory in use, wall time
     - 30.5 GB, 77 min
     - 29.6 GB, 75 min

The worst setup path is again the leaf cycle's renormalization floor in the sorter, 10.5 ps better on the new
placement. The two more strap pairs take M7 tracks, which shows in the busiest tile of the first global route
(76.1% at (60, 110) um, against 74.2%), with no overflow.

The block's own checks and the derivative's passed on the routed layout (the lines are cut):

.. code-block:: text

   scan chains: PASS 9654 scan flops, each on one of 16 chains of 53 to 641 flops ...
   known outputs: PASS in_ready, out_valid, out_last, pt_out_valid, scan_out, apb_pready, apb_pslverr known ...
   SLVT share: PASS 3.5% SLVT (limit 35%): 2920 of 83916 standard cells ...
   pass-through: PASS 257 of 257 bits cross exactly two flops of their own ...
   pins: PASS build/midge_pdec_l8/final.def: 756 signal pins on their edges, 13 buses in bit order
   spare cells: PASS 46 clusters, 2208 spare cells, 0 used; core covered within 21.6 um
   clock tree: PASS clk skew 30.4 ps (limit 50) over 9605 flop clock pins, insertion delay 298.6 to 329.0 ps;
       19 macro clock pins at 257.8 to 279.6 ps, skew 21.8 ps (limit 50)
   VIEW CHECK PASSED
   MODEL CORRELATION PASS (20 groups, at most 5 ps optimistic and 25 ps pessimistic)
   the check fails on the cut model, on pt_in alone, as it must
   MACRO STRAPS PASSED
   PASS static drop on VDD: 1.29% (at most 2.0%)              (placed estimate)
   PASS static drop on VSS: 1.38% (at most 2.0%)
   the estimate fails on the first grid, as it must            (3.04% on VDD)
   the strap check fails on the first grid, as it must         (9 items)
   HANDOFF CHECK PASSED
   the check fails on the model left under the name midge_pdec, and on it alone, as it must
   unchanged: every run passes
   parity_gate_6_open: caught by +test=distinct
   parity_gate_7_open: caught by +test=distinct
   identifier_list_size: caught by +test=resets
   3 of 3 mutations caught

The spare check counts the 644 spares and their 1,564 tie cells together. ``make l8-signoff`` exited 0 after 94
minutes (23:18 to 00:52). Its last step, ``l8-mutate-changes`` on 4 cores, ran beside the first 9 minutes of
``make l8-release``, which was started at 00:42 to save that time. No other sign-off run went beside either.

``make l8-release`` ran the sign-off command with the release bars on the same build, alone on 8 cores, from 00:42 to
01:51 (69 minutes, 4,137 s), with 30.2 GB of memory in use at most. It gave the same figures as the run before, and
its ``record`` check compared them with the rows that that run wrote:

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS midge_pdec_l8: 30 passed; not applicable: antenna, rebuilt, levels, faults

Released levels
---------------

The same clone built the three released levels from the sources (``make -j2 final l8-final final-final eco1`` and
the ECO revision's netlist, 9 minutes). Their synthesized netlists, ``final.v``, ``final.def`` and ``final.spef`` are
equal to release 1.2's by SHA-256, and ``scripts/same_gds.py`` found their GDS equal but for the dates, so release
1.2's sign-off stands for them. ``signoff run signoff/LEVEL.toml --only lock`` with an ``--out`` of its own passed
on each against the new lock.

.. list-table:: SHA-256 of the released levels, first 16 digits, equal to release 1.2's
   :header-rows: 1
   :widths: 16 21 21 21 21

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
   * - ECO
     - b9a637cd819a1a5e
     - cc7064504695a6c8
     - 45690a34f1cb72e5
     - 4290a2bbeb1cc6d9

CI
--

``make ci`` through ``.ci/run`` with HOME empty, from a clean clone of 7fbc1a9 with an empty build folder, passed
29 of 29 targets in 15 minutes (963 s), beside the end of an 8-core sign-off run of the derivative's layout checks.

Open
----

* The busiest tile of the first global route is 76.1% at (60, 110) um, 13 points over the block's, in the copy
  array. It routes clean with no overflow.
* The placed estimate's logic power is the figure of a recorded sign-off run (10.09 mW), which a change that moves
  the logic's power must renew. The macros' current, which sets the drop, is computed as sign-off's.
* 18 supply bars at the top and bottom of the banks have no via of their own, since the macro grid's straps end
  short of them. Their pins are reached, and the bars are joined inside the macro.
* At every level, a codeword for an RNTI that differs in bits 2:0 alone is reported ``DECODED`` at high Eb/N0
  (integration notes, section Known limits). This release changes no RTL, and a limit on the selected path's
  metric is for the customer to decide.
* The macros' timing views are typical only, so paths through them, the power and the IR drop are estimates.
* CI runs the derivative's bench and not its layout.
