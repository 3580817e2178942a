First routed block
==================

The first run of the back end (clock tree, routing, ECO and finish) on the placed block stopped in detailed routing,
and then left router markers at one macro. Two faults of the macro views and of their placement were found.

Detailed routing stopped with DRT-0073: 1,450 macro pins had no access point. The fakeregfile pins are M4 shapes at
0.108 + 0.096k um inside the macro, and the M4 tracks lie at 0.012 + 0.048k um from the die origin, so a macro's y must be
a multiple of 0.048 um. Snapping to rows (0.27 um) alone left the banks 0.006 um and the channel buffer 0.024 um off
the tracks. Macros are now placed on a 2.16 um grid (the least common multiple of the row height and the M4 pitch)
counted from the die origin.

With the pins on track, 343 markers remained, all but two at the channel buffer's pin edge: M4 spacing, M4/M5 shorts
and V5 spacing. The kit's fakeregfile_128x64 view draws its M4 supply bars from x = 0.048 um, 0.024 um from the pin
column, where the technology's spacing table wants 0.072 um beside a wide bar, so every third pin broke the rule once
a wire joined it. The 64x64 view starts its bars at 0.096 um and routed clean. The flow now writes a run-time copy of
the 128x64 view with the bars from 0.096 um (pins, size and obstructions unchanged), and the sign-off configuration
names that copy.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - with both fixes
   * - router markers
     - stopped (DRT-0073), then 343
     - 0
   * - antenna violations
     - not reached
     - 0
   * - global-route overflow
     - 0
     - 0
   * - setup WNS at SS (ps)
     - not reached
     - +53.3
   * - hold at SS / FF (ps)
     - not reached
     - +35.6 / +11.7
   * - cell area with macros (um²)
     - not reached
     - 10,070

The clock tree has 409 cells and 259 to 278 ps of insertion by the tree builder's count, 19.5 ps of skew among the
flops, with the macro clock pins driven one buffer stage early. About 3,800 hold buffers went in, most on the scan
inputs and on the pass-through inputs, whose minimum input delay is 0. Power and static IR drop were not judged in
this run.
