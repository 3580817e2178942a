Release 1.0
===========

Release 1.0 was built from a clean clone of commit 7f5a188, "Record the base's fourth and the final revision's first
whole sign-off runs", with ``build/`` a link to an empty folder. ``make signoff`` rebuilt both levels from the
sources to GDS and their views (the base, then the final revision with its floorplan taken from the base's
database and its ECO stage), ran the sign-off command on both levels side by side on 7 cores each, and ran the
block's own checks on both routed blocks. It took 53 minutes and exited 0. ``make release`` then ran the
sign-off command with the release bars on both levels.

``make signoff``
----------------

Base revision:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        14 of 14 items passed
   PASS  macros       15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS midge_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS midge_pdec_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The block's own checks, base first (the lines are cut):

.. code-block:: text

   scan chains: PASS 7418 scan flops, each on one of 16 chains of 49 to 492 flops, 16 of them ending in a gate on s ...
   known outputs: PASS in_ready, out_valid, out_last, pt_out_valid, scan_out, apb_pready, apb_pslverr known in all ...
   SLVT share: PASS 2.5% SLVT (limit 35%): 1349 of 53862 standard cells, 10914 LVT, 41599 RVT; 8 macros and 336694 ...
   pass-through: PASS 257 of 257 bits cross exactly two flops of their own, with buffers and inverters alone; 0 sta ...
   pass-through: PASS 257 of 257 bits cross exactly two scan flops of their own, with buffers and inverters alone; ...
   pins: PASS build/midge_pdec/final.def: 756 signal pins on their edges, 13 buses in bit order
   clock tree: PASS clk skew 32.3 ps (limit 50) over 7373 flop clock pins, insertion delay 272.6 to 304.9 ps; 15 ma ...
   VIEW CHECK PASSED
   scan chains: PASS 7754 scan flops, each on one of 16 chains of 51 to 514 flops, 16 of them ending in a gate on s ...
   known outputs: PASS in_ready, out_valid, out_last, pt_out_valid, scan_out, apb_pready, apb_pslverr known in all ...
   SLVT share: PASS 2.1% SLVT (limit 35%): 1156 of 55946 standard cells, 11297 LVT, 43493 RVT; 8 macros and 323133 ...
   pass-through: PASS 257 of 257 bits cross exactly two flops of their own, with buffers and inverters alone; 0 sta ...
   pass-through: PASS 257 of 257 bits cross exactly two scan flops of their own, with buffers and inverters alone; ...
   pins: PASS build/midge_pdec_final/final.def: 756 signal pins on their edges, 13 buses in bit order, die and 758 ...
   clock tree: PASS clk skew 23.2 ps (limit 50) over 7707 flop clock pins, insertion delay 264.9 to 288.1 ps; 15 ma ...
   VIEW CHECK PASSED

``make release``
----------------

``make release`` ran ``signoff run CONFIG --release`` on both levels side by side, on the layouts that ``make
signoff`` had built, in 38 minutes. Both passed every check with nothing open, and their figures equal those
above:

.. code-block:: text

   SIGNOFF PASS midge_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS midge_pdec_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Against the README
------------------

Every figure of the README's table was compared with this run. Setup and hold slack, latency and interval,
utilization, placed cells, SLVT share, IR drop, clock skew and insertion delay, DRC, LVS, coverage and power are
the same as in the base's fourth and the final revision's first whole runs, since both levels rebuilt to the same
layouts. The mutant draws differ, since the resets run gained its test-mode step after those runs: 28 of 30 and 17
of 20 in the base, 28 of 30 (one more set aside) and 18 of 20 in the final revision. The README now gives these.
