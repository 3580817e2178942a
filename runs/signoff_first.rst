First whole sign-off run
========================

The first run of ``signoff run signoff/midge_pdec.toml`` on a routed base revision (RTL of commit "Select the chosen
slot's payload without reading past the list", flow of commit "Add the back end of the layout flow") took 32 minutes
and ended in SIGNOFF FAIL with 24 checks passed and five failed. Lines from its report:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[10], ...
   FAIL  crossings    5 of 6 items passed
           fail reset/rst_n: rst_n to u_apb.u_core_side.config_ack: stage 1 of 2 (u_apb.u_core_side.config_ack) must feed
           one flip-flop of its own clock and nothing else, ...
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 11 pins over; worst rebuffer1050/A 0.3545 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.1427 % (at most 2), 15 mV at u_engine.u_llr_store.g_bank[5].u_llr_bank.u_macro (99.544, 76.56)
           fail drop/VSS: 2.4421 % (at most 2), 17.1 mV at u_engine.u_llr_store.g_bank[4].u_llr_bank.u_macro (99.544, 104.64)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for midge_pdec: run once with --record, and commit it

Every other check passed: bench, coverage (100% of lines, 99.6% of branches), mutants (28 of 30, 17 of 20 in control),
gate-level simulation, equivalence, the RTL comparison, placement, routing, macros, grid, power, DRC, LVS, corners,
parasitics, slack in both modes at SS, TT and FF, clocks, sdc, constrained and exceptions.

Causes and fixes:

* ``structure``: CTRL has two bits, and the base revision ignores ``EARLY_STOP_EN``, so ``apb_pwdata[31:1]`` is unread
  by specification. The bits are listed with that reason.
* ``crossings``: synthesis folded the reset synchronizers' test-mode bypass into the next-state logic of the 556
  registers that the synchronized core reset clears, so the raw ``rst_n`` reached their inputs through gates in which
  holding ``test_mode`` at 0 no longer visibly cut it. The bypass is now an inverter and an AO22 cell of its own.
* ``electrical``: repair buffers with long output nets read 354 ps of slew against 320 ps in sign-off's extraction and
  less in the flow's. Design rules are now repaired with a 20% margin on global routes and in the ECO.
* ``ir``: with M8 and M9 straps at a 21.6 um pitch the east bank column had no M9 strap of either rail above it. The
  pitch is now 10.8 um.
* ``record``: the next whole run is made with ``--record``, and its figures are committed in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - setup slack at SS / hold slack (worst, FF)
     - +41.2 ps / +10.3 ps
   * - clock latency / skew of ``clk`` at SS
     - 261 ps / 24.7 ps
   * - placed cells / cell area
     - 54,432 / 7,939 um²
   * - die / core
     - 105.894 x 211.788 um / 101.574 x 207.36 um
   * - placed utilization
     - 47.8%
   * - power on the workload run (macros by their views and the specified figures)
     - 57.9 mW, of which 49.9 mW in the macros
   * - static IR drop, VDD / VSS
     - 2.14% / 2.44%
   * - router violations / DRC violations
     - 0 / 0

The macros' timing and power views are typical only, so their paths, the power and the IR drop are estimates.
