Macro clock skew
================

The third whole sign-off run left the macro clock pins of ``clk`` 49.6 ps apart at SS, against the specification's
own limit of 50 ps (``make check-clock CHECKED=final``). Each macro's buffer tapped the net of the nearest register
leaf, one stage ahead of the flops. The block has 15 macro clock pins on 8 macros: each register file and the
channel buffer have ``rclk`` and ``wclk``, the traceback memory has ``clk``.

The paths to the pins showed three sources of spread.

* The tapped nets were a mix of leaf nets and third-level nets of the tree builder, whose drivers switch 191 to
  210 ps after the clock edge.
* The tapped nets were 22 to 130 um long and carried flops and other tree cells. The macro buffers sat 9 to 68 um
  from the net's driver, so the tap to the buffer's output took 47 to 73 ps.
* One BUFx12 drove both 25 fF pins of a register file but a single pin on the traceback memory, which made the
  traceback memory's last stage about 12 ps faster.

The ends were bank 0, on a 130 um leaf net 68 um from its driver, at 291.5 ps, and the traceback memory, 9 um from
its driver, at 241.9 ps.

The macros now hang on a branch of their own from the output of the clock root (``flow/clock.tcl``): a branch
buffer at the core centre, one buffer for each column of abutting macros at one distance from it (48.3 um), and one
buffer beside each clock pin, so that every last stage drives one pin. Every position comes from a query of the
macros' pins, so the branch follows the floorplan and not the placement of the registers, and the final revision's
new placement leaves it as it is. The 14 register file pins arrive within 4 ps of each other. The traceback memory
stays 16 ps early, since its column is short and has one load.

.. list-table:: Base revision at SS, ``make check-clock CHECKED=final`` and the sign-off command's timing groups
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (third sign-off run)
     - after
   * - skew among macro clock pins (limit 50 ps)
     - 49.6 ps (241.9 to 291.5)
     - 16.2 ps (240.5 to 256.6)
   * - skew among flop clock pins (limit 50 ps)
     - 42.4 ps
     - 32.3 ps
   * - largest insertion delay (limit 350 ps)
     - 315.3 ps
     - 304.9 ps
   * - setup at SS
     - +65.4 ps
     - +70.5 ps
   * - hold at FF and SS
     - +11.1 ps, +33.5 ps
     - +11.5 ps, +34.8 ps

The after column is the rebuilt base with the new branch, judged with ``signoff run --only slack,clocks,electrical``
(all passed); the whole sign-off runs of both levels in ``runs/index.rst`` repeat it. The macros are now clocked one
stage before most registers. With the flow's extraction the hold at their inputs at FF went from +15.5 to +18.0 ps,
the setup into them at SS from +336 to +361 ps, and the setup of their read paths from +73 to +108 ps.
