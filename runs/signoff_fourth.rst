Fourth whole sign-off run
=========================

The fourth whole run of the base revision was made from commit "Report the worst paths, congestion and buffers of a
routed level", which adds the macro clock branch (runs, macro clock skew record) to the third run's sources. ``make
final views`` rebuilt the block in a fresh build folder, and ``signoff run signoff/midge_pdec.toml --record`` gave
SIGNOFF PASS in about 38 minutes, with the first run of the final revision beside it for part of the time. The
base's RTL, constraints and stage scripts are those of the third run except ``flow/clock.tcl``. Later commits change
the synthesis script's file resolution, which gives the same netlist byte for byte, and add the final revision.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS midge_pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Against the third run
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - third run
     - fourth run
   * - setup WNS at SS
     - +65.4 ps
     - +70.5 ps
   * - hold WNS at SS, FF
     - +33.5 ps, +11.1 ps
     - +34.8 ps, +11.5 ps
   * - clock skew, latency (sign-off's clocks check)
     - 39.0 ps, 271.0 ps
     - 29.4 ps, 270.5 ps
   * - cell area, placed cells
     - 7,938 um², 54,130
     - 7,900 um², 53,862
   * - power on the workload run
     - 57.94 mW
     - 57.98 mW
   * - IR drop VDD
     - 1.61%
     - 1.61%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

Worst paths
-----------

From ``make reports`` on the same routed block, with the flow's extraction (which reads the setup slack about 20 ps
worse than sign-off), one corner a session.

.. list-table:: Five worst setup paths at SS
   :header-rows: 1
   :widths: 8 10 42 40

   * - slack
     - class
     - path
     - bounded by
   * - +47.7
     - leaf
     - LLR store stage-2 word 17 of path 4 to leaf g word 6
     - 58 ps of negative clock skew, a stage-2 flop with fanout 7, full-adder chain of the g step
   * - +48.1
     - leaf
     - the same start to leaf g word 14
     - as above
   * - +56.7
     - leaf
     - stage-2 word 0 of path 1 to leaf g word 6
     - 37 ps of negative skew, AO332 and a fanout-7 inverter
   * - +56.8
     - leaf
     - the same start to leaf g word 14
     - as above
   * - +63.5
     - leaf
     - sorter active flag 0 to the floor register
     - 49 ps of negative skew, the active flag's fanout of 13

.. list-table:: Five worst hold paths at FF
   :header-rows: 1
   :widths: 8 10 42 40

   * - slack
     - class
     - path
     - bounded by
   * - +12.1
     - scan
     - pass-through second stage 165 to the scan input of second stage 225
     - 22.7 ps of clock skew between the two flops, a direct output-to-scan-input wire, the repair's 10 ps margin
   * - +12.6 to +13.2
     - scan
     - four more scan paths between pass-through second-stage flops
     - as above, 21.6 to 23.0 ps of skew

The worst path of each other class at SS: prune +82.8 ps (sorter floor to path metric), register +89.7 ps, memory
read +137.8 ps, port +221.4 ps (``out_ready``), crossing +546.4 ps. At FF: memory write +18.0 ps, port +14.1 ps
(``apb_paddr[3]``), register +15.9 ps.

Hold and repair buffers
-----------------------

From ``make reports`` on the same routed block (9,936 um² of cells and macros in all, 51.5 mW at the typical corner). Each buffer
is classed by the ends of its chain. The scan inputs' class is set by the short scan paths between neighbouring flops
and the clock skew across them, the pass-through inputs' by the zero minimum input delay of ``pt_in_data`` against
the clock's insertion delay at the first stage, the macro pins' by the 50 ps hold of the macro inputs, and the
functional paths' by the logic that they repair. Power is the timer's estimate at the typical corner with every data
net toggling once in ten cycles; the ``scan_en`` and ``test_mode`` trees count their leakage alone, since both are
held at 0 in ``func``.

.. code-block:: text

   class                        kind      count   area um2   area %   power uW  power %
   scan inputs                  hold       2208      165.6     1.67      119.7     0.23
   scan inputs                  repair       19        1.4     0.01        4.7     0.01
   pass-through inputs          hold        809       74.5     0.75       61.0     0.12
   pass-through inputs          repair        0        0.0     0.00        0.0     0.00
   macro pins                   hold        357       29.8     0.30       25.9     0.05
   macro pins                   repair       94        8.4     0.08       58.5     0.11
   functional paths             hold        288       26.4     0.27       20.9     0.04
   functional paths             repair     3141      214.4     2.16     1083.8     2.10
   scan_en and test_mode trees  hold          0        0.0     0.00        0.0     0.00
   scan_en and test_mode trees  repair      470       36.2     0.36        0.0     0.00

The block's own checks passed on the same layout, rebuilt at commit "Read only the floorplan of the base's database
for the final revision" (the same netlist and scripts):

.. code-block:: text

   scan chains: PASS 7418 scan flops, each on one of 16 chains of 49 to 492 flops
   known outputs: PASS in_ready, out_valid, out_last, pt_out_valid, scan_out, apb_pready, apb_pslverr known after reset
   SLVT share: PASS 2.5% SLVT (limit 35%): 1349 of 53862 standard cells
   pass-through: PASS 257 of 257 bits cross exactly two scan flops of their own
   pins: PASS build/midge_pdec/final.def: 756 signal pins on their edges, 13 buses in bit order
   clock tree: PASS clk skew 32.3 ps (limit 50), insertion delay 272.6 to 304.9 ps;
               15 macro clock pins at 240.5 to 256.6 ps, skew 16.2 ps (limit 50)
