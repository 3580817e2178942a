Release 1.1
===========

Release 1.1 adds the check of the timing models against the routed netlist, the shift models, and the integration
notes' convention for timing the models in a parent. It changes nothing in the RTL, the layout, the sign-off
constraints or the limits.

It was built from a clean clone of commit e69a9b7, "Compare two GDS files but for their dates", with ``build/`` a
link to an empty folder. ``make signoff`` rebuilt both levels from the sources to GDS and their views, ran the
sign-off command on both levels side by side on 7 cores each, and ran the block's own checks on both routed blocks,
the model correlation and its failing case among them. It took 49.5 minutes and exited 0. ``make release`` then ran
the sign-off command with the release bars on both levels.

``make signoff``
----------------

Base revision:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        14 of 14 items passed
   PASS  crossings    6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS midge_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision: the same checks passed as in release 1.0, 30 of them, ``frozen`` included.

.. code-block:: text

   SIGNOFF PASS midge_pdec_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures in the sign-off reports equal release 1.0's: setup +70.5 / +70.6 ps at SS, hold +11.5 / +10.0 ps at FF
and +34.8 / +33.5 ps at SS, utilization 47.8 / 49.6%, IR drop 1.61% on VDD in both, power 57.98 / 58.43 mW, 0 DRC
violations, mutants 28 of 30 in both and 17 / 18 of 20 control mutants (base / final). The ``record`` check, which
compares each level with its rows in ``signoff.csv``, passed at both.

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
   MODEL CORRELATION PASS (20 groups, at most 5 ps optimistic and 25 ps pessimistic)
   MODEL CORRELATION FAIL (2 failures, at most 5 ps optimistic and 25 ps pessimistic)
   the check fails on the cut model, on pt_in alone, as it must
   scan chains: PASS 7754 scan flops, each on one of 16 chains of 51 to 514 flops, 16 of them ending in a gate on s ...
   known outputs: PASS in_ready, out_valid, out_last, pt_out_valid, scan_out, apb_pready, apb_pslverr known in all ...
   SLVT share: PASS 2.1% SLVT (limit 35%): 1156 of 55946 standard cells, 11297 LVT, 43493 RVT; 8 macros and 323133 ...
   pass-through: PASS 257 of 257 bits cross exactly two flops of their own, with buffers and inverters alone; 0 sta ...
   pass-through: PASS 257 of 257 bits cross exactly two scan flops of their own, with buffers and inverters alone; ...
   pins: PASS build/midge_pdec_final/final.def: 756 signal pins on their edges, 13 buses in bit order, die and 758 ...
   clock tree: PASS clk skew 23.2 ps (limit 50) over 7707 flop clock pins, insertion delay 264.9 to 288.1 ps; 15 ma ...
   VIEW CHECK PASSED
   MODEL CORRELATION PASS (20 groups, at most 5 ps optimistic and 25 ps pessimistic)
   MODEL CORRELATION FAIL (2 failures, at most 5 ps optimistic and 25 ps pessimistic)
   the check fails on the cut model, on pt_in alone, as it must

The model correlation's tables, the clock arrivals at the reference registers and what the models leave to the
parent came out line for line as in the run record Timing models against the routed block, section The check, and
as the integration notes give them.

The same layouts as release 1.0
-------------------------------

The build of release 1.0 was kept. Against it:

* ``final.v`` and ``final.spef`` of both levels have the same SHA-256 sums (base ab5d3d78... and d53fd9d9...,
  final revision 5f30a064... and 9a122898...).
* ``final.gds`` of both levels differs only in the dates that the writer puts in the library and structure headers:
  ``python3 scripts/same_gds.py NEW OLD`` gave ``GDS COMPARE PASS (11043363 records the same, the dates of 223 left
  out)`` for the base and ``(11276820 records the same, the dates of 241 left out)`` for the final revision.
* The func models, the abstract LEF and the written SDC files of both levels are byte-identical. The shift models
  are new.

``make release``
----------------

``make release`` ran ``signoff run CONFIG --release`` on both levels side by side, on the layouts that ``make
signoff`` had built, in 38 minutes, and exited 0. Both passed every check with nothing open, with the figures above:

.. code-block:: text

   SIGNOFF PASS midge_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS midge_pdec_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

``make ci`` on commit e69a9b7, from a clean clone with an empty HOME: 23 passed, 0 failed, in 8 minutes. It has no
routed level, so it runs the model comparison only on its written cases, in ``check-scripts``.
