Derivative at list size 8, first pass
=====================================

The derivative ``midge_pdec_l8`` is the ECO revision's RTL at ``LIST_SIZE`` = 8 with ten macros, in an outline of
its own (Midge-PDEC specification, section Derivative at list size 8). This record takes it from its first synthesis
through a first full pass to GDS and sign-off, and to its RTL freeze. The layout ran on 8 threads.

First synthesis
---------------

The sources of commit 4e30983 ("Add the derivative at list size 8 as a fourth level") were synthesized at SS with
the block's script (``make l8-synth``, 24 s). The RTL patch sets only ``LIST_SIZE`` and the ID.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - derivative
     - plan
   * - cells, macros included
     - 69,371
     - 66,549 (base RTL at L = 8)
   * - registers
     - 9,662
     - 9,274
   * - cell area with macros
     - 12,359.9 um²
     - 12,045 um²
   * - SLVT cells
     - 2,816 (4.1%)
     -
   * - slack by the synthesis estimate
     - -95.3 ps
     -
   * - placed cells (sign-off ``placement``, first run)
     - 82,373
     - about 80,000

The ECO revision's drop adds 2,822 cells (4.2%) to the base RTL at L = 8. The placed count is 3% over the plan's
estimate, within the 15% that would call for a new one, so the estimate of about 80,000 stands. The synthesis
estimate's worst path (-95.3 ps, the leaf g-word from ``g_function``) uses ideal clocks and wires by fan-out, before
any repair, and decides nothing.

Floorplan
---------

The floorplan stage sized the outline from the derivative's netlist at 44%, with the block's scripts and margins
(``reports/outline.rpt``):

.. code-block:: text

   die_width 125.334
   die_height 250.668
   core_width 121.014
   core_height 246.510
   cell_area 10609.910
   macro_area 2504.656
   netlist_utilization 0.4396

The die area is 31,417.2 um² and the core area 29,831.2 um² (sign-off ``placement``). The banks stand four to a
column against the west and east core edges, the channel buffer against the north edge and the traceback memory
against the south edge, as in the block (``doc/layout_l8.png``). ``make l8-check-floorplan`` passed every item:
43.96% netlist utilization, 46.46% placed, ten macros R0 or MY inside the core with their halos, 758 pins on their
edges and in bit order, signals on M2 to M7 and supply pins on M9, both pass-through stages within 20 um of their
edges in the south band, and 16 chains of 53 to 641 flops.

The spare grid is 4 x 8 on this core, and 14 more clusters ring the control units: 46 clusters, every point of the
core within 21.6 um of one (``l8-check-spares``). Each cluster first had one TIEHI and one TIELO cell. The repair then
warned at every later stage that 46 tie outputs held too many pins (RSZ-9918). Probes on the placed design showed
that it flags any tie shared by an input whose constant does not fix the cell's output (NOR, AOI, OAI and XOR inputs
and flop pins), however few. The derivative's plan therefore gives each tied input a tie cell of its own
(``spare_tie_loads`` 1): 14 spares and 34 tie cells a cluster, 644 spares and 1,564 tie cells in all, 0.8% and 1.9%
of the placed cells. The warning is gone, for 64 um² of cells and no setup at placement (+53.0 to +53.1 ps).

Placement
---------

Placement at SS with scan flops, clock gates, 5% OCV and 30 ps of uncertainty, on ideal clocks with wires estimated
from placement (``REPORT_STAGE=place make reports``, commit 170591a):

.. code-block:: text

   Worst path of each class among the 3000 worst endpoints
      leaf              53.9  u_engine.u_sorter.metric[70] to u_engine.u_sorter.floor[0]
      memory read      108.5  u_engine.u_llr_store.g_bank[7].u_llr_bank.u_macro/rdata_out[16] to ...stage3_low_word[22]
      memory write     235.5  u_engine.u_llr_store.bank_write_high to u_engine.u_llr_store.g_bank[6]...wmask_in[0]
      port              98.4  out_ready to u_out.count_early_stop
      prune            103.4  u_engine.u_sorter.floor[0] to u_engine.u_sorter.metric[9]
      prune copy       138.2  u_engine.u_sorter.precedes[24] to u_engine.u_psum.g_path[6].g_stage[8].stage_bits[38]
      register         140.1  u_in_buf.taken_frozen[7] to u_in_buf.ready

Placed setup at SS is +53.9 ps, well inside 5% of the period. The prune copy path, which the design review expected
to bind at L = 8, keeps +138.2 ps:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2    1.2   28.6   57.0   57.0 v u_engine.u_sorter.precedes[24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        5    5.5   26.5   32.4   89.4 v rebuffer8712/Y (BUFx2_ASAP7_75t_SL)
        1    1.5   65.6   33.6  123.0 ^ _085098_/CON (FAx1_ASAP7_75t_SL)
        ...                                 the 15-input count in SLVT adders, to 335.2
        5    3.7   22.4   33.0  368.3 v _095517_/Y (AND2x2_ASAP7_75t_L)
        2    6.9   43.2   49.2  449.3 v _097460_/Y (AO32x2_ASAP7_75t_SL)
        ...                                 the select's fan-out tree, six inverters, to 810.5
       16   20.9  113.0   62.0  810.5 ^ rebuffer4687/Y (INVx3_ASAP7_75t_L)
        1    0.4   20.5   87.5  898.0 ^ _103379_/Y (OA332x1_ASAP7_75t_R)
        ...                                 the 8:1 copy multiplexer
                                     1057.5   data arrival time
                                     1195.7   data required time
                                      138.2   slack (MET)

The ranking's 120 comparisons are registered in the leaf cycle, as at L = 6, so the prune cycle starts from them.
Synthesis put the count's adders and the select's drivers in SLVT unasked, and the repair split the select's fan-out.
No restructuring, further SLVT or duplicated select drivers were needed, and ``eco/l8_rtl.patch`` holds no timing
change. The worst path at placement is the leaf cycle's renormalization floor, +53.9 ps.

Congestion at the first global route
------------------------------------

The global route of the clock tree's database (``make doc/congestion_l8.png``, the route stage's layers and
adjustments) has no overflow. Its busiest 10 um tile, 74.2% at (60, 110) um, lies in the middle band among the LLR
store's copy stages, against 62.7% for the base revision's busiest tile. The nine busiest tiles (67.2 to 74.2%) all
lie at x = 50 to 90 um and y = 90 to 130 um, where the 8:1 copy of every bit meets the partial sums. This is the
congestion that the requirements name. It routed with no violation in every run of this record.

.. code-block:: text

   layer    capacity      usage  usage %  overflow
   M2         494179     220163   44.55%         0
   M3         769621     367091   47.70%         0
   M4         774633     281294   36.31%         0
   M5         770303     218934   28.42%         0
   M6         583294     124121   21.28%         0
   M7         594078      42488    7.15%         0
   total     3986108    1254091   31.46%         0

.. image:: ../doc/congestion_l8.png
   :alt: global-route congestion of the derivative at its first global route
   :width: 180

First sign-off run
------------------

``make l8-signoff`` on the layout of commit 4e30983 (one TIEHI and TIELO a cluster, the block's grid), the sign-off
command alone on 8 cores. The bench and the error-rate runs of 4 cores each ran on the machine beside it. It took
72 minutes (16:11 to 17:23), and the memory in use, read every 30 s, was 28.0 GB at most, those runs included.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/midge_pdec/final.def
   FAIL  ir           1 of 2 items passed, 3055 s
           fail drop/VDD: 3.042 % (at most 2), 21.3 mV at u_engine.u_llr_store.g_bank[6].u_llr_bank.u_macro (118.984, 111.12)
   FAIL  record       ...
           error run: runs/signoff.csv has no row for midge_pdec_l8: run once with --record, and commit it
   SIGNOFF FAIL midge_pdec_l8 (not signed off): 27 passed; failed: frozen, ir, record; not applicable: antenna,
   rebuilt, levels, faults

The failing checks, by class:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - check
     - class
     - cause and fix
   * - ``frozen``
     - build order
     - The check compares the ports and pin order with the base revision's routed layout, which that build folder
       did not hold. ``make l8-signoff`` and ``l8-release`` now build it first.
   * - ``ir``
     - power grid
     - 3.04% on VDD at the east bank column. The block's M7 offset of 1.2 um put the last VDD strap on M7 beyond
       the core's east edge, so no M7 VDD strap crossed the east column, while VSS had one. A first change moved the
       M9 straps by 2.4 um instead, and ``--only power,ir`` on that layout gave 3.05% at the east column and 1.6% at
       the west one, which has an M7 VDD strap, so the M9 straps were not the cause. The derivative now sets the M7
       offset to 5.7 um (``m7_strap_offset``), so a VSS and a VDD strap cross each column, and keeps the block's M9
       straps.
   * - ``record``
     - bookkeeping
     - ``runs/signoff.csv`` had no row for the level. The next run writes it with ``--record``.

The other 27 checks passed: the bench (latency 2,048 and interval 2,043 cycles), coverage (100% of lines, 99.8% of
branches), mutants (28 of 30, control 17 of 20), equivalence, LVS, DRC (0 violations), slack in both modes at every
corner, electrical rules, clocks, crossings and gate-level simulation. The RTL needed no change.

.. list-table:: First sign-off run
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup WNS at SS
     - +49.5 ps
   * - hold WNS at SS and FF
     - +34.1 ps, +11.4 ps
   * - clock insertion delay at SS, skew
     - 291.6 ps, 30.5 ps
   * - placed cells, placed utilization
     - 82,373, 48.0%
   * - cell area, wire length
     - 11,708.1 um², 706,413 um
   * - power on the workload run, TT (estimate)
     - 73.07 mW
   * - static IR drop, VDD (estimate)
     - 3.04%
   * - router violations, DRC
     - 0, 0

Static drop at the placed stage
-------------------------------

Sign-off's power, and so its ``ir`` check, needs routed nets: on the placed DEF it stops with "extraction found no
routed net". ``make l8-ir-place`` (``flow/ir_place.tcl``) stands in before routing. It reads the placed database at
TT, with every data net toggling once in ten cycles, the macros at the specification's assumed power and sources
every 5 um along the M9 straps. On the frozen layout of commit de4c3cf it reads 40.1 mW, against the 30.7 mW of
sign-off's basis (the workload's cells and the assumed macros), and fails on both rails:

.. code-block:: text

   FAIL static drop on VDD: 2.11% (at most 2.0%)
   FAIL static drop on VSS: 2.03% (at most 2.0%)

Its worst cells are the traceback's capture clock gate in the south band and the partial sums' clock gates in the
middle band, where its one-in-ten activity puts the most current. It did not see the east column's missing M7 strap: with the grid of the first sign-off run it read 1.94%
and 2.07%, since the layout tool joins a macro's supply pin to its nearest metal where no via reaches it (PSM-9101),
which sign-off does not. So this estimate is pessimistic in its current and blind to a macro's strap, and the routed
sign-off run remains the judge of the drop.

Second sign-off run and the checks of the routed level
-------------------------------------------------------

``make l8-signoff SIGNOFF_FLAGS=--record`` from commit de4c3cf, on the layout with a tie cell for each tied spare
input and the derivative's M7 offset, with the sign-off command alone on 8 cores. It built the base revision's routed
layout first, for ``frozen``. The run took 77 minutes (18:19 to 19:36), 21 minutes of it in the constraint and
exception checks, and the memory in use, read every 30 s, was 30.5 GB at most, at 19:04 during gate-level
simulation. Nothing else of size ran beside it. It wrote the level's rows into ``runs/signoff.csv``, so ``record``
compared nothing in this run. The ``ir`` items of its report read:

.. code-block:: text

   drop/VDD  1.5509 % (at most 2), 10.9 mV at u_engine.u_llr_store.g_bank[2].u_llr_bank.u_macro (6.34, 111.12)
   drop/VSS  1.9271 % (at most 2), 13.5 mV at u_engine.u_llr_store.g_bank[5].u_llr_bank.u_macro (118.984, 139.2)


.. code-block:: text

   PASS  frozen       2 of 2 items passed, 686 s
   PASS  lvs          7 of 7 items passed, 1020 s
   PASS  slack        42 of 42 items passed, 1797 s
   PASS  mutants      2 of 2 items passed, 3293 s
   PASS  ir           2 of 2 items passed, 3329 s
   PASS  exceptions   3 of 3 items passed, 4589 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS midge_pdec_l8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The block's own checks on the routed derivative, which ``make l8-signoff`` runs after the sign-off command, all
passed: 16 scan chains of 53 to 641 flops shifted true, with the 138 spare flops off them; the known outputs after
reset; SLVT 3.2% of the cells; both pass-through stages; 756 pins on their edges and 13 buses in bit order; 46
spare clusters within 21.6 um of every point; the clock tree (27.1 ps of skew at the flops, 21.0 ps at the macros,
insertion 306.9 to 333.9 ps); the views read back; and the timing models within 1.36 ps of the netlist in every port
group, with the cut model failing on ``pt_in`` alone, as it must.

.. list-table:: Sign-off runs of the derivative
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first run
     - second run
     - limit
   * - verdict
     - FAIL (frozen, ir, record)
     - PASS
     -
   * - setup WNS at SS
     - +49.5 ps
     - +55.6 ps
     - 0
   * - hold WNS at SS and FF
     - +34.1, +11.4 ps
     - +34.9, +11.5 ps
     - 0
   * - clock insertion delay at SS, skew
     - 291.6 ps, 30.5 ps
     - 298.8 ps, 27.0 ps
     - 350 ps, 50 ps
   * - static IR drop, VDD and VSS (estimate)
     - 3.04%, under 2%
     - 1.55%, 1.93%
     - 2%
   * - placed cells, placed utilization
     - 82,373, 48.0%
     - 83,573, 48.3%
     -
   * - cell area, wire length
     - 11,708.1 um², 706,413 um
     - 11,795.9 um², 708,539 um
     -
   * - power on the workload run, TT (estimate)
     - 73.07 mW
     - 72.98 mW
     -
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 26, 14
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
     - 90%
   * - latency and interval, N = 512, K = 164
     - 2,048, 2,043 cycles
     - 2,048, 2,043 cycles
     - 2,300
   * - peak memory in use, wall time
     - 28.0 GB, 72 min
     - 30.5 GB, 77 min
     -

The 1,564 tie cells and the M7 change moved setup by +6.1 ps. The static drop passes on both rails, with 0.07 points
to spare on VSS at the east column, whose nearest M9 VSS strap lies just west of it. The block's M9 straps were kept.
The mutant of path 6's parity clock gate, which the bench of the first run missed, is caught by the bench's second
decoding of ``distinct`` with early stop set (``eco/l8_tb.patch``).

CI
--

``make ci`` was timed from clean clones with ``build/`` a link to an empty folder and HOME empty, through
``.ci/run``. With the derivative's bench and known-output check (commit 6303cd7) it passed 29 of 29 targets in 15
minutes (930 s), the last minute beside the end of the second sign-off run's single-threaded constraint check. With
the derivative's placement, its proof, its early sign-off run and its placed checks added as well (commit f37f375)
it passed 38 of 38 in 24 minutes (1,436 s), the early run of the placed derivative ending last. CI aims at 20
minutes, so the derivative's layout stays out of it (commit 47dd50f), and ``make l8-signoff`` runs those checks.

RTL freeze
----------

The first pass needed no change to the RTL: slack, the bench, equivalence and every other check passed on the RTL
as it came, and the fixes were to the layout's settings. The derivative's RTL is therefore frozen at
``eco/l8_rtl.patch`` of commit 4e30983, which sets only ``LIST_SIZE`` and the ID. Its outline is the floorplan
stage's of that RTL, which ``flow/setup_l8.tcl`` fixes from commit de4c3cf on:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die
     - 125.334 x 250.668 um, 31,417.2 um²
   * - core
     - 121.014 x 246.510 um, 29,831.2 um²
   * - netlist utilization at the freeze
     - 43.96% (limit 44% at the freeze, 48% after)

The die area, 31,417.2 um², is the figure to be locked as the derivative's goal. Later changes to
``eco/l8_rtl.patch`` need a reason from a report, a review or a failing test.

Rebuild of the released levels
------------------------------

The three released levels were rebuilt from a clean clone of commit dc2cf79, which holds every change of the flow
scripts above but the M7 setting of commit de4c3cf, whose block value is the old one (``make -j 2 final final-final
eco1 eco1-synth`` in an empty build folder). Their synthesized netlists, routed netlists, DEF and SPEF equal release
1.2's by SHA-256, and their GDS equal release 1.2's but for the dates (``scripts/same_gds.py``). The base revision,
built again after commit de4c3cf for the second sign-off run's ``frozen`` check, gave the same files once more, so
the M7 setting leaves the released levels as they were.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 16 14 14

   * - level
     - synthesis
     - ``final.v``
     - ``final.def``
     - ``final.spef``
     - GDS
   * - ``midge_pdec``
     - 3a2eeb1e...
     - c6b056d2...
     - a329b399...
     - 678171af...
     - same
   * - ``midge_pdec_final``
     - 8ee4f8f0...
     - 5dc1e3cf...
     - bc2d04b7...
     - 0447d41d...
     - same
   * - ``midge_pdec_final_eco1``
     - b9a637cd...
     - cc706450...
     - 45690a34...
     - 4290a2bb...
     - same

Open
----

- The derivative is signed off by its second whole run, not yet with the release bars from a clean clone, which is
  release 1.3's run.
- The static drop on VSS passes with 0.07 points to spare at the east bank column.
- The placed-stage drop estimate fails at its own pessimistic activity, and does not see a macro's missing strap.
- The busiest tile of the first global route is 74.2%, twelve points over the block's. It routes clean, but leaves
  less room for a later change in the copy array.
- The derivative's bench leaves the parity clock-gate mutation of path 7 alive, since no L = 8 case decodes through
  slot 7 before a later CRC bit.
- A DCI codeword for an RNTI that differs from the receiver's in bits 2:0 alone is reported ``DECODED`` at high
  Eb/N0, more often at L = 8 than at L = 6 (run record "Error rate at list size 6 and 8").
