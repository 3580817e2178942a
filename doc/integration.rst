Midge-PDEC integration notes
============================

Midge-PDEC is delivered as a hardened block in three levels at list size 6 with one outline and one pin placement:
the base revision, which is the fallback tapeout, the final revision, which adds the early stop of DCI codewords, and
the ECO revision, which is the final revision after its first metal-only ECO. A fourth level, the derivative at list
size 8 (``midge_pdec_l8``), has the ECO revision's function with a list of eight paths, in a larger outline of its
own with the same pins on the same edges (section The derivative at list size 8). The modem places two instances.
This note gives what the chip's integration needs to place them, connect them and time them. The ports and
registers are specified in the interface document, and each figure below names the run that gave it.

Views
-----

``make final views`` builds the base revision's views in ``build/midge_pdec/views``, ``make final-final
final-views`` the final revision's in ``build/midge_pdec_final/views``, and ``make eco1 eco1-views`` the ECO
revision's in ``build/midge_pdec_final_eco1/views``. Nothing built is committed.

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
   * - ``views/midge_pdec_shift_slow.lib``, ``views/midge_pdec_shift_fast.lib``
     - the same of ``shift``, for the scan ports
   * - ``final.v``
     - the routed netlist with the scan chains
   * - ``final.spef``
     - the routed block's parasitics
   * - ``views/midge_pdec_func.sdc``, ``views/midge_pdec_shift.sdc``
     - the block's constraints in each mode

``make check-views``, ``make final-check-views`` and ``make eco1-check-views`` read the abstract, both models and the
GDS back against the routed layout. The abstract's 756 signal pins have the layers and shapes of the routed DEF, its
outline is the die and its supply pins are the M9 straps. Each model has a setup and a hold arc on every loaded input
and a clock-to-output arc on every output, against the right clock. ``rst_n`` and ``apb_presetn`` have setup arcs
only, ``scan_en`` and ``test_mode`` have none, since the models are of ``func``, where both are held at 0, and the
unread bits of ``apb_pwdata`` have none. The GDS has one top cell, the die as its box, and a label on a pin shape for
every port. The written SDC files, the abstract's obstructions and the SPEF were not read back, and the shift models
are not read by this check.

``make check-models``, ``make final-check-models`` and ``make eco1-check-models`` time every model against the routed
netlist and its SPEF in a generated parent, and so check the models' table values where the ports' worst paths use
them (section Timing models).

``make l8-final l8-views`` builds the derivative's views in ``build/midge_pdec_l8/views`` under the block's name, and
copies them with its GDS, netlist and SPEF into ``build/midge_pdec_l8/handoff`` with the cell, the module and the
libraries renamed ``midge_pdec_l8`` (``scripts/rename_cell.py``), so that one library can hold both list sizes.
The hand-off copies are the ones to deliver. ``make l8-check-views`` and ``make l8-check-models`` read the views
under the block's name, and ``make l8-check-handoff`` reads the hand-off copies under the name ``midge_pdec_l8``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file in ``build/midge_pdec_l8/handoff``
     - contents
   * - ``midge_pdec_l8.gds``
     - the merged layout, its top cell renamed
   * - ``midge_pdec_l8.lef``
     - the abstract, as macro ``midge_pdec_l8``
   * - ``midge_pdec_l8_slow.lib``, ``midge_pdec_l8_fast.lib``, ``midge_pdec_l8_shift_slow.lib``,
       ``midge_pdec_l8_shift_fast.lib``
     - the timing models, with the library and cell renamed
   * - ``midge_pdec_l8.v``
     - the routed netlist, as module ``midge_pdec_l8``
   * - ``midge_pdec_l8.spef``
     - the parasitics, with the design renamed
   * - ``midge_pdec_l8_func.sdc``, ``midge_pdec_l8_shift.sdc``
     - the constraints, with the current design renamed

``make l8-check-handoff`` reads the hand-off copies back as a parent would, under the cell name. It runs the views
check above (``flow/read_views.tcl``) on links that give the copies a level's file names, with ``midge_pdec_l8`` as
the top: the abstract's outline, signal pins and M9 supply pins against the derivative's routed DEF, the arcs of the
``func`` models at SS and FF, and the GDS's one top cell, its box and its pin labels. ``flow/read_handoff.tcl`` then
reads the rest in the timer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - passes when
   * - ``names``
     - the LEF's ``MACRO``, ``FOREIGN`` and ``END``, the SPEF's ``*DESIGN`` and the ``current_design`` of both SDC
       files name ``midge_pdec_l8``
   * - ``netlist``
     - module ``midge_pdec_l8`` links with the Liberty of the cells and macros at SS, and every cell that it
       instantiates is in one of those libraries
   * - ``sdc_func``, ``sdc_shift``
     - the SDC file reads onto a fresh link of the netlist with every object matched, no warning and the clocks
       ``clk`` and ``apb_pclk``
   * - ``spef``
     - the SPEF reads onto the netlist with no warning, no driver is annotated in part, and every driver without
       parasitics drives no pin or port
   * - ``liberty_slow``, ``liberty_fast``, ``liberty_shift_slow``, ``liberty_shift_fast``
     - the model loads as library ``midge_pdec_l8_slow`` and so on, which holds the one cell ``midge_pdec_l8``
       with the netlist's ports and their directions

A missing or empty file, or one that a tool cannot parse, stops the check with an error, and a wrong name or a
mismatch fails its item, so the check passes only with ``VIEW CHECK PASSED`` and ``HANDOFF CHECK PASSED``. Since it
compares the abstract with the routed DEF of ``build/midge_pdec_l8``, a hand-off left from an earlier layout fails
wherever the pins or straps have moved, and ``make l8-views`` must follow every new layout. ``make
l8-check-handoff-fails`` runs the check on a copy in ``build/checks/l8/handoff_bad`` whose shift model at FF keeps
the cell name ``midge_pdec``, and passes only when the check fails on that model and on nothing else.

On the hand-off of the layout of the derivative's second sign-off run (commit de4c3cf), the check passed all 19
items in 17 s. The netlist linked with 83,583 cells of 226 library cells and its 756 ports. The 686 drivers without
parasitics are open outputs: the outputs of the 644 spare cells, 34 unused outputs of full adders and 8 unused read
bits of the channel buffer. On the bad copy it failed ``liberty_shift_fast`` alone ("cells midge_pdec, not
midge_pdec_l8 alone"), as it must.

``make l8-eco1 l8-eco1-views`` builds the views of the derivative after its functional ECO in the same way, with
the hand-off copies in ``build/midge_pdec_l8_eco1/handoff`` under the name ``midge_pdec_l8_eco1``, and ``make
l8-eco1-check-handoff`` reads them back under that name against that level's routed DEF.

The three levels at list size 6 have the same module name, ``midge_pdec``, and the same ports, pins, pin order and
outline, so an instance of one can be swapped for another by swapping its views. The derivative has the same ports and
pin order, but a larger outline and its own name, so it takes a place of its own in the parent's floorplan. At the
ports and registers the final revision differs from the base in ``CTRL`` bit 1 and the early-stop status code, and the
ECO revision from the final revision in ``ID`` and ``STATUS`` bit 2 (section The ECO revision).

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

The derivative's outline is also twice as tall as wide, and is sized at 44% netlist utilization of its own netlist at
its RTL freeze, with at most 48% after any later change. It was fixed at that freeze from the floorplan stage's
report, at 43.96%, to a die of 125.334 x 250.668 um, 31,417.2 um², and a core of 121.014 x 246.510 um, 29,831.2 um²
(run record "Derivative at list size 8, first pass", section RTL freeze). Its pins have the same shapes and layers, on
the same edges in the same order, and each group is centred on the same share of its edge as in the table above, so
the north and south groups move with the wider edges. The pass-through pins stay in the south band, the lowest 45 um
of the core. The sign-off command's ``frozen`` check keeps the derivative's ports and pin order equal to the base
revision's routed layout.

Supply
------

VDD and VSS are the block's vertical M9 straps, 1.6 um wide, each rail every 10.8 um with the other 3.2 um beside
it (9 straps of VDD and 10 of VSS in the levels at list size 6), which the LEF gives as pins. The derivative's
13 pairs stand 9.361 um apart in the west half and 9.423 um apart in the east half, with a pair centred over each
bank column and over the channel buffer and traceback memory (VSS at x = 4.74 um to VDD at x = 120.584 um, centre
lines), and its LEF gives them.
The parent connects its own grid to every strap. The block's static IR drop, with the straps as ideal sources, is
given in the table of figures. The requirements hold the whole drop to 2% per rail, and the drops of the levels
add, so the parent's grid down to the straps may take what the block leaves of the 2%.

Clocks and resets
-----------------

``clk`` is the core clock, 1.25 ns (800 MHz) in ``func`` and 10 ns in ``shift``, and ``apb_pclk`` the APB clock,
10 ns in both modes, asynchronous to ``clk``. The block's tree starts at the ``clk`` pin, and its insertion delay at
SS is given in the table of figures. The parent balances ``clk`` at the block's pin against its own registers with
that latency, and times the block with its models and propagated clocks (section Timing models), or flat with its
netlist and SPEF.

``rst_n`` and ``apb_presetn`` are active low, asserted asynchronously and released through two flops of their own
domain inside the block, so the parent needs no synchronizer. Either may be asserted alone, and what each does is
given in the interface document, section Resets. The consumer of the results must share ``rst_n``, since a result
cut short by a core reset loses its remaining words. ``in_ready`` and ``out_valid`` fall as soon as ``rst_n`` falls,
and ``apb_pready`` as soon as ``apb_presetn`` falls.

In ``func`` the ``clk`` period must be at most four fifths of the ``apb_pclk`` period (8 ns against 10 ns) whenever a
reset is released, power-up included. A ``clk`` still running from a slow reference when the block leaves reset can
deadlock the configuration handshake, with ``STATUS`` reading 0x2 and ``in_ready`` low for good (specification,
section Clocks, resets and modes).

Port budgets
------------

The block meets these budgets in ``func``: the input delay is the time from the parent's clock edge to the pin, and
the output delay the time that the parent needs after the pin. Minimum delays are 0. The margin is the worst slack
of the interface's paths inside the block at each corner, with the budget applied, the block's parasitics and 5% OCV.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 20 20 20

   * - ports
     - input delay
     - output delay
   * - ``in_*``
     - 500 ps
     - 500 ps
   * - ``out_*``
     - 625 ps
     - 625 ps
   * - ``pt_*``
     - 650 ps
     - 650 ps
   * - ``apb_*``
     - 5 ns
     - 5 ns
   * - ``scan_in``
     - 625 ps
     -

.. list-table:: Worst setup slack at SS in ps, inputs (port to register) / outputs (register to port)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ports
     - base
     - final
     - ECO
     - derivative
   * - ``in_*``
     - 318.9 / 331.5
     - 251.6 / 459.2
     - 251.7 / 459.2
     - 266.2 / 417.9
   * - ``out_*``
     - 260.5 / 281.1
     - 239.4 / 254.0
     - 239.4 / 253.9
     - 129.3 / 350.9
   * - ``pt_*``
     - 338.0 / 325.2
     - 328.6 / 378.0
     - 328.6 / 378.0
     - 318.5 / 385.1
   * - ``apb_*``
     - 4,494.1 / 4,686.5
     - 4,513.2 / 4,709.3
     - 4,419.7 / 4,689.2
     - 4,534.8 / 4,615.9
   * - ``scan_in``
     - 329.2
     - 254.6
     - 254.4
     - 277.0

.. list-table:: Worst hold slack at FF in ps, inputs (port to register) / outputs (register to port)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ports
     - base
     - final
     - ECO
     - derivative
   * - ``in_*``
     - 11.1 / 108.9
     - 19.9 / 73.4
     - 19.9 / 73.4
     - 25.7 / 84.2
   * - ``out_*``
     - 31.0 / 38.9
     - 28.0 / 26.1
     - 28.0 / 26.2
     - 39.0 / 31.9
   * - ``pt_*``
     - 11.4 / 53.0
     - 18.7 / 44.5
     - 18.7 / 44.5
     - 24.5 / 30.8
   * - ``apb_*``
     - 12.6 / 46.6
     - 13.7 / 44.8
     - 13.6 / 43.8
     - 14.0 / 44.9
   * - ``scan_in``
     - 17.2
     - 21.8
     - 21.8
     - 25.5

The output of ``in_*`` is ``in_ready`` and the input of ``out_*`` is ``out_ready``. The margins come from the setup
and hold sessions of ``make reports`` on the release 1.6 layouts of the four levels, with the flow's extraction, one
corner a session (port section of ``reports/final.port_setup.rpt`` and ``final.port_hold.rpt``). ``scan_out`` is 0
in ``func`` and is timed in ``shift`` only, with half the 10 ns period. A new layout of a level changes its margins,
and the reports must then be made again.

The smallest margin is the base's hold of ``in_llr`` at FF, 11.1 ps, into the input buffer's register, with its
hold of ``pt_in_data`` next at 11.4 ps. In setup the smallest margin is ``out_ready`` in the final and ECO
revisions, 239.4 ps. The ECO's new wiring moved the APB ports most, the inputs by 93.5 ps in setup and the outputs
by 20.1 ps in setup and 1.0 ps in hold, and left every other group within 0.2 ps of the final revision.

The derivative meets the same budgets. Its smallest margin is the hold of ``apb_pwdata`` at FF, 14.0 ps, with
``pt_in_data`` next at 24.5 ps, and in setup ``out_ready``, 129.3 ps, into the output data register.

Each input is timed with a BUFx2 driving it and each output with a 5 fF load (10 fF on ``pt_out_*``). In ``shift``
every port has half the 10 ns period. The hold margins are those inside the block at a zero input delay. Flat
timing of a larger block was 4 to 6 ps worse in hold than the block alone, so a parent should count on the hold
margin less that much.

Timing models
-------------

The models are timed with propagated clocks. The parent creates ``clk`` and ``apb_pclk`` at its own source and
propagates them through its tree to the block's pins. Every arc of a model counts from the clock's arrival at the
block's ``clk`` or ``apb_pclk`` pin:

* an input's setup and hold arcs hold the block's tree to the capturing register;
* an output's clock-to-output arcs hold the tree to the launching register.

The block's insertion delay is therefore inside the arcs, and the parent adds none of its own for the block. With
the clocks left ideal, the timer instead puts the model's clock tree path at its clock pin (-215 ps at SS on a
capturing edge), and the models read up to 64 ps more setup slack and up to 34 ps more hold slack than the block.
Keep the clocks propagated, also before the parent's tree is built.

The setup and hold arcs hold the block's own 5% OCV derates, and 10% on the macro paths. The clock-to-output arcs
are nominal and take the parent's cell derate, like the delay of any cell, so the parent times the models with its
OCV derates set, as the block's constraints set them.

The block's port budgets (section Port budgets) count from the clock's arrival at a reference register of the
block, as the sign-off constraints give them. Against the clock at the block's pin, a parent's port delay is the
budget plus that arrival at the corner: the late arrival for a maximum input delay and the early one for a minimum
input delay, and the early arrival taken off a maximum output delay and the late one off a minimum output delay.
With the clock at 0 at the pin, the arrivals are:

.. list-table:: Clock arrival at the reference register, ps after the clock at the block's pin, early / late
   :header-rows: 1
   :widths: 16 20 32 32

   * - level
     - clock
     - SS
     - FF
   * - base
     - ``clk``
     - 237.5 / 274.3
     - 143.5 / 165.4
   * - base
     - ``apb_pclk``
     - 50.5 / 58.5
     - 31.1 / 35.7
   * - final
     - ``clk``
     - 252.9 / 289.7
     - 152.8 / 174.8
   * - final
     - ``apb_pclk``
     - 49.9 / 58.0
     - 30.8 / 35.3
   * - ECO
     - ``clk``
     - 251.2 / 291.5
     - 153.3 / 174.4
   * - ECO
     - ``apb_pclk``
     - 50.5 / 58.7
     - 31.1 / 35.7

Worked example, the base's ``in_first`` at SS. The block closes with the input at its pin up to 500 ps after
``clk`` reaches its reference register. In a parent that register sees ``clk`` at most 274.25 ps after the pin, so
the parent may bring ``in_first`` in up to 774.25 ps after the edge at the pin:

.. code-block:: tcl

   create_clock -name clk -period 1250 [get_ports clk]   ;# the parent's clock source
   set_propagated_clock [all_clocks]
   set_input_delay -clock clk -max 774.25 [get_ports in_first]   ;# 500 + 274.25, against the clock at the block's pin
   set_input_delay -clock clk -min 143.53 [get_ports in_first]   ;# at FF: 0 + 143.53

Driven by a BUFx2, the input then reaches the pin at 783.81 ps. The slow model's setup arc is 114.35 ps and the
setup uncertainty 30 ps, so the pin's required time is 1,250 - 30 - 114.35 = 1,105.65 ps. That leaves 321.84 ps of
slack, where the routed netlist in the same parent has 322.12 ps and the block alone 319.50 ps. For an output,
``out_valid``: the budget of 625 ps less the early arrival, 237.52 ps, gives an output delay of 387.48 ps against the
pin. The model's clock-to-output is 561.41 ps with the parent's 5% derate at a load of 5 fF, so the slack is
1,250 - 30 - 387.48 - 561.41 = 271.1 ps. The netlist gives 270.9 ps. The block alone gives 282.2 ps, since its
constraints credit the clock path that the launching register shares with the reference register, which a parent's
output delay cannot.

What the block leaves to the parent, in ps against the clock edge at the block's pin, from each model's worst port
of the group. An input must reach the pin by the time at SS and may not change before the time at FF. An
output is valid at the pin at the time at SS and changes no earlier than the time at FF. The times hold the
30 ps and 8 ps of uncertainty, a BUFx2 driving each input, 5 fF on each output (10 fF on ``pt_out_*``) and the
parent's 5% derate:

.. list-table:: At SS
   :header-rows: 1
   :widths: 10 30 12 16 16 16

   * - mode
     - group
     - kind
     - base
     - final
     - ECO
   * - func
     - ``in_*``
     - input
     - 1,105.7
     - 1,057.4
     - 1,057.6
   * - func
     - ``in_ready``
     - output
     - 636.1
     - 528.7
     - 528.8
   * - func
     - ``out_ready``
     - input
     - 1,170.4
     - 1,166.4
     - 1,166.5
   * - func
     - ``out_valid``, ``out_data``, ``out_last``
     - output
     - 561.4
     - 609.2
     - 609.3
   * - func
     - ``pt_in_*``
     - input
     - 1,276.4
     - 1,290.8
     - 1,290.9
   * - func
     - ``pt_out_*``
     - output
     - 492.6
     - 471.3
     - 471.4
   * - func
     - ``apb_*`` in
     - input
     - 9,558.7
     - 9,577.1
     - 9,485.1
   * - func
     - ``apb_*`` out
     - output
     - 336.9
     - 318.4
     - 339.9
   * - shift
     - ``scan_in``
     - input
     - 9,747.8
     - 9,663.7
     - 9,665.0
   * - shift
     - ``scan_out``
     - output
     - 620.3
     - 593.0
     - 593.1

.. list-table:: At FF
   :header-rows: 1
   :widths: 10 30 12 16 16 16

   * - mode
     - group
     - kind
     - base
     - final
     - ECO
   * - func
     - ``in_*``
     - input
     - 135.2
     - 142.9
     - 143.0
   * - func
     - ``in_ready``
     - output
     - 273.0
     - 247.5
     - 247.5
   * - func
     - ``out_ready``
     - input
     - 113.6
     - 124.3
     - 124.4
   * - func
     - ``out_valid``, ``out_data``, ``out_last``
     - output
     - 198.9
     - 200.2
     - 200.3
   * - func
     - ``pt_in_*``
     - input
     - 133.4
     - 137.1
     - 137.1
   * - func
     - ``pt_out_*``
     - output
     - 208.2
     - 212.7
     - 212.8
   * - func
     - ``apb_*`` in
     - input
     - 18.9
     - 17.2
     - 18.0
   * - func
     - ``apb_*`` out
     - output
     - 86.3
     - 86.6
     - 86.6
   * - shift
     - ``scan_in``
     - input
     - 129.3
     - 134.1
     - 134.2
   * - shift
     - ``scan_out``
     - output
     - 219.0
     - 218.8
     - 218.9

``make check-models`` times each level three ways in both modes: the block alone with its constraints, the routed
netlist with its SPEF as the one instance of a generated parent as above, and the model as the same instance. It
passes when no port group of the model is more than 5 ps optimistic or 25 ps pessimistic against the netlist, setup
at SS and hold at FF. In the runs of ``make check-models``, ``final-check-models`` and ``eco1-check-models`` on the
release 1.6 layouts, every group of the three levels and both modes was within 2.9 ps. The most optimistic was the
final revision's ``in_*`` in hold at FF, 2.82 ps (2.81 ps in the ECO revision), and the most pessimistic
``scan_in`` in setup at SS in ``shift``, 2.01 ps in the final and ECO revisions. No other group of ``func`` differed
by more than 0.74 ps. The arrivals and times above come from those runs (``correlate/check.txt`` and the
``_insertion.txt`` files of each level).
The ``shift`` models hold the arcs of ``shift``, with ``scan_en`` and ``test_mode`` at 1 and the 10 ns period; the
check compares only their scan groups.

The derivative has models of its own, written and checked in the same way (``make l8-check-models``). On its
release 1.6 layout every port group's model was within 2.70 ps of the netlist. The largest difference was
pessimistic, on ``scan_in`` in setup at SS in ``shift``, and no group of ``func`` differed by more than 0.81 ps. The
cut model of ``make l8-check-models-fails`` failed on ``pt_in`` alone. Its clock arrivals and times at the pins are in
the same files of ``build/midge_pdec_l8/correlate``.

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
1. The levels have the same chains by port, but different lengths and orders, so each level needs its own
patterns. The ECO revision's new registers lengthen two of the final revision's chains: chain 0 from 51 to 53 flops
with the two synchronizer stages, and chain 8 from 513 to 514 with the core's register
(``reports/scan_chains.rpt`` of both levels). The derivative has the same 16 chains on the same ports, chain 0 in
the ``apb_pclk`` domain. Its chains are longer, 53 to 641 flops on the layout of its second sign-off run (run record
"Derivative at list size 8, first pass"), and its own report gives their lengths.

The final revision
------------------

The final revision has the same ports, pins and outline. At the registers, ``CTRL`` bit 1 is ``EARLY_STOP_EN``,
read and written, reset 0 (it reads 0 and ignores writes in the base). With it at 1, a DCI codeword whose list
loses every path at a CRC bit gives the status word alone with code 2, ``EARLY_STOP``, counted in
``CNT_EARLY_STOP`` at 0x018, where the base would give its payload words and code 1, ``CRC_FAIL``. A valid codeword
gives the base's result. With ``EARLY_STOP_EN`` at 0 the final revision behaves as the base, result for result. A
driver written for the final revision therefore runs on the base, where the bit reads 0 and no early stop comes.

To swap levels, take the other level's GDS, LEF, Liberty, netlist and SPEF. Its pins are the same shapes at the
same places, so the parent's routing stays as it is, but its timing must be checked again with the other level's
Liberty.

The ECO revision
----------------

The ECO revision has the final revision's ports, pins, outline and cells. It was made from the final revision's
routed block with spare cells and new wiring alone, so every cell keeps its master, place and orientation, and only
connections and wires differ. Two things change at the registers.

* ``ID`` reads 0x5044_4302, against 0x5044_4301 in the base and final revisions.
* ``STATUS`` bit 2 is ``BUSY``, which shows that the core holds a codeword. It reads 0 in the base and final
  revisions.

``BUSY`` is a register in the ``clk`` domain passed through two flops on ``apb_pclk``, so a read shows a change
only some ``clk`` and ``apb_pclk`` cycles after the event that caused it. The lags, and the holds that a read can
miss, are given in the interface document, section ECO revision. Everything else, the early stop included, is the
final revision's, result for result.

A driver tells the levels apart by ``ID``. Since ``STATUS`` bit 2 reads 0 in the base and final revisions, a
``BUSY`` of 0 means that the core is idle only where ``ID`` reads 0x5044_4302 or 0x5044_4382.

The derivative at list size 8
-----------------------------

The derivative ``midge_pdec_l8`` is the ECO revision's function with a list of eight paths: the base decoder, the
early stop under ``EARLY_STOP_EN`` and ``STATUS.BUSY``. ``ID`` reads 0x5044_4382, whose bits 7:4 give the list size
(0 in the levels at list size 6, where it stands for 6). A driver written for the ECO revision runs on it unchanged
once it accepts the new ``ID``. For the same codeword its results can differ from those of the levels at list size
6, since a longer list keeps more paths. The latency bound and the interval are the same.

It is placed and routed as a level of its own, with ten macros: eight LLR banks (fakeregfile_64x64), the channel
buffer (fakeregfile_128x64) and the traceback memory (fakeram7_256x32). The banks stand four to a column along the
west and east core edges, the channel buffer in the north band and the traceback memory in the south band, as in the
other levels (Midge-PDEC specification, section Derivative at list size 8). Its ports, pin shapes, edges and pin order
are the other levels', its outline is larger (section Outline and pins), and its views carry the name
``midge_pdec_l8`` (section Views). A parent that holds both list sizes instantiates ``midge_pdec`` and
``midge_pdec_l8`` from one library. Moving an instance from one list size to the other changes its place in the
parent's floorplan and its timing, which must be checked with the derivative's own models.

.. list-table:: The derivative against the levels at list size 6
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - levels at list size 6
     - derivative
   * - cell, module and libraries of the views
     - ``midge_pdec``
     - ``midge_pdec_l8``
   * - ``ID``
     - 0x5044_4301 (base, final), 0x5044_4302 (ECO)
     - 0x5044_4382
   * - list size, LLR banks, macros
     - 6, 6, 8
     - 8, 8, 10
   * - die
     - 105.678 x 211.356 um, 22,335.7 um²
     - 125.334 x 250.668 um, 31,417.2 um²
   * - ports, pin shapes and layers, edges, pin order
     - one set for the three levels
     - the same, each group centred on the same share of its edge
   * - port budgets
     - section Port budgets
     - the same
   * - placed cells
     - 55,031 (base), 57,491 (final, ECO)
     - 83,041
   * - spare cells
     - 560 in 35 clusters
     - 644 in 46 clusters, with 1,564 tie cells
   * - scan chains
     - 16
     - 16, longer
   * - latency and interval, N = 512, K = 164
     - 2,048 and 2,043 cycles
     - the same
   * - power on the workload run, TT (estimate)
     - 58.16 to 58.36 mW
     - 73.17 mW

The figures at list size 6 are those of the release 1.6 runs (section Figures). The derivative's die is that of its
RTL freeze, locked as a goal, and its placed cells, spares, power and the cycle counts of its bench come from its
release run of release 1.6 (run record "APB reset mend at every level").

Its ports have the budgets of section Port budgets, whose derivative column gives its margins on the release 1.6
layout: at least 129.3 ps in setup at SS and 14.0 ps in hold at FF. Its sign-off figures for release 1.6 are:

.. list-table:: Figures of the derivative's release 1.6 sign-off run
   :header-rows: 1
   :widths: 50 50

   * - figure
     - release 1.6 run
   * - setup WNS at SS, ``func``
     - +71.8 ps
   * - hold WNS at SS and FF
     - +33.5 ps, +9.8 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.29% at bank 2, 1.39% at bank 5
   * - power on the workload run, TT (estimate)
     - 73.17 mW

The drop is set by the derivative's own grid (section Supply).

At the DCI size (N = 512, A = 140) the derivative needs about 0.07 dB less Eb/N0 than the levels at list size 6 for a
block error rate of 0.1, and 0.09 dB less for 0.01, and at the PBCH size 0.09 and 0.10 dB less. It has more false
alarms: noise alone passes the DCI CRC at about 5.3e-7 for each receiving RNTI, against 3.9e-7 at list size 6 (run
record "Error rate at list size 6 and 8"), and a codeword for an RNTI that differs in bits 2:0 alone passes far more
often (section Known limits).

The derivative carries spare cells on a grid of its own, 4 x 8 clusters over its core and, as in the released levels,
14 clusters around the control units, so 46 clusters. Each holds the block's 14 spares, and every tied input has a
tie cell of its own: 644 spares and 1,564 tie cells. Like the released levels' spares they are tied off and toggle
nothing, but a parent that reads the netlist flat finds them among the block's cells.

The derivative after its functional ECO
---------------------------------------

The level ``midge_pdec_l8_eco1`` is the derivative with a check on the metric gap of the selected slot, made as a
functional ECO of its routed layout. Every cell of that layout keeps its place, so its outline, pins,
macros, power grid and clock tree are the derivative's, and a parent places it exactly as the derivative. Its views
carry the name ``midge_pdec_l8_eco1``. Its function differs in three places (Midge-PDEC interface, section Derivative
after its functional ECO).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - change
   * - ``ID``
     - 0x5044_4383, revision 3
   * - ``GAP_LIMIT``
     - APB 0x00C, read and write, bits 9:0, reset value 35. It reaches the core with ``CTRL`` and applies from the
       next codeword that starts decoding
   * - status word bit 2, ``GAP``
     - set with code 1 (``CRC_FAIL``) when a slot passed the CRC but the selected slot's metric stood more than
       ``GAP_LIMIT`` above the smallest active metric. The payload and the slot are the selected slot's, and
       ``CNT_CRC_FAIL`` counts the result

A driver for the derivative runs on this level once it accepts the new ``ID``. It gets the check at its reset value
without a write, and ``GAP_LIMIT`` = 1,023 turns it off: the results are then the derivative's. A driver that treats
code 1 as a failed decoding needs no change. One that wants to tell a rejected result from a plain CRC failure reads
bit 2. The three levels at list size 6 keep their function and their registers, and 0x00C is unmapped there, so
the false detection of section Known limits stays with them.

.. list-table:: Figures of the release 1.6 sign-off runs of the derivative and the level
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - derivative
     - after the functional ECO
   * - setup WNS at SS, ``func``
     - +71.8 ps
     - +62.3 ps
   * - hold WNS at SS and FF
     - +33.5 ps, +9.8 ps
     - +33.5 ps, +9.8 ps
   * - placed cells
     - 83,041
     - 84,028 (1,027 added, 40 removed)
   * - ``clk`` skew and largest insertion delay at SS
     - 35.3 ps, 347.8 ps
     - 36.1 ps, 348.8 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.29%, 1.39%
     - 1.29%, 1.39%
   * - power on the workload run, TT (estimate)
     - 73.17 mW
     - 73.29 mW

The figures are those of the two levels' release runs and ``check-clock`` (run record "APB reset mend at every
level"). Its port budgets are the block's, and its models are its own: its hand-off holds them under its
cell name. On its release 1.6 layout ``make l8-eco1-check-models`` passed, with every one of its 20 groups within
2.71 ps of the routed netlist.

Metric-gap check
~~~~~~~~~~~~~~~~

The reset value, 35, is the smallest limit from 32 to 255 that costs at most 0.02 dB at a block error rate of 0.01
at both the DCI size (N = 512, A = 140) and the PBCH size (N = 512, A = 32), with the loss taken at the one-sided 95%
bound of the count of right results that the limit rejects. Every limit was read from one decoding of each codeword
with its gap recorded, so the loss is exactly the right results that the limit rejects on the same codewords. The
figures are the reference model's at L = 8 (run record "Metric-gap limit at list size 8").

.. list-table:: Right results rejected at 35, at the measured points around a block error rate of 0.01
   :header-rows: 1
   :widths: 22 12 18 24 24

   * - code
     - Eb/N0 (dB)
     - BLER at 1,023
     - right results rejected
     - loss at the count, at the 95% bound
   * - DCI, N = 512, A = 140
     - 1.25
     - 450 of 40,000
     - 8 of 40,000
     - 0.0040 dB, 0.0071 dB
   * - DCI, N = 512, A = 140
     - 1.50
     - 149 of 40,000
     - 1 of 40,000
     - 0.0015 dB, 0.0071 dB
   * - PBCH, N = 512, A = 32
     - 0.75
     - 369 of 20,000
     - 1 of 20,000
     - 0.0009 dB, 0.0043 dB
   * - PBCH, N = 512, A = 32
     - 1.25
     - 248 of 60,000
     - 8 of 60,000
     - 0.0106 dB, 0.0189 dB

A loss in block error rate is taken to Eb/N0 by the slope of the curve between the two points, 1.92 decades a dB at
the DCI size and 1.30 at the PBCH size. The PBCH point at 1.25 dB binds: at 34 it loses 11 right results, whose bound
is 0.0237 dB. Around a block error rate of 0.1 the limit rejected one right result at each DCI point and none at
PBCH. The largest gap of a right result in the study was 49, so no limit of 49 or more rejects one of them.

.. list-table:: Near-RNTI DCI codewords reported ``DECODED``, 700 at each point (RNTI differing in bits 2:0)
   :header-rows: 1
   :widths: 20 40 40

   * - Eb/N0 (dB)
     - ``GAP_LIMIT`` = 1,023 (the derivative)
     - ``GAP_LIMIT`` = 35
   * - 3.0
     - 0
     - 0
   * - 4.0
     - 126
     - 0
   * - 5.0
     - 617
     - 0
   * - 6.0
     - 699
     - 0

Every one of these false detections stood exactly 127 above the smallest active metric, one leaf's full magnitude,
so any limit from 49 to 126 separates them from the right results of the study. With no false detection among 2,800
codewords at 35, the rate is at most 0.11% (one-sided 95% bound) over the four points together. Noise-only inputs
passed in none of 5,000 of each size, at either limit. Over all 65,536 receiving RNTIs, 175 acceptances of noise-only
DCI inputs had gaps of 35 or less, so the limit does nothing against false alarms from noise. Nothing is claimed
between the measured points, for RNTIs that differ in other bits, or for other list sizes.

The faster grade at 1.0 GHz
--------------------------

The level ``midge_pdec_final_1ghz`` is the ECO revision at a 1.000 ns period. Its ports, registers, results, cycle
counts and ``ID`` (0x5044_4302) are the ECO revision's, and so are its outline, pin shapes, edges, pin order and the
supply pins on M8 and M9, so a parent wired for the block takes it with no change of routing (Midge-PDEC interface,
section Faster grade at 1.0 GHz). Its views carry the name ``midge_pdec_final_1ghz``. It differs from the 0.8 GHz
levels in these places.

* It is synthesized, placed and routed afresh, so its cells, clock tree and timing are its own, and its Liberty
  must be used. The macros stand where they stand in the other levels.
* The grid below M8 is stronger over the macros: an M7 pair over each macro column and denser M5 and M6 straps
  there. A parent's routing over the block sees no change, since the block keeps its routing to M7 and M8 and M9
  carry power alone.
* Its latency in time is 20% shorter, 2.048 us at N = 512, K = 164, and its power is higher.

The port budgets are the block's (section Port budgets). At 1.0 ns they leave the block 500 ps on ``in_*``, 375 ps
on ``out_*`` and 350 ps on ``pt_*``. The margins below come from ``make reports REPORT_LEVEL=midge_pdec_final_1ghz``
on the layout of release 1.6, with the flow's extraction and the same drive, loads and OCV as the other levels'.

.. list-table:: Worst slack of the faster grade in ps, inputs (port to register) / outputs (register to port)
   :header-rows: 1
   :widths: 30 35 35

   * - ports
     - setup at SS
     - hold at FF
   * - ``in_*``
     - 163.8 / 167.7
     - 22.9 / 90.7
   * - ``out_*``
     - 41.0 / 118.5
     - 17.3 / 30.3
   * - ``pt_*``
     - 86.8 / 121.1
     - 23.9 / 31.2
   * - ``apb_*``
     - 4,499.6 / 4,587.1
     - 14.2 / 47.8
   * - ``scan_in``
     - 200.4
     - 24.7

The smallest setup margin is ``out_ready``, 41.0 ps, into the output data register, and the smallest hold margin
``apb_pwdata[0]`` at FF, 14.2 ps, with ``out_ready`` next at 17.3 ps.

.. list-table:: Figures of the grade's release 1.6 sign-off run
   :header-rows: 1
   :widths: 50 50

   * - figure
     - faster grade
   * - setup WNS at SS, ``func``
     - +42.4 ps
   * - hold WNS at SS and FF
     - +33.8 ps, +12.6 ps
   * - ``clk`` skew and largest insertion delay at SS
     - 32.3 ps, 300.6 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.47% on VDD and 0.90% on VSS, both at bank 4
   * - power on the workload run at 1.0 ns, TT (estimate)
     - 72.55 mW
   * - leakage at TT (estimate)
     - 1.10 mW
   * - SLVT share of the cells
     - 4.7%

The power is that of the sign-off command's workload run at the 1.0 ns period, with the macros' power taken as
proportional to the clock. The macros take 62.18 mW of it. The ECO revision uses 58.36 mW at 0.8 GHz.

Known limits
------------

* The macros have typical-only timing views. Paths through them are timed with a 10% derate at SS and FF, and their
  power and the IR drop rest on the assumed macro power of the requirements. These figures are estimates.
* The clock trunk has double spacing but the least width, since the kit lists no wider rule on M5 to M7 and the
  router drops a rule that it does not list.
* The static IR drop is the block's own, with its M9 straps as ideal sources.
* A model's pin is a lumped capacitance, while the netlist has each port net's resistance. On single inputs with
  long port nets (``in_rnti``, ``in_payload``, ``in_log2n``) a model was up to 5.6 ps off the netlist in a port by
  port comparison of the base (run record Timing models against the routed block), pessimistic in setup at SS and
  optimistic in hold at FF. In the model checks of every level's release 1.6 layout, a group's worst port differed
  by at most 2.82 ps, in the final revision's hold of ``in_*`` (section Timing models).
* The models hold for propagated clocks only (section Timing models).
* Every level at list size 6 carries 560 spare cells in 35 clusters, and the derivative 644 in 46 clusters, in its
  netlist, SPEF and GDS and under the LEF's obstructions. Their inputs are tied and their outputs open, so they add
  no arc to the models and toggle nothing, but a parent that reads the netlist flat, for LVS or power, finds them
  among the block's cells. The ECO revision uses 15 of them, which carry its new logic.
* The ECO revision has models of its own. The final revision's models do not time it, since the ECO moved the
  setup margin of the APB inputs by 93.5 ps (section Port budgets).
* Every level gave SIGNOFF PASS in a whole sign-off run with the release bars on its release 1.6 layout (run record
  "APB reset mend at every level"). In ``func`` the ``clk`` period must be at most four fifths of the ``apb_pclk``
  period (section Clocks and resets).
* At the four levels up to the derivative, a DCI codeword for an RNTI that differs from the receiver's in bits 2:0
  alone can be reported ``DECODED`` at high Eb/N0, more often at list size 8 (section False detection for a near
  RNTI). The derivative after its functional ECO rejects them at its reset value of ``GAP_LIMIT`` (section
  Metric-gap check), and reports them as before with ``GAP_LIMIT`` at 1,023.

False detection for a near RNTI
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A DCI codeword sent for an RNTI that differs from the receiver's ``in_rnti`` in bits 2:0 alone can be reported
``DECODED`` when the channel is good, with the sender's payload, so the receiver takes a DCI meant for another RNTI as
its own. This holds at every level. The rates were measured with the reference model on 700 such codewords at each
point, each decoded at L = 6, as in the base, final and ECO revisions, and at L = 8, as in the derivative (run record
"Error rate at list size 6 and 8", its second command). The two RNTIs differ by each value from 1 to 7 exactly 100
times among the 700. The final revision's early stop leaves these results as they are (same run record).

.. list-table:: Near-RNTI codewords reported ``DECODED``, DCI at N = 512, A = 140
   :header-rows: 1
   :widths: 16 16 34 34

   * - Eb/N0 (dB)
     - codewords
     - L = 6 (base, final, ECO)
     - L = 8 (derivative)
   * - 1.0
     - 700
     - 0, at most 0.43%
     - 0, at most 0.43%
   * - 2.0
     - 700
     - 0, at most 0.43%
     - 0, at most 0.43%
   * - 3.0
     - 700
     - 0, at most 0.43%
     - 0, at most 0.43%
   * - 4.0
     - 700
     - 54, 7.7%
     - 126, 18.0%
   * - 6.0
     - 700
     - 497, 71.0%
     - 699, 99.9%

A bound is the one-sided 95% bound of a count of none. The DCI size reaches a block error rate of 0.01 at 1.34 dB at
L = 6 and at 1.25 dB at L = 8 (same run record). None of these false detections was seen at 3 dB, some 1.7 dB above
that point, and at 4 dB they are frequent. Nothing was measured between 3 and 4 dB or above 6 dB, and the run record
measured no RNTI that differs in other bits.

The cause lies in where the RNTI enters the CRC. Bit b of ``in_rnti`` inverts CRC bit p\ :sub:`23-b`, whose term in
the syndrome is x\ :sup:`b` (Midge-PDEC specification, section Traceback, CRC and selection), so the syndromes of one
path at two RNTIs differ in exactly the bits in which the two RNTIs differ. The interleaver table ends with its
entries 147 to 163, so p\ :sub:`7` to p\ :sub:`23` are the last 17 information bits decoded at every K, and
p\ :sub:`21`, p\ :sub:`22` and p\ :sub:`23`, which bits 2:0 invert, are the last three. At N = 512, K = 164, with the
model's construction, they are the leaves 509 to 511, and no frozen leaf follows them. A path that equals the sent one
but for some of these three bits carries the sender's payload, and its syndrome at the sender's RNTI has a 1 at
x\ :sup:`2`, x\ :sup:`1` or x\ :sup:`0` for each of those bits that it changed, and no other. It therefore passes the
CRC at exactly the receiver whose RNTI differs from the sender's in those bits, where the sent path fails, and the
selection reports it as ``DECODED``.

Whether such a path is in the list sets the rate. At high Eb/N0 every departure from the sent path costs a large
penalty, and the list ends with the sent path and combinations of its last three information bits, six of the eight
at L = 6 and all eight at L = 8 (same run record). At L = 8 they fill the list, so every difference from 1 to 7
passes, as 699 of the 700 did at 6 dB. At L = 6 the list holds five of the seven, which accept 5/7 = 71.4% of the
differences drawn, against the 71.0% measured. An RNTI that differs in bit 3 or above needs a path that departs from
the sent one in another bit, which the list at high Eb/N0 does not hold. At lower Eb/N0 the list holds paths that
depart earlier instead, and at 3 dB none of the 700 passed.

A short run of the model for these notes, not kept as a run record, showed the same on fewer codewords: the first 70
near-RNTI codewords of the run record at 4 and 6 dB, decoded at L = 6 and 8 with every receiving RNTI counted as in
the run record, and the first 300 DCI codewords of the run record at each of 1.0 and 1.5 dB and 200 more at 2.0 dB,
seeded in the same way, in under two minutes on 2 processes. At 6 dB, 69 of the 70 lists at each size held the sent
path in slot 0 and combinations of its last three bits alone, and no RNTI that differs from the sender's in bit 3 or
above accepted any path. At L = 6 the combinations of p\ :sub:`22` and p\ :sub:`23` always stayed, so RNTIs that
differ in bits 1:0 alone passed in all 70 codewords, and two of the four that also change p\ :sub:`21` stayed in 69 of
them.

The selection takes the passing slot with the smallest metric. It does not compare that slot's metric with the best
slot's or with any limit, it does not count how many slots pass, and it does not ask whether the passing slot holds
the list's best path. No port or register gives the metrics. The early stop does not help either, since the path that
passes agrees with the receiver's parity at every CRC bit and stays alive (Midge-PDEC specification, section Final
revision). After the last information bit, which is the last leaf at N = 512, K = 164, slot 0 holds the smallest
metric, and at high Eb/N0 that is the sent path, which fails at the receiver, so a false detection of this kind
reports another slot in status word bits [10:8]. In the short run every such false detection came from slot 1 to 7,
with a metric 127 above slot 0's, which is one leaf's full magnitude. Right ``DECODED`` results also come from other
slots, which is what the list gains: at L = 6 in 17 of 289 right results at 1.0 dB, 14 of 299 at 1.5 dB and 5 of 200
at 2.0 dB (19 of 292, 15 of 300 and 5 of 200 at L = 8), with metrics of 0 to 38 above slot 0's. A modem that dropped
``DECODED`` results from a slot other than 0 would have rejected every false detection of the short run, and lost 5%
to 7% of the right results at 1.0 and 1.5 dB. The derivative after its functional ECO limits the metric gap instead
(section Metric-gap check).

Figures
-------

The figures of the three levels are those of their whole sign-off runs with the release bars in release 1.6, and
of ``check-clock`` on the same layouts (run record "APB reset mend at every level"). A new layout of a level
changes them. The derivative's are in section The derivative at list size 8.

.. list-table:: Whole sign-off runs of release 1.6, and ``check-clock``
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base
     - final
     - ECO
   * - setup WNS at SS, ``func``
     - +79.0 ps
     - +59.0 ps
     - +59.0 ps
   * - hold WNS at SS and FF, ``func`` and ``shift``
     - +30.5 ps, +10.7 ps
     - +33.5 ps, +11.5 ps
     - +33.5 ps, +11.5 ps
   * - ``clk`` insertion delay at SS, largest (limit 350 ps)
     - 297.1 ps
     - 313.9 ps
     - 314.0 ps
   * - ``clk`` mean arrival at the port registers, SS, TT, FF
     - 267 ps, 199 ps, 160 ps
     - 282 ps, 210 ps, 169 ps
     - 282 ps, 210 ps, 170 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.61%, 1.43%
     - 1.61%, 1.43%
     - 1.61%, 1.43%
   * - power on the workload run, TT (estimate)
     - 58.16 mW
     - 58.36 mW
     - 58.36 mW
   * - placed cells, cell area
     - 55,031, 8,051.0 um²
     - 57,491, 8,348.7 um²
     - 57,491, 8,348.7 um²

The hold WNS at FF is the margin inside the block. A parent that times the block flat should count on it less the 4
to 6 ps that flat timing took from a block's hold elsewhere, so about 5 ps in any level. The block's static drop is
measured with its M9 straps as ideal sources, and the parent's grid down to the straps may take the rest of the 2%
allowed to each rail (1% of VDD is 7 mV).
