Spare cells in both revisions
=============================

Both levels were rebuilt with the new layout stage ``spares`` (implementation note, section Spare cells), which
places 35 clusters of 16 LVT cells, 560 cells in all, after the scan chains are stitched. The build folder held
release 1.1's build, so synthesis was not redone and the stages ran again from the floorplan, since the flow's
library script changed. ``make final-final final-views`` and ``make final views`` built the two levels on 8
threads, in about 4 minutes each. ``signoff run signoff/midge_pdec_final.toml -j 7 --record`` and then the same for
``signoff/midge_pdec.toml`` gave the figures below, one run at a time, and wrote the new rows of ``signoff.csv``.

First build
-----------

The first build of the final revision stopped in detailed placement, at the flow's check of the constraints, since
the spare flops' clock pins are held by a tie cell and reach no clock:

.. code-block:: text

   Warning: There are 105 unclocked register/latch pins. spare_r6c1_SDFHx1_0/CLK
   Error: detail_place.tcl, 11 the constraints leave 105 ports, pins or registers untimed

The check now passes over a clock pin that a tie cell drives, and the build ran to GDS. The own checks then found
the 70 spare ``SDFHx1`` on no scan chain (``final-check-floorplan``, ``scan_chains``), so the floorplan and scan
checks leave out the cells of the spare naming rule, whose scan pins the spare check holds tied. Each TIELOx1
drives 32 inputs, more than the repair would leave on one tie cell. The repair warns of the 35 of them at every
step and leaves them as they are, since they may not be touched.

A later tidying of the stage script (the tie cells joined the loop over the cluster's cells) was rebuilt at both
levels before the sign-off runs that count here, and gave the same ``place.def``, ``place.v``, ``final.def``,
``final.v`` and ``final.spef``, byte for byte.

Sign-off
--------

The first sign-off run of the final revision was stopped by the machine's out-of-memory killer 38 minutes in,
while other sign-off runs shared the machine, and was run again from the start. Both levels then gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS midge_pdec_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS midge_pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which writes the figures that later runs are compared
with. The ``frozen`` check of the final revision found its ports, pins, pin order and outline equal to the base's.

The block's own checks passed on both routed levels (``CHECKED=final``): scan chains with the shift simulation,
known outputs after reset, SLVT share, pass-through, pins, spare cells, clock tree, views, the models' correlation
and its failing case, and the floorplan check (netlist utilization 45.34% at the final revision, limit 48%).
Equivalence of the placed netlists with the RTL (``make equiv final-equiv``) passed with the spare flops in them,
and ``make check-scripts`` passed its 42 cases, the ten of the spare check among them.

.. code-block:: text

   spare cells: PASS 35 clusters, 560 spare cells, 0 used; core covered within 22.5 um
   scan chains: PASS 7754 scan flops, each on one of 16 chains of 51 to 514 flops, 16 of them ending in a gate on
   scan_en; 8 flops without scan, 105 spare flops off the chains; every chain shifted 97 or more bits out ...
   clock tree: PASS clk skew 28.7 ps (limit 50) over 7707 flop clock pins, insertion delay 276.4 to 305.1 ps ...

What the spares cost
--------------------

The clusters take 83.2 um² (560 cells), 1.0% of the cell area and 0.40% of the core. Against release 1.1
(run record "Release 1.1"), with the sign-off command's figures:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - base, release 1.1
     - base, spares
     - final, release 1.1
     - final, spares
   * - placed cells
     - 53,862
     - 54,588
     - 55,946
     - 56,316
   * - cell area
     - 7,899.9 um²
     - 8,011.8 um²
     - 8,281.4 um²
     - 8,308.7 um²
   * - placed utilization
     - 47.8%
     - 48.3%
     - 49.6%
     - 49.8%
   * - setup WNS at SS
     - +70.5 ps
     - +62.9 ps
     - +70.6 ps
     - +58.8 ps
   * - hold WNS at FF
     - +11.5 ps
     - +11.7 ps
     - +10.0 ps
     - +11.0 ps
   * - hold WNS at SS
     - +34.8 ps
     - +32.9 ps
     - +33.5 ps
     - +33.3 ps
   * - power on the workload run, TT
     - 57.98 mW
     - 58.02 mW
     - 58.43 mW
     - 58.26 mW
   * - wire length
     - 416,435 um
     - 417,524 um
     - 435,652 um
     - 435,334 um
   * - global-route usage, no overflow (``flow/congestion.tcl``)
     - 26.1%
     - 26.2%
     - 27.4%
     - 27.4%

The netlist utilization, which the floorplan check takes from the synthesized netlist, does not change (43.97% and
45.34%). At the base, placed cells and area rose by more than the spares' own 560 cells and 83.2 um² (726 cells and
112 um², 0.5 points of placed utilization), and at the final revision by less (370 cells and 27 um², 0.15 points),
because the repair steps added a few more buffers at the one and fewer at the other. Power moved by under 0.3%.

Setup fell by 7.6 ps at the base and 11.8 ps at the final revision, and hold at FF rose by 0.2 and 1.0 ps. The
worst paths are of the same kinds as release 1.1's and hold no spare. At the final revision the path runs from the
sorter's path metrics through the metric adders to the ``floor`` registers (``u_engine.u_sorter.metric[21]`` to
``floor[3]``, +58.8 ps), with 1.14 ns of logic and 39 ps of negative clock skew between the two leaf buffers. At the
base it is a leaf path of the LLR store (``g_stage[3].stage2_word[0]`` to ``leaf_g_word[14]``, +62.9 ps), with 38 ps
of negative skew between two clock-gated branches. The clusters move the cells around them in detailed placement,
and the tree built on that placement balanced the register groups differently: the flops' skew went from 23.2 to
28.7 ps at the final revision and from 32.3 to 28.8 ps at the base (``check-clock``). Both levels keep more than
55 ps, so nothing was changed for it.

Not run
-------

``make ci`` and ``make signoff`` were not run as wholes. Their parts that the spares touch were run one by one:
the layouts of both levels, equivalence, the spare, scan, floorplan, pin, SLVT and pass-through checks on the
placed and the routed levels, the case tests, the early sign-off of both placed levels (``make early final-early``,
5 checks passed at each), and both sign-off runs. The first early run of the final revision was stopped to free the
machine's memory for other runs, and passed when run again. The testbench targets of CI
(``bench``, ``final-bench``) and the model checks were not run again, since the spares change no RTL or testbench,
and the sign-off runs ran the benches. The release bars (``make release``) were not run.
