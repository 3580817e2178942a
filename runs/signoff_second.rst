Second whole sign-off run
=========================

The second whole run (RTL of commit "Keep the reset synchronizers' test-mode bypass as its own cells", grid and repair
margin of commit "Halve the M8 and M9 strap pitch and repair design rules with a 20% margin") was rebuilt from a
clean checkout and ended in SIGNOFF FAIL with 27 checks passed and one failed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst rebuffer964/A 0.3679 ns (at most 0.32), rebuffer960/A 0.3677 ns (at most 0.32)
           fail slew/shift/SS: 9 pins over; worst rebuffer964/A 0.3679 ns (at most 0.32), rebuffer960/A 0.3677 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9

The bypass cells cleared the crossing check, the unread write-data bits are listed, and the halved M8 and M9 pitch
took the static drop from 2.44% to 1.61%. The 20% repair margin did not clear the slew misses. All nine pins lie on
one net, an INVx1 that drives eight INVx4 of the ``scan_en`` tree. Case analysis holds ``scan_en`` in both modes, so
the flow's timer computed no slew on that tree, and neither the route stage's repair nor the ECO's check saw the
net. With the case analysis released, the flow reads 378 ps there:

.. code-block:: text

   rebuffer964/A                         320.00  381.62  -61.62 (VIOLATED)
   rebuffer956/Y                         320.00  378.45  -58.45 (VIOLATED)

The route stage and the ECO now judge and repair design rules with ``scan_en`` and ``test_mode`` released.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack at SS / worst hold slack
     - +41.2 / +10.3 ps
     - +65.5 / +11.3 ps
   * - static IR drop, worst rail
     - 2.44%
     - 1.61%
   * - pins over the slew limit at SS
     - 11
     - 9
   * - placed cells / placed utilization
     - 54,432 / 47.8%
     - 54,126 / 48.0%
   * - mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 26 of 30 / 15 of 20

The mutant figures differ because the RTL changed, which redraws some mutants, and because this run's testbench did
not yet have the sharper reorder and apb runs.
