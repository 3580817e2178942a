First build and sign-off of the final revision
==============================================

First build
-----------

The first build of the final revision with its RTL patch stopped at the floorplan. The floorplan is read from the
base's floorplan DEF, and with the base's netlist standing in for the final one, the reader had matched every cell.
With the patched netlist it warned on every cell whose name the two netlists share with another master, and then
stopped at a net of the base that names a cell the final netlist lacks:

.. code-block:: text

   [WARNING ODB-0099] error: netlist component (_046628_) is not defined
   [ERROR ODB-0421] DEF parser returns an error!
   Error: floorplan_from_base.tcl, 40 ODB-0421

The floorplan script now writes a copy of the base's DEF that keeps the outline, rows, tracks, pins, blockages, the
power grid and the lines of the eight macros, and leaves the base's other cells and its nets out. The tap cells are
made at the base's places from the base's lines, as before. The build then ran to GDS: setup +55.6 ps and hold
+10.4 ps after the ECO stage with the flow's extraction, 0 router violations.

First whole sign-off run
------------------------

Made from commit "Read only the floorplan of the base's database for the final revision" with ``make final views``
and ``make final-final final-views`` in a fresh build folder, then ``signoff run signoff/midge_pdec_final.toml
--record -j 8``, partly beside the base's fourth run. It took about 50 minutes and gave SIGNOFF PASS. The ``frozen``
check compared the routed final revision with the base's routed layout and found the ports, pins, pin order and
outline unchanged.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS midge_pdec_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Against the base's fourth run
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - final
   * - setup WNS at SS
     - +70.5 ps
     - +70.6 ps
   * - hold WNS at SS, FF
     - +34.8 ps, +11.5 ps
     - +33.5 ps, +10.0 ps
   * - synthesized cells, placed cells
     - 45,511, 53,862
     - 47,435, 55,946
   * - cell area, placed utilization
     - 7,900 um², 47.8%
     - 8,281 um², 49.6%
   * - wire length
     - 416,435 um
     - 435,652 um
   * - power on the workload run (estimate)
     - 57.98 mW
     - 58.43 mW
   * - IR drop VDD, VSS (estimate)
     - 1.61%, 1.43%
     - 1.61%, 1.43%
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - latency, interval (cycles)
     - 2,048, 2,043
     - 2,048, 2,043

Worst paths
-----------

From ``make reports`` on the same routed block, with the flow's extraction.

.. list-table:: Five worst setup paths at SS
   :header-rows: 1
   :widths: 8 10 42 40

   * - slack
     - class
     - path
     - bounded by
   * - +55.6
     - leaf
     - sorter path metric 10 to comparison register 28
     - a 161 ps full-adder sum of the metric adder, the metric flop's fanout of 13, 28 ps of negative clock skew
   * - +55.9
     - leaf
     - the same start to comparison register 29
     - as above
   * - +60.9
     - leaf
     - the same start to comparison register 37
     - as above
   * - +64.3
     - leaf
     - the same start to comparison register 36
     - as above
   * - +64.9
     - leaf
     - sorter path metric 0 to comparison register 17
     - a 151 ps full-adder sum, fanout 10, 28 ps of negative skew

.. list-table:: Five worst hold paths at FF
   :header-rows: 1
   :widths: 8 10 42 40

   * - slack
     - class
     - path
     - bounded by
   * - +9.9
     - port
     - ``pt_in_data[143]`` to its first pass-through stage
     - the zero minimum input delay against the clock's insertion delay, two hold buffers and the repair's 10 ps margin
   * - +9.9
     - port
     - ``pt_in_data[93]`` to its first stage
     - as above
   * - +10.4
     - scan
     - pass-through second stage 199 to the scan input of stage 198
     - 26.5 ps of clock skew, a direct output-to-scan-input wire, the repair's margin
   * - +11.2
     - port
     - a third pass-through input
     - as the first
   * - +11.9
     - scan
     - another pass between pass-through second-stage flops
     - 23.3 ps of skew

The worst path of each other class at SS: prune +95.1 ps (comparison register to a partial-sum register of path 4),
register +78.5 ps, memory read +100.1 ps, memory write +240.8 ps, port +211.3 ps (``out_ready``), crossing
+461.8 ps. At FF: memory write +20.3 ps, register +15.8 ps.

Hold and repair buffers
-----------------------

From ``make reports`` on the same routed block (10,318 um² of cells and macros in all, 52.8 mW at the typical corner). Each buffer
is classed by the ends of its chain. The scan inputs' class is set by the short scan paths between neighbouring flops
and the clock skew across them, the pass-through inputs' by the zero minimum input delay of ``pt_in_data`` against
the clock's insertion delay at the first stage, the macro pins' by the 50 ps hold of the macro inputs, and the
functional paths' by the logic that they repair. Power is the timer's estimate at the typical corner with every data
net toggling once in ten cycles; the ``scan_en`` and ``test_mode`` trees count their leakage alone, since both are
held at 0 in ``func``.

.. code-block:: text

   class                        kind      count   area um2   area %   power uW  power %
   scan inputs                  hold       2463      188.1     1.82      137.1     0.26
   scan inputs                  repair       22        1.6     0.02        4.9     0.01
   pass-through inputs          hold        680       64.5     0.62       55.4     0.10
   pass-through inputs          repair        0        0.0     0.00        0.0     0.00
   macro pins                   hold        463       38.9     0.38       35.5     0.07
   macro pins                   repair       81        8.4     0.08       58.0     0.11
   functional paths             hold        166       15.4     0.15       12.2     0.02
   functional paths             repair     3261      250.4     2.43     1170.5     2.22
   scan_en and test_mode trees  hold          0        0.0     0.00        0.0     0.00
   scan_en and test_mode trees  repair      400       35.9     0.35        0.0     0.00

The block's own checks passed on the same routed block:

.. code-block:: text

   scan chains: PASS 7754 scan flops, each on one of 16 chains of 51 to 514 flops
   known outputs: PASS in_ready, out_valid, out_last, pt_out_valid, scan_out, apb_pready, apb_pslverr known after reset
   SLVT share: PASS 2.1% SLVT (limit 35%): 1156 of 55946 standard cells
   pass-through: PASS 257 of 257 bits cross exactly two scan flops of their own
   pins: PASS build/midge_pdec_final/final.def: 756 signal pins on their edges, 13 buses in bit order,
         die and 758 pins identical to build/midge_pdec/floorplan.def
   clock tree: PASS clk skew 23.2 ps (limit 50), insertion delay 264.9 to 288.1 ps;
               15 macro clock pins at 239.3 to 255.4 ps, skew 16.1 ps (limit 50)
