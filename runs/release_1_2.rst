Release 1.2
===========

Release 1.2 adds spare cells to both revisions and a third level, the ECO revision ``midge_pdec_final_eco1``: the
final revision after its first metal-only ECO, which adds ``STATUS`` bit 2 (``BUSY``) and the ID 0x5044_4302 with
15 spare cells and new wiring alone (run records "Spare cells in both revisions" and "First metal-only ECO of the
final revision"). The constraints and the RTL of the base and final revisions are unchanged.

The release commit is a105e74, "Run the three sign-off runs two at a time on 6 cores each". It was built from a
clean clone with ``build/`` a link to an empty folder, on a machine of 15 cores and 47 GB, with the sign-off command
1.6d. Later commits change documents and run records only.

Memory
------

Two earlier attempts ran the three sign-off runs of ``make signoff`` side by side on 5 cores each, as the Makefile
then did. On another machine, from commit 777ee8f, the kernel stopped the ECO revision's run for memory; on this
one, from commit 1b57df3, it stopped the base's run 7 minutes in, with 46.5 GB of the 47 in use (the sign-off
command's own process held 7.4 GB, and each of its 15 tools 1.5 to 2.3 GB). The runs that were not stopped passed
every check that they reached, and the first attempt's finished runs gave the figures below. Two runs on 5 cores
each had used 35 GB at most, so ``make signoff`` and ``make release`` now start the levels in order, two at a time
on 6 cores each (``SIGNOFF_PARALLEL`` and ``SIGNOFF_CORES``). The release run below is one exit code of each make
command, with nothing started again by hand.

``make signoff``
----------------

``make -j 2 signoff`` built the three levels from the sources to GDS and their views in 7 minutes (11:43 to 11:50),
ran the sign-off command on the base and final revisions side by side and then on the ECO revision, and then the
block's own checks of the three routed levels. It exited 0 after 117 minutes (11:43 to 13:40): 7 for the layouts, 48 for
the base and final revisions side by side, 41 for the ECO revision, and 21 for the own checks. The memory in use,
read every 30 seconds, was 35.7 GB at most. The runs had no ``--record``, so the ``record`` check compared the
figures of each level with its rows in ``signoff.csv`` and passed.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - level
     - minutes
     - verdict
   * - base
     - 48
     - ``SIGNOFF PASS midge_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - final
     - 48
     - ``SIGNOFF PASS midge_pdec_final: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - ECO
     - 41
     - ``SIGNOFF PASS midge_pdec_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``

The ECO revision's checks, as in the final revision's run, with ``frozen`` keeping the base layers and ``equiv``
against the resynthesized ECO RTL (the lines are cut; the other 15 passed checks are the final revision's:
placement, grid, electrical, parasitics, corners, routing, macros, exceptions, constrained, clocks, sdc, power, ir,
goals and record):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed

.. list-table:: Figures of the sign-off runs
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base
     - final
     - ECO
   * - setup WNS at SS
     - +62.9 ps
     - +58.8 ps
     - +58.8 ps
   * - hold WNS at SS and FF
     - +32.9 ps, +11.7 ps
     - +33.3 ps, +11.0 ps
     - +33.3 ps, +9.7 ps
   * - placed cells, placed utilization
     - 54,588, 48.3%
     - 56,316, 49.8%
     - 56,316, 49.8%
   * - cell area, wire length
     - 8,011.8 um², 417,524 um
     - 8,308.7 um², 435,334 um
     - 8,308.7 um², 435,760 um
   * - power on the workload run, TT (estimate)
     - 58.02 mW
     - 58.26 mW
     - 58.27 mW
   * - static IR drop (estimate)
     - 1.61%
     - 1.61%
     - 1.61%
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
     - 100%, 99.8%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - latency and interval, N = 512, K = 164
     - 2,048, 2,043 cycles
     - 2,048, 2,043 cycles
     - 2,048, 2,043 cycles

The ECO cost 1.3 ps of hold at FF against the final revision. The ECO revision's worst hold path in ``func`` at FF
runs from ``apb_pwdata[1]`` to ``u_apb.early_stop``, a path of the final revision (+11.3 ps there, +9.7 ps here;
the final revision's worst is ``pt_in_data[135]`` into the pass-through stage at +11.0 ps), whose clock leaf gained
the two synchronizer flops and was routed again. Setup did not move, since the worst paths lie far from the new
logic.

The block's own checks (the lines are cut):

.. code-block:: text

   scan chains: PASS 7418 scan flops, each on one of 16 chains of 49 to 492 flops ...            (base)
   scan chains: PASS 7754 scan flops, each on one of 16 chains of 51 to 514 flops ...            (final)
   scan chains: PASS 7757 scan flops, each on one of 16 chains of 53 to 514 flops ...            (ECO)
   known outputs: PASS in_ready, out_valid, out_last, pt_out_valid, scan_out, apb_pready, apb_pslverr known ...
   SLVT share: PASS 1.6% / 2.7% / 2.7% SLVT (limit 35%)
   pass-through: PASS 257 of 257 bits cross exactly two flops of their own ...
   pins: PASS ... die and 758 pins identical to build/midge_pdec/floorplan.def                  (final, ECO)
   spare cells: PASS 35 clusters, 560 spare cells, 0 / 0 / 15 used; core covered within 22.5 um
   clock tree: PASS clk skew 28.8 / 28.7 / 28.8 ps (limit 50), insertion delay up to 295.5 / 305.1 / 306.1 ps
   VIEW CHECK PASSED (three times)
   MODEL CORRELATION PASS (20 groups, at most 5 ps optimistic and 25 ps pessimistic), at each level
   MODEL CORRELATION FAIL (2 failures ...), the cut model at each level, as it must
   net match: PASS 9 of 9 identities hold
   gds layers: PASS 13 of 44 layers changed (M1 to M7, V1 to V6); 16 fixed layers unchanged
   11 of 11 mutations caught
   the no-op mutation survives, as it must

The models' worst port groups, against the routed netlist in a parent: base 1.65 ps pessimistic and 3.51 ps
optimistic, final 2.15 and 0.63 ps, ECO 2.16 and 0.62 ps.

``make release``
----------------

``make release`` then ran the sign-off command with the release bars on the three built levels, the base and final
revisions side by side and then the ECO revision, each into its own folder under ``build/release/``. It exited
0 after 85 minutes (13:52 to 15:17), and nothing was open at any level. The memory in use was
37.1 GB at most.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - level
     - minutes
     - verdict with the release bars
   * - base
     - 47
     - ``SIGNOFF PASS midge_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - final
     - 51
     - ``SIGNOFF PASS midge_pdec_final: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - ECO
     - 37
     - ``SIGNOFF PASS midge_pdec_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``

Every figure of the release runs equals the sign-off runs' above, and the ``record`` check passed at each level.

``make ci``
-----------

``.ci/run`` in a clean clone of commit a105e74, with HOME empty, installed its packages and ran ``make ci``: 27
targets passed and none failed, in 17 minutes from start to end (12:49 to 13:06; ``make ci`` counted 16). The ECO
revision's sign-off run went on beside it on 6 of the 15 cores, so CI alone would take no longer.
