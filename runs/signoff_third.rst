Third whole sign-off run
========================

The third whole run was made from a clean checkout of commit "Fix the outline at RTL freeze: core 101.358 x
207.090 um, die 105.678 x 211.356 um", which adds to the second run's sources the repair of design rules on the
``scan_en`` and ``test_mode`` trees, the frozen outline and the sharper reorder and apb runs. ``make final views``
rebuilt the block from the sources, and ``signoff run signoff/midge_pdec.toml --record`` wrote ``runs/signoff.csv``.
The run took 34 minutes and ended in SIGNOFF PASS.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        14 of 14 items passed
   PASS  macros       15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS midge_pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block's own checks passed on the same routed block (``make CHECKED=final check-scan check-known-netlist check-slvt
check-passthru check-pins check-clock``):

.. code-block:: text

   scan chains: PASS 7418 scan flops, each on one of 16 chains of 49 to 492 flops, 16 of them ending in a gate on scan_en
   known outputs: PASS in_ready, out_valid, out_last, pt_out_valid, scan_out, apb_pready, apb_pslverr known in all 4000 core and 500 APB cycles after reset
   SLVT share: PASS 1.9% SLVT (limit 35%): 1031 of 54130 standard cells, 10701 LVT, 42398 RVT
   pass-through: PASS 257 of 257 bits cross exactly two scan flops of their own, with buffers and inverters alone
   pins: PASS build/midge_pdec/final.def: 756 signal pins on their edges, 13 buses in bit order
   clock tree: PASS clk skew 42.4 ps (limit 50) over 7373 flop clock pins, insertion delay 273.0 to 315.3 ps;
               15 macro clock pins at 241.9 to 291.5 ps, skew 49.6 ps (limit 50)

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - setup slack at SS / hold slack at SS / hold slack at FF
     - +65.5 / - / +11.3 ps
     - +65.4 / +33.5 / +11.1 ps
   * - pins over the slew limit at SS
     - 9
     - 0
   * - static IR drop, worst rail
     - 1.61%
     - 1.61%
   * - clock latency / skew of ``clk`` (sign-off's figures)
     - 272 / 38.4 ps
     - 271 / 39.0 ps
   * - placed cells / cell area / placed utilization
     - 54,126 / 7,938 um² / 48.0%
     - 54,130 / 7,938 um² / 48.0%
   * - power on the workload run
     - 57.9 mW
     - 57.9 mW, of which 49.9 mW in the macros
   * - coverage, lines / branches
     - 99.8% / 99.6%
     - 100% / 99.8%
   * - mutants caught, all / control
     - 26 of 30 / 15 of 20
     - 27 of 30 / 17 of 20
   * - router violations / DRC violations
     - 0 / 0
     - 0 / 0

The macros' timing and power views are typical only, so paths through them, the power and the IR drop are
estimates. The macro clock skew has 0.4 ps of margin against the block's own limit of 50 ps.
