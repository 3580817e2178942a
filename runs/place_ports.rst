First placement: port paths
===========================

The first placement of the full RTL at ``LIST_SIZE`` = 6 (RTL of commit "Set LIST_SIZE to 6 from the first synthesis
counts", with the flow through detailed placement) was timed at SS with ideal clocks, 30 ps of uncertainty, 5%
derates and scan flops in. Only seven endpoints missed setup, all of them on port paths.

.. code-block:: text

   Startpoint: in_payload[1] (input port clocked by clk)   Endpoint: u_in_buf.reserved[2]   -67.0   slack (VIOLATED)
   Startpoint: out_ready (input port clocked by clk)       Endpoint: u_out.out_data[9]      -46.2   slack (VIOLATED)
   Startpoint: in_payload[1] (input port clocked by clk)   Endpoint: u_in_buf.ready         -38.1   slack (VIOLATED)

The inputs arrive 500 ps (``in_*``) and 625 ps (``out_ready``) after the clock. The input buffer formed K = A + 24
and the header checks from the raw port and fed them into the queue reservation and the registered ``in_ready`` in the
same cycle, about 19 levels of logic. ``out_ready`` went through four levels and then a fan-out of 32 to the output
register enables.

The input buffer now registers every beat field on arrival and checks it a cycle later, and works out the next
``in_ready`` three ways from registers so that ``in_valid`` and ``in_first`` only select. The result output builds each
word from registers, keeps a word made during a stall in a second register, and lets ``out_ready`` only enable the
output load. The same change freed a result queue entry only once its status word is taken, which the bench's
back-pressure and header-error runs had shown to be early.

.. list-table::
   :header-rows: 1

   * - figure at placement, SS
     - before
     - after
   * - worst ``in_*`` path (ps)
     - -67.0
     - +437.7
   * - worst ``out_ready`` path (ps)
     - -46.2
     - +88.2
   * - block setup WNS / TNS (ps)
     - -67.0 / -303
     - +66.4 / 0
   * - bench runs passing
     - 7 of 10
     - 10 of 10
   * - latency / interval (cycles)
     - 2,048 / 2,044
     - 2,048 / 2,043

The ``out_ready`` margin depends on placement buffering the enable net of about 34 loads, so it is watched after the
clock tree and routing. Hold was not judged here, before the clock tree.
