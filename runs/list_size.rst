List size from the first synthesis
==================================

The first synthesis of the full RTL was run at each accepted list size, with the project's synthesis script at the
SS corner, registers kept and 4 threads. The counts are of the mapped netlist before scan insertion and layout, so
the clock tree, hold and repair buffers come on top (a few thousand cells).

.. list-table::
   :header-rows: 1

   * - ``LIST_SIZE``
     - cells (macros included)
     - registers
     - cell area with macros (um²)
     - SLVT cells
     - slack by the synthesis estimate (ps)
   * - 6
     - 46,507
     - 7,431
     - 8,701
     - 799
     - -100
   * - 7
     - 54,535
     - 8,349
     - 10,139
     - 1,304
     - -40
   * - 8
     - 66,549
     - 9,274
     - 12,045
     - 1,793
     - -122

The partial sums and their 8:1 copy take about 9.5 cells a bit, against the 7 of the plan's estimate, so the block is
larger than planned at every list size. The placed count at ``LIST_SIZE`` = 6 is expected at about 52,000 to 55,000
cells, the nearest of the three to the base revision's 48,000, so ``LIST_SIZE`` is 6. The bank count follows it (six
64x64 banks), and the test cases were generated again at 6.

The slack figures come from the synthesis tool's own estimate with ideal clocks and wires by fan-out, before any
repair; they decide nothing here. Timing is judged after placement.
