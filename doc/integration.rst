Midge-PDEC integration notes
============================

Midge-PDEC is delivered as a hardened block in two revisions with one outline and one pin placement: the base
revision, which is the fallback tapeout, and the final revision, which adds the early stop of DCI codewords. The
modem places two instances. This note gives what the chip's integration needs to place them, connect them and time
them. The ports and registers are specified in the interface document, and the figures below come from the whole
sign-off runs of the run records, whose table lists every run.

Views
-----

``make final views`` builds the base revision's views in ``build/midge_pdec/views``, and ``make final-final
final-views`` the final revision's in ``build/midge_pdec_final/views``. Nothing built is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file in the level's folder
     - contents
   * - ``final.gds``
     - the merged layout, with the cells' layouts and the macros' abstracts
   * - ``views/midge_pdec.lef``
     - the abstract: outline, every signal pin, the M9 supply straps as pins, obstructions
   * - ``views/midge_pdec_slow.lib``, ``views/midge_pdec_fast.lib``
     - timing models of ``func`` at SS and FF, each written in a session with one corner loaded, from an SDC
       without driving cells, with every port's arcs and the setup and hold at the port registers
   * - ``final.v``
     - the routed netlist with the scan chains
   * - ``final.spef``
     - the routed block's parasitics
   * - ``views/midge_pdec_func.sdc``, ``views/midge_pdec_shift.sdc``
     - the block's constraints in each mode

``make check-views`` and ``make final-check-views`` read the abstract, both models and the GDS back against the
routed layout. The abstract's 756 signal pins have the layers and shapes of the routed DEF, its outline is the die
and its supply pins are the M9 straps. Each model has a setup and a hold arc on every loaded input and a
clock-to-output arc on every output, against the right clock. ``rst_n`` and ``apb_presetn`` have setup arcs only,
``scan_en`` and ``test_mode`` have none, since the models are of ``func``, where both are held at 0, and the unread
bits of ``apb_pwdata`` have none. The GDS has one top cell, the die as its box, and a label on a pin shape for every
port. The written SDC files, the abstract's obstructions, the SPEF and the models' table values beyond a comparison
of SS with FF were not read back.

Both revisions have the same module name, ``midge_pdec``, and the same ports, pins, pin order and outline, so one
instance can be swapped for the other by swapping its views. Only the ``CTRL`` bit 1 and the early-stop status code
differ at the ports and registers.

Outline and pins
----------------

The die is 105.678 um wide (west to east) and 211.356 um tall (south to north), 22,335.7 um², with the origin at its
south-west corner. Every signal pin is a 0.024 um wide, 0.5 um long shape at the die edge, on M5 on the north and
south edges and on M4 on the west and east edges. Pins of a bus run by index, west to east on the north and south
edges and south to north on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - edge
     - centre of the group
     - ports, in this order
   * - north
     - 0.25 of the width
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_log2n``, ``in_payload``, ``in_rnti``, ``in_dci``,
       ``in_frozen``, ``in_llr``
   * - north
     - 0.5 of the width
     - ``clk``, ``rst_n``
   * - north
     - 0.75 of the width
     - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
   * - south
     - 0.25 of the width
     - ``scan_en``, ``test_mode``, ``scan_in``
   * - south
     - 0.5 of the width
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_data``
   * - south
     - 0.75 of the width
     - ``scan_out``
   * - west
     - the middle of the south band, the lowest 45 um of the core
     - ``pt_in_data``, ``pt_in_valid``
   * - east
     - the south band
     - ``pt_out_data``, ``pt_out_valid``

The pass-through pins of both edges lie at the same heights, so two instances abutted west to east, or a bus
routed straight across, line up bit for bit. Signals are routed on M1 to M7 inside the block, and M8 and M9 carry
its supply straps over the whole core, so a parent routes no signal over the block.

Supply
------

VDD and VSS are the block's vertical M9 straps, 1.6 um wide, each rail every 10.8 um with the other 3.2 um beside
it (9 straps of VDD and 10 of VSS), which the LEF gives as pins.
The parent connects its own grid to every strap. The block's static IR drop, with the straps as ideal sources, is
given in the table of figures: 1.61% on VDD. The requirements hold the whole drop to 2% per rail, and the drops of
the levels add, so the parent's grid down to the straps may take 0.39% of VDD.

Clocks and resets
-----------------

``clk`` is the core clock, 1.25 ns (800 MHz) in ``func`` and 10 ns in ``shift``, and ``apb_pclk`` the APB clock,
10 ns in both modes, asynchronous to ``clk``. The block's tree starts at the ``clk`` pin, and its insertion delay at
SS is given in the table of figures. The parent balances ``clk`` at the block's pin against its own registers with
that latency, and times the block flat with its netlist and SPEF (see Known limits).

``rst_n`` and ``apb_presetn`` are active low, asserted asynchronously and released through two flops of their own
domain inside the block, so the parent needs no synchronizer. Either may be asserted alone, and what each does is
given in the interface document, section Resets. The consumer of the results must share ``rst_n``, since a result
cut short by a core reset loses its remaining words. ``in_ready`` and ``out_valid`` fall as soon as ``rst_n`` falls.

Port budgets
------------

The block meets these budgets in ``func``: the input delay is the time from the parent's clock edge to the pin, and
the output delay the time that the parent needs after the pin. Minimum delays are 0. The margin is the worst slack
of the interface's paths inside the block at each corner, with the budget applied, the block's parasitics and 5% OCV.
The smallest is the final revision's hold of ``pt_in_data`` at FF, 9.9 ps.

.. list-table:: Worst slack in ps, inputs (port to register) / outputs (register to port)
   :header-rows: 1
   :widths: 12 11 11 16 16 17 17

   * - ports
     - input delay
     - output delay
     - setup at SS, base
     - setup at SS, final
     - hold at FF, base
     - hold at FF, final
   * - ``in_*``
     - 500 ps
     - 500 ps
     - 365.8 / 371.9
     - 345.6 / 338.6
     - 22.0 / 104.5
     - 16.6 / 99.4
   * - ``out_*``
     - 625 ps
     - 625 ps
     - 221.4 / 254.6
     - 211.3 / 294.3
     - 21.7 / 42.7
     - 23.7 / 34.9
   * - ``pt_*``
     - 650 ps
     - 650 ps
     - 330.0 / 341.4
     - 341.6 / 300.8
     - 19.6 / 47.3
     - 9.9 / 41.3
   * - ``apb_*``
     - 5 ns
     - 5 ns
     - 4,362.7 / 4,785.0
     - 4,518.4 / 4,777.9
     - 14.1 / 47.1
     - 12.3 / 44.5
   * - ``scan_in``
     - 625 ps
     -
     - 311.3
     - 333.7
     - 22.1
     - 14.0

The margins come from ``make reports`` on the routed blocks of both levels, with the flow's extraction, one corner a
session (port section of ``reports/final.port_setup.rpt`` and ``final.port_hold.rpt``). ``scan_out`` is 0 in ``func``
and is timed in ``shift`` only, with half the 10 ns period.

Each input is timed with a BUFx2 driving it and each output with a 5 fF load (10 fF on ``pt_out_*``). In ``shift``
every port has half the 10 ns period. The hold margins are those inside the block at a zero input delay. Flat
timing of a larger block was 4 to 6 ps worse in hold than the block alone, so a parent should count on the hold
margin less that much.

Scan
----

The block has full scan with 16 chains, stitched by placement: chain 0 in the ``apb_pclk`` domain with the APB
registers, chains 1 to 15 in the ``clk`` domain. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The scan flops
are SDFHx1, which has only an inverted output, so a chain inverts or not by the count of its flops. The chain report
``reports/scan_chains.rpt`` of each level gives each chain's length and ends, and ``make check-scan`` shifts a pattern
through every chain of the routed netlist.

In ``shift`` both ``scan_en`` and ``test_mode`` are 1. The clock gates are then transparent, and ``test_mode`` hands
both resets to their pins, so a test program holds ``rst_n`` and ``apb_presetn`` high while it shifts. In ``func``
both are 0, and ``scan_out`` is held at 0 by ``scan_en``. A capture cycle has ``scan_en`` at 0 and ``test_mode`` at
1. Both revisions have the same chains by port, but different lengths and orders, so each revision needs its own
patterns.

The final revision
------------------

The final revision has the same ports, pins and outline. At the registers, ``CTRL`` bit 1 is ``EARLY_STOP_EN``,
read and written, reset 0 (it reads 0 and ignores writes in the base). With it at 1, a DCI codeword whose list
loses every path at a CRC bit gives the status word alone with code 2, ``EARLY_STOP``, counted in
``CNT_EARLY_STOP`` at 0x018, where the base would give its payload words and code 1, ``CRC_FAIL``. A valid codeword
gives the base's result. With ``EARLY_STOP_EN`` at 0 the final revision behaves as the base, result for result. A
driver written for the final revision therefore runs on the base, where the bit reads 0 and no early stop comes.

To swap revisions, take the other level's GDS, LEF, Liberty, netlist and SPEF. Its pins are the same shapes at the
same places, so the parent's routing stays as it is, but its timing must be checked again with the other level's
Liberty.

Known limits
------------

* The macros have typical-only timing views. Paths through them are timed with a 10% derate at SS and FF, and their
  power and the IR drop rest on the assumed macro power of the requirements. These figures are estimates.
* The clock trunk has double spacing but the least width, since the kit lists no wider rule on M5 to M7 and the
  router drops a rule that it does not list.
* The static IR drop is the block's own, with its M9 straps as ideal sources.
* The timing models are more optimistic than the flat block: timed as a cell in a generated parent with ideal
  clocks and the block's SDC, their setup slack at SS was 34 to 74 ps better than the block's own on ``in_*``,
  ``out_*`` and ``pt_*`` with the derates kept (the base's model of release 1.0), and 57 to 75 ps better with them
  removed, and their hold slack at FF 1 to 38 ps better. In one expanded path the timer put -215 ps of clock
  network delay at the model's clock pin, about the model's smallest clock tree path at SS. The cause was not
  settled. Until it is, time the block flat at the chip level, with ``final.v`` and ``final.spef``, and use the
  models for planning only.

Figures
-------

.. list-table:: Whole sign-off runs: the base's fourth and the final revision's first, and ``check-clock``
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - base
     - final
   * - setup WNS at SS, ``func``
     - +70.5 ps
     - +70.6 ps
   * - hold WNS at SS and FF, ``func`` and ``shift``
     - +34.8 ps, +11.5 ps
     - +33.5 ps, +10.0 ps
   * - ``clk`` insertion delay at SS, largest (limit 350 ps)
     - 304.9 ps
     - 288.1 ps
   * - ``clk`` mean arrival at the port registers, SS, TT, FF
     - 270 ps, 201 ps, 162 ps
     - 259 ps, 194 ps, 157 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.61%, 1.43%
     - 1.61%, 1.43%
   * - power on the workload run, TT (estimate)
     - 57.98 mW
     - 58.43 mW
   * - placed cells, cell area
     - 53,862, 7,900 um²
     - 55,946, 8,281 um²

The hold WNS at FF is the margin inside the block. A parent that times the block flat should count on it less the 4
to 6 ps that flat timing took from a block's hold elsewhere, so about 5 ps in either revision. The block takes
1.61% of the 2% static drop allowed to each rail, measured with its M9 straps as ideal sources, which leaves the
parent's grid 0.39% of VDD (2.7 mV) down to the straps.
