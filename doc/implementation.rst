Midge-PDEC implementation note: the final RTL drop
==================================================

The final revision adds the distributed CRC checks and the early stop of DCI codewords to the frozen base revision
(specification, section Final revision). Its RTL is the base's with the patch of ``eco/``, and it is placed and
routed afresh in the base's outline, pins, macros, tap cells and power grid, with the base's scripts and settings.
This note compares the two routed blocks. Each figure names the run that made it: the fourth whole sign-off run of
the base revision and the first of the final revision (run records "Fourth whole sign-off run" and "First build and
sign-off of the final revision"), ``make reports`` and the block's own checks on the same two routed blocks. The
release run repeated them (run record "Release 1.0"). Figures of paths through the macros, of power and of IR drop rest on the macros'
typical-only views and the requirements' assumed macro power, and are estimates.

.. image:: layout_final.png
   :alt: routed final revision, north at the top
   :width: 180

The base stays as it is
-----------------------

``make final-src`` copies ``rtl/`` and ``tb/`` to ``build/midge_pdec_final/src`` and applies the patches there, so
the base's sources are never written. Every stage of the base is redone only when the hash of its inputs changes,
and the final revision's scripts are separate files, so adding the final revision changed none of the base's
inputs but the synthesis script, whose new file resolution reads the same files for the base. This was checked by
building the base in one build folder before and after the final revision's flow was added: the netlist, the ten
stage DEFs from the floorplan to ``final.def``, ``final.v`` and ``final.spef`` were equal byte for byte, and only
the GDS differed, in the time stamp of its header. The release run rebuilt both levels from a clean clone.

What the drop added
-------------------

The patch adds one unit, ``pdec_parity``: a 24-bit parity register and an alive flag for each of the six slots,
copied with the parent through the partial sums' one-hot select, the forward walk of the interleaver table with a
four-entry weight queue, and the expected syndrome formed four steps a cycle. It also makes small changes to the
sequencer (waits for the walk, abandons a stopped codeword), the sorter (alive flags beside the active flags), the
traceback (lends its table lookups, skips the walk on a stop), the result output and the APB registers.

.. list-table:: Netlist, synthesis of each revision's RTL, scan flops counted as SDFHx1
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base
     - final
     - change
   * - cells
     - 45,511
     - 47,435
     - +1,924 (+4.2%)
   * - registers
     - 7,426
     - 7,762
     - +336
   * - cell area
     - 7,192 um²
     - 7,480 um²
     - +288 um²
   * - netlist utilization of the frozen core (limit 44% at freeze, 48% final)
     - 43.97%
     - 45.34%
     - +1.37 points

The drop added 4.2% of cells, against the 8% that the requirements expected, and the final netlist stays 2.66 points
under its 48% limit.

Timing
------

.. list-table:: Sign-off command, ``func`` mode, parasitics of the routed blocks, 5% OCV
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base
     - final
     - change
   * - setup WNS at SS
     - +70.5 ps
     - +70.6 ps
     - +0.1 ps
   * - setup TNS at SS
     - 0
     - 0
     -
   * - hold WNS at SS
     - +34.8 ps
     - +33.5 ps
     - -1.3 ps
   * - hold WNS at FF
     - +11.5 ps
     - +10.0 ps
     - -1.5 ps

The five worst setup paths at SS are leaf paths in both revisions, but different ones (``make reports``, with the
flow's extraction, which reads 20 to 25 ps worse than sign-off). In the base they run from the stage-2 registers of
the LLR store through the g adders and the partial-sum choice to the leaf LLR registers (+47.7 ps), and are bounded
by 58 ps of negative clock skew between the two register groups and a chain of full adders. In the final revision
the base's leaf paths are no longer among the five worst (all above +64.9 ps), and the worst run from the sorter's path metrics through the
metric adders to the comparison registers of the next prune (+55.6 ps, 28 ps of negative skew, a 161 ps full-adder
sum). The prune path, from the comparison registers through the rank count and the copy select to the partial sums,
went from +82.8 ps to +95.1 ps: the parity and alive updates hang on the same select with one level of logic after
it, and its placement came out better. The worst memory read went from +137.8 to +100.1 ps and the worst register
path from +89.7 to +78.5 ps, since the new unit takes room near the sorter and the LLR store.

The five worst hold paths at FF are scan paths between pass-through flops in the base (+12.1 ps). In the final
revision two pass-through input ports come first (+9.9 ps, ``pt_in_data[143]`` and ``[93]``), then scan paths
(+10.4 ps). Both are bounded by the hold buffers, which the repair adds up to its 10 ps margin, and by the 22 to 27 ps
of clock skew between the two pass-through stages.

Utilization and congestion
--------------------------

Placed utilization, the standard cells with taps and the macros over the core, goes from 47.8% (sign-off
``placement`` area, base) to 49.6% in the final revision. Global routing of the routed blocks, with the route stage's layers
and adjustments, gives no overflow in either revision.

.. list-table:: Global-route usage of each layer (``make reports``)
   :header-rows: 1
   :widths: 25 25 25 25

   * - layer
     - base
     - final
     - change
   * - M2
     - 40.6%
     - 41.8%
     - +1.2
   * - M3
     - 43.5%
     - 44.5%
     - +1.0
   * - M4
     - 30.7%
     - 32.1%
     - +1.4
   * - M5
     - 22.3%
     - 24.4%
     - +2.1
   * - M6
     - 14.0%
     - 15.9%
     - +1.9
   * - M7
     - 2.6%
     - 2.5%
     - -0.1
   * - all
     - 26.1%
     - 27.4%
     - +1.3

The most used 10 um tiles lie in the middle band between the bank columns, at x = 30 to 70 um and y = 80 to 110 um,
where the LLR store's register stages and their copy multiplexers sit next to the partial sums: 56.6 to 61.4% in
the base and 56.0 to 62.2% in the final revision. This is the copy network that the requirements expected to
congest, and the drop moved its peak by less than a point. The base's single busiest tile, 62.7% at (70, 40) in the
south band, held a few sorter registers that the placer had drawn south; in the final revision that tile is no
longer among the ten. The maps show the blocked tracks over the macros as used.

.. image:: congestion_base.png
   :alt: global-route congestion of the base revision
   :width: 180

.. image:: congestion_final.png
   :alt: global-route congestion of the final revision
   :width: 180

Cells by kind
-------------

.. list-table:: Routed blocks, ``make reports``; placed cells leave out fill and the macros
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - kind
     - base, count
     - base, um²
     - final, count
     - final, um²
   * - logic
     - 38,620
     - 4,512.9
     - 40,104
     - 4,693.6
   * - flops
     - 7,426
     - 2,707.5
     - 7,762
     - 2,830.0
   * - clock gates
     - 74
     - 39.8
     - 84
     - 47.2
   * - clock tree buffers
     - 356
     - 83.0
     - 460
     - 107.3
   * - hold buffers
     - 3,662
     - 296.2
     - 3,772
     - 306.9
   * - repair buffers
     - 3,724
     - 260.4
     - 3,764
     - 296.3
   * - tap cells
     - 3,361
     - 98.0
     - 3,361
     - 98.0
   * - placed cells
     - 57,223
     - 7,997.9
     - 59,307
     - 8,379.4

The hold buffers fall into classes set by what they guard. The scan inputs (2,208 in the base, 2,463 in the final
revision) are set by the short scan paths between neighbouring flops and the clock skew across them. The pass-through
inputs (809 and 680) are set by the zero minimum input delay of ``pt_in_data`` against the clock insertion delay at
the first stage. The macro pins (357 and 463) are set by the 50 ps hold of the macro inputs. Functional paths take
288 and 166. Together they are about 3.0% of the placed area. At the typical corner, with every data net toggling
once in ten cycles, they take about 0.4% of the block's estimated power, since the scan and hold buffers switch only
with the data that they delay.

Clocks, Vt and power
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base
     - final
     - run
   * - skew among flop clock pins at SS (limit 50 ps)
     - 32.3 ps
     - 23.2 ps
     - ``check-clock``
   * - skew among macro clock pins at SS (limit 50 ps)
     - 16.2 ps
     - 16.1 ps
     - ``check-clock``
   * - largest insertion delay at SS (limit 350 ps)
     - 304.9 ps
     - 288.1 ps
     - ``check-clock``
   * - SLVT share of placed cells (limit 35%)
     - 2.5%
     - 2.1%
     - ``check-slvt``
   * - power on the workload run, TT (estimate)
     - 57.98 mW
     - 58.43 mW
     - sign-off
   * - static IR drop, VDD / VSS (limit 2%, estimate)
     - 1.61% / 1.43%
     - 1.61% / 1.43%
     - sign-off
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - sign-off
   * - LVS (metal traced to the cells' pins)
     - clean
     - clean
     - sign-off

The macro clock branch keeps the macros' skew the same in both revisions, since its buffers are placed from the
floorplan, which the revisions share. The flops' skew and insertion delay fell in the final revision, where the tree
builder balanced a slightly larger register set differently.

What moved, and what was done
-----------------------------

The drop cost no timing. Setup at SS stayed at +70.6 ps against the base's +70.5 ps, because neither revision is
bounded by the logic that the drop touched: the worst paths of both are leaf paths that the clock tree's skew
bounds, and the tree came out with less skew in the final revision (flops 23.2 against 32.3 ps), which moved the
worst path from the LLR store to the sorter's metric adders. The prune path, which takes the parity and alive
updates, kept more slack than the leaf paths (+95.1 ps with the flow's extraction).

Utilization moved as planned: 1.37 points of netlist utilization (45.34% against the limit of 48%) and 1.8 points
placed (49.6%). Congestion rose by 1.3 points of global-route usage, most on M5 and M6 (about 2 points each), for
4.6% more wire (435,652 against 416,435 um). The busiest
region is still the copy network in the middle band, at 62.2% of a 10 um tile, with no overflow.

Hold lost 1.5 ps at FF. The worst hold paths are now two pass-through inputs rather than scan paths between
pass-through flops, and both kinds stay at the hold repair's 10 ps margin. Power rose by 0.45 mW (0.8%), mostly in the clock tree (2.32 against 1.95 mW) for the 336 new
flops, and the static drop did not change, since the macros set it.

Two changes were made for the drop, both to the flow and neither to the base's layout. The macros' clock pins were
moved onto a branch of their own before the final revision was built, so that their skew follows the shared
floorplan (16.2 and 16.1 ps against the limit of 50 ps, where the base had 49.6 ps before). The floorplan of the
final revision is read from the base's floorplan database with the base's cells and nets left out, after the first
build stopped in the DEF reader (first sign-off record of the final revision). No ECO beyond the flow's own repair
stage was needed: the stage ran on both levels and left no violation.

Spare cells
-----------

Both revisions carry spare cells, so that the final revision can be changed later by a metal-only ECO: new wiring
reaches cells that are already placed, powered and tied off. The spares are made by the layout stage ``spares``,
which runs after the scan chains are stitched and before detailed placement, from the settings of
``flow/spare_plan.tcl``. They are in the placed and the hand-off netlists, and the clock tree, the repair steps and
the ECO stage leave them as they are.

.. list-table:: One cluster, all cells LVT
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``INVx1``, ``INVx2``
     - 1 each
     - inversions, and a drive of two strengths
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - buffering of a new or longer net
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - small logic changes
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - wide address and state decodes
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a select or an enable folded into a data input
   * - ``XOR2x1``
     - 1
     - parity and compare
   * - ``SDFHx1``
     - 2
     - a new register or a two-flop synchronizer, the scan flop that holds nearly every register of the design
   * - ``DFFASRHQNx1``
     - 1
     - a register with an asynchronous set or reset, as in the reset synchronizers
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the cluster's own tie cells

A cluster holds 16 cells in 2.38 um² and stands in four rows of at most 2.7 um. The flops are LVT because the
design's flops are LVT only. The gates are LVT as well, although the design's logic is mostly RVT, because a gate
added in an ECO on a ``clk`` path needs the faster flavour more than the few microwatts of leakage that the spares
save in RVT, and the LVT share is not limited.

Each cluster's TIELOx1 holds every input low, the clock, data, scan-in and scan-enable pins of the flops included,
and its TIEHIx1 holds ``SETN`` and ``RESETN`` of the ``DFFASRHQNx1`` inactive. Every output is open. A spare flop is
thus on no clock tree and on no scan chain, and the spares toggle nothing. An ECO disconnects the inputs that it
needs from the tie nets and leaves the rest tied.

Names follow one rule, which the ECO scripts and the check rely on: a spare is ``spare_<cluster>_<cell>_<n>`` (such
as ``spare_apb1_NAND2x1_0`` or ``spare_r3c1_SDFHx1_1``), and its cluster's tie nets are ``spare_<cluster>_tie_hi``
and ``spare_<cluster>_tie_lo``.

.. list-table:: Clusters
   :header-rows: 1
   :widths: 25 15 60

   * - clusters
     - count
     - place
   * - ``r0c0`` to ``r6c2``
     - 21
     - a grid of 3 columns and 7 rows over the core, 33.8 um by 29.6 um apart, each at the centre of its cell
   * - ``apb0`` to ``apb2``
     - 3
     - a ring of 8 um radius around the mean place of the APB registers (``u_apb``)
   * - ``seq0`` to ``seq3``
     - 4
     - the same around the sequencer's registers (``u_engine.u_seq``)
   * - ``tb0`` to ``tb3``
     - 4
     - the same around the traceback and selection registers (``u_traceback``)
   * - ``out0`` to ``out2``
     - 3
     - the same around the result output's registers (``u_out``)

The grid leaves no point of the core farther than half its diagonal, 22.5 um, from a cluster, against the planned
25 um. The control logic gets 14 clusters more, since ECOs mostly change control and status. The layout picture
at the top of this note shows room for them, since the control units' registers stand among the logic outside the
copy network. A ring is drawn from the registers' mean place in the run's own global placement, so that it
follows the unit in both revisions (the sequencer, for one, is placed west of the middle in the base and east of it
in the final revision). The 35 clusters hold 560 cells, 1.0% of the placed cells.

Each cluster stands at its place, or at the nearest free spot within 10 um of it, on sites and rows, clear of the
macros, their keep-outs, the tap cells and 2 um from other clusters, and is fixed there before detailed placement.
Its gates, tie cells and tie nets are marked not to be touched, so that repair neither sizes, buffers nor removes
them. The flops are marked so only once the clock tree is built, because the tree builder stops on a flop that may
not be touched. The flow's check of the constraints passes over a clock pin that a tie cell holds, since only
the spare flops have one.

``make check-spares`` (``final-check-spares``, with ``CHECKED=final`` on the routed block) reads the level's DEF and
the plan's settings and checks the count and mix of every cluster, the fixed placement, that each input is on its
own cluster's tie net and each output open, that no spare is on a clock net or a scan chain, that no spare lies in a
macro's keep-out, that every cluster stands within the search distance of its place, and that every point of the
standard-cell area lies within 25 um of a cluster. The spares that an ECO has taken are named by ``SPARES_USED``
(names or patterns): for those the check requires a connected output, and a used spare flop either keeps both
scan pins tied or, where the ECO puts it into a chain, has both connected. It lists how many spares each cluster has
used and left. A spare that is connected but not named fails the check.

The spares take 83.2 um², 0.4% of the core, at each level, and leave the netlist utilization as it was. Against
release 1.1, setup at SS came out 7.6 ps lower at the base (+62.9 ps) and 11.8 ps lower in the final revision
(+58.8 ps), and hold at FF 0.2 and 1.0 ps higher (+11.7 and +11.0 ps), in the sign-off runs of the run record
"Spare cells in both revisions". No spare lies on a worst path, but the clusters change the detailed placement
around them and with it the clock tree's balance. The placed utilization went from 47.8% to 48.3% at the base and
from 49.6% to 49.8% in the final revision.

Metal-only ECOs
---------------

A metal-only ECO changes the routed final revision with its spare cells and new wiring alone, so that the base
layers of the mask set stay as they are. Every cell keeps its master, place and orientation, the fill is not
touched, and only connections and wires change. The first such change is the ECO revision
``midge_pdec_final_eco1``, built by ``make eco1`` into ``build/midge_pdec_final_eco1``.

The change is written as a table, ``eco/final_eco1_spares.tsv``, with one row for each instance whose pins change:
the instance, its cell, its new connections and their purpose. A connection is ``PIN=NET``. A net that does not
exist yet is created, and ``@INSTANCE/PIN`` names the net on that pin before any change, which is how a row reads a
register's output, takes a neighbour's clock leaf or scan enable, or splits a scan link. A spare keeps whatever
input the table leaves out on its cluster's tie net, so a ``NOR3x1`` with one input left low serves as a
``NOR2x1``. A cell of the design may only have its ``D`` or ``SI`` pin moved.

The ECO is made in three layout stages, each of which saves its database, so that a rerun starts at the stage
whose inputs changed:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - stage
     - script
     - what it does
   * - ``connect``
     - ``flow/metal_eco.tcl``
     - Reads the final revision's ``final.odb`` and the table, resolves every ``@`` net, checks each cell and that
       every clock pin goes to a leaf that reaches its clock port through buffers alone. It then starts the
       incremental global route, moves the pins, destroys the wires of every net that gained or lost a pin (tie
       nets, clock leaves and scan enables among them), routes them globally and stops if a cell was added,
       removed, moved or resized. It writes ``reports/eco_changes.rpt`` and the chain order report, in which a
       spare flop that joins a chain lengthens it.
   * - ``route``
     - ``flow/metal_eco_route.tcl``
     - Detailed routing of the whole block, which keeps the wires that stand. Where the router stops with
       DRT-1231 (a pin without an access point, seen on nets that the change did not touch), the wires of the
       named pins' nets are destroyed and the route runs again. The stage fails on any router violation.
   * - ``final``
     - ``flow/metal_eco_finish.tcl``
     - Writes ``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and ``final.gds`` as the final revision's
       ``finish.tcl`` does, without its fill step, and reports the worst setup path at SS and hold path at FF
       through each used spare in ``reports/eco_paths.rpt``.

The next ECO
~~~~~~~~~~~~

The next metal-only ECO is made in the same way, with a level of its own that starts from the previous level's
``final.odb``:

1. Write the RTL change as a patch in ``eco/`` that applies after the earlier ones, and give the level its
   design description, sign-off configuration and synthesis target, as for ``midge_pdec_final_eco1``. The
   configuration's ``[frozen]`` table starts from the previous level's ``final.def`` and keeps ``base_layers``.
2. Find the nets that already carry the terms that the change needs, or their complements.
   ``scripts/match_nets.py NETLIST --target NAME=EXPRESSION`` simulates the netlist's logic from biased random
   register and port values, lists every net that carries the function or its inverse, and proves each over all
   values of its cone's inputs. Register outputs are written ``{INSTANCE/QN}``, which carry the register's
   inverse, and ports by name. A reset is found in the next-state logic of the registers beside the change, so
   that the new register sees the same one.
3. Map the new logic onto spares, with as few cells as the terms found allow. An XOR can stand for an OR or an
   AND NOT where the old data input is fixed whenever the new term is 1, as for the ID bits of the first ECO.
   Each such equality, and each net taken from the netlist, is written as ``--identity`` in a terms file
   (``eco/final_eco1_terms.txt``), which ``make eco1-match`` proves on the starting level's netlist. A spare scan
   flop has QN alone, so a new register takes the inverse of its next state at D, and its QN net, which then
   carries the register's value, is given the RTL register's name. Sign-off's comparison with the RTL takes that
   net for the register, since the spare's instance name differs, and a net that bears the name but carries the
   inverse fails it.
4. Choose the cluster nearest to the logic that the spare reads and drives (``make final-check-spares`` lists
   what each cluster has left). A long new net gets a spare buffer at its driver. A new register takes the clock
   leaf of a register beside it in its own domain, ungated for the core clock, and the scan enable of that
   register. It joins the nearest chain of its domain between two registers on the same leaf, with
   ``SI=@NEXT/SI`` on the new register and ``SI`` of the next register moved to the new register's output, so
   that the shift path is no shorter in skew than its neighbours'. The two stages of a synchronizer go next to
   each other in the chain.
5. Write the table, copy the ECO revision's block of the Makefile for the new level with its table and starting
   level, and run the layout stages, the level's views and its own checks (``-check-scan``, ``-check-spares``,
   ``-check-known-netlist``, ``-check-slvt``, ``-check-passthru``, ``-check-pins``, ``-check-clock``,
   ``-check-views``, ``-check-models``, ``-match`` and ``-masks``), then the sign-off command.

What to check:

- the ``connect`` log names each new register's clock port, and each chain that a spare joins;
- the ``route`` stage ends with no router violation;
- ``reports/eco_paths.rpt`` gives the slack of every path through the new logic. A scan link into a register
  with a later clock, such as one behind a clock gate, can lose most of its hold margin;
- the masks report (``make eco1-masks``, ``scripts/gds_layers.py``) shows changes on M1 and above only. M1
  changes where a new V1 via lands on a cell's pin, and the cells' own layers must show none;
- sign-off's ``frozen`` check with ``base_layers``, and ``equiv`` against the resynthesized RTL;
- the crossings entry of a new synchronizer names the new register by the output net that the table gives it.

The derivative at list size 8
-----------------------------

The derivative ``midge_pdec_l8`` is the ECO revision's RTL at ``LIST_SIZE`` = 8, with eight LLR banks, the channel
buffer and the traceback memory, ten macros in all (Midge-PDEC specification, section Derivative at list size 8). It
is placed and routed in an outline of its own with the block's scripts, and ``flow/setup_l8.tcl``,
``flow/spare_plan_l8.tcl`` and ``flow/grid_l8.tcl`` hold what differs. Its figures come from the runs of the run
record "Derivative at list size 8, first pass" and from the release 1.3 layout, and each names its run. As above,
figures of paths through the macros, of power and of IR drop rest on the macros' typical-only views and the
requirements' assumed macro power, and are estimates.

.. image:: layout_l8.png
   :alt: routed derivative at list size 8, north at the top
   :width: 180

Floorplan
~~~~~~~~~

The floorplan is the block's at L = 8 and follows the data flow in the same way. The channel buffer stands upright
against the north core edge, its pin edge facing the input buffer beside it, so the channel LLRs enter at the north
pins and go through the input buffer into the channel buffer and on to the PE array. The banks stand four to a column
flush with the west and east core edges, banks 0 to 3 in the west column (mirrored, pins facing east) and 4 to 7 in
the east column (pins facing west), with each bank's pin edge facing the PE array and crossbar that read and write
it. Between the columns stands the bit-sliced copy array of the register stages and partial sums, with the sorter at
its middle. The eight copies of one bit stand together there, so the 8:1 copy stays local and only the select and
decision wires cross the array. The traceback memory stands upright at the centre of the south band, its pin edge
facing the traceback and result logic above the result pins. The pass-through pins and both pass-through stages lie
in the south band below the bank columns, and the 257-bit bus crosses the traceback memory on M6 and never the copy
array. The picture above is the routed layout of the second sign-off run (``make doc/layout_l8.png``).

The floorplan stage sized the outline at 44% of the netlist of the frozen RTL (commit 4e30983) with the block's
margins (``reports/outline.rpt``), and ``flow/setup_l8.tcl`` fixes it from commit de4c3cf on.

.. list-table:: Outline of the derivative, fixed at its RTL freeze
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die
     - 125.334 x 250.668 um, 31,417.2 um²
   * - core
     - 121.014 x 246.510 um, 29,831.2 um²
   * - netlist cells with scan flops, macros
     - 10,609.9 um², 2,504.7 um²
   * - netlist utilization (limit 44% at the freeze, 48% after)
     - 43.96%
   * - placed utilization, first placement and second sign-off run
     - 46.46%, 48.3%

``make l8-check-floorplan`` passed every item on the first placement: the ten macros R0 or MY inside the core with
their halos, 758 pins on their edges and in bit order, signals on M2 to M7 and supply pins on M9, and both
pass-through stages within 20 um of their edges in the south band.

Congestion
~~~~~~~~~~

The copy array is where the requirements expect congestion, and at L = 8 its wiring grows faster than its cells. It
is judged at the first global route, which ``make doc/congestion_l8.png`` runs on the clock tree's database with the
route stage's layers and adjustments. On the layout of the second sign-off run that route has no overflow. Its
busiest 10 um tile, 74.2% at (60, 110) um, lies in the copy array, against 62.7% for the base revision's busiest
tile. The ten busiest tiles all lie at x = 50 to 90 um and y = 90 to 130 um, among the LLR store's register stages
and their copy multiplexers, where the 8:1 copy of every bit meets the partial sums.

.. list-table:: Busiest 10 um tiles at the first global route, layout of the second sign-off run
   :header-rows: 1
   :widths: 25 15 60

   * - south-west corner (um)
     - usage
     - registers in the tile
   * - 60, 110
     - 74.2%
     - 31 of the LLR store, 2 spare flops
   * - 70, 100
     - 73.0%
     - 64 of the LLR store, 2 spare flops
   * - 70, 120
     - 71.4%
     - 47 of the LLR store, 2 spare flops
   * - 70, 110
     - 70.8%
     - 41 of the LLR store, 4 of the sequencer
   * - 60, 90
     - 70.5%
     - 58 of the LLR store
   * - 50, 100
     - 68.5%
     - 47 of the LLR store
   * - 60, 100
     - 68.2%
     - 56 of the LLR store, 2 of the sequencer
   * - 70, 90
     - 67.4%
     - 29 of the LLR store, 11 of the partial sums
   * - 80, 110
     - 67.2%
     - none
   * - 80, 120
     - 67.1%
     - none

.. list-table:: Global-route usage of each layer, same run
   :header-rows: 1
   :widths: 50 50

   * - layer
     - usage
   * - M2
     - 44.55%
   * - M3
     - 47.70%
   * - M4
     - 36.31%
   * - M5
     - 28.42%
   * - M6
     - 21.28%
   * - M7
     - 7.15%
   * - all
     - 31.46%

The layout routed with no router violation in every run of the first pass. The busiest tile stands twelve points over
the block's and leaves less room for a later change in the copy array. On the release 1.3 layout, with the
derivative's own grid, the busiest tile is 76.1% at (60, 110) um, 1.9 points over the layout of the second sign-off
run, again with no overflow. The two more strap pairs take M7 tracks, and the ten busiest tiles stay in the copy
array at x = 50 to 90 um and y = 90 to 130 um.

.. image:: congestion_l8.png
   :alt: global-route congestion of the derivative at its first global route
   :width: 180

Power grid
~~~~~~~~~~

The derivative has a grid script of its own, ``flow/grid_l8.tcl``, which ``grid_script`` in ``flow/setup_l8.tcl``
names. It places the M7 and M9 straps from the derivative's own macros and keeps the rest of the block's grid. The
released levels keep ``flow/grid.tcl`` unchanged, since ``flow/setup.tcl`` names it, and the floorplan stage reads
whichever script the settings name.

Macros whose x spans overlap form a column, and the script finds the columns from the placed macros.

.. list-table:: Macro columns (x in um)
   :header-rows: 1
   :widths: 16 54 30

   * - column
     - macros and their x spans
     - shared span and its centre
   * - west
     - banks 0 to 3, 2.160 to 10.520
     - 2.160 to 10.520, 6.340
   * - middle
     - channel buffer, 66.690 to 75.050, over the traceback memory, 68.688 to 77.048
     - 68.688 to 75.050, 71.869
   * - east
     - banks 4 to 7, 114.804 to 123.164
     - 114.804 to 123.164, 118.984

A VSS and a VDD strap pair stands over the centre of each column's shared span on M7 and on M9. The pairs between two
columns are spread evenly at no more than the block's pitch of 10.8 um, in 7 intervals of 9.361 um from the west
column to the middle one and 5 of 9.423 um from the middle to the east. That gives 13 pairs on each layer, where the
block's rule of a 10.8 um pitch from a fixed offset gave 11 on this core.

.. list-table:: Supply straps of the derivative
   :header-rows: 1
   :widths: 14 36 50

   * - layer
     - straps
     - place
   * - M7
     - 0.544 um, 0.512 um apart in a pair
     - 13 pairs, one over each column's centre (x = 6.340, 71.869, 118.984 um) and the rest spread evenly between
   * - M8
     - 1.6 um, 1.6 um apart
     - the block's, every 10.8 um from an offset of 3.0 um, so at least two straps of each rail cross every macro,
       the lowest of which is 28 um tall
   * - M9
     - 1.6 um, 1.6 um apart
     - as M7, and the block's supply pins
   * - M1, M2, M5, M6
     - the block's
     - the cells' rails on M1 and M2, and straps every 5.4 um on M5 and M6
   * - macro grid
     - the block's
     - M5 straps every 2.16 um over each macro, with vias to its M4 supply bars and to M6

After pdngen the script checks that a strap of each rail on M7, M8 and M9 crosses every macro, and it stops the
floorplan stage otherwise.

The block's offsets did not suit this core. In the first sign-off run no M7 VDD strap crossed the east bank column,
and VDD dropped 3.04% there. The second run, with the M7 offset moved to 5.7 um, passed, but the M9 VSS strap
nearest the east column lay just west of it, and VSS dropped 1.93% at bank 5's centre, 0.07 points under the 2%
limit. Sign-off's analysis takes each macro's current in at one point at its centre, so the drop at a macro is set by
the path from that point up to M9. With a pair of each rail on M7 and M9 over each column's centre, that current
rises straight up rather than running along M6 to a strap beside the column.

.. list-table:: Static drop at the worst macro (estimate, limit 2%)
   :header-rows: 1
   :widths: 34 26 40

   * - run
     - grid
     - VDD and VSS
   * - first sign-off run, layout of commit 4e30983
     - the block's, M7 offset 1.2 um
     - 3.04% at bank 6 (118.984, 111.12), VSS under 2%
   * - second sign-off run, layout of commit de4c3cf
     - the block's, M7 offset 5.7 um
     - 1.55% at bank 2 (6.34, 111.12), 1.93% at bank 5 (118.984, 139.2)
   * - ``make l8-ir-place`` on the release 1.3 layout, placed
     - the derivative's
     - 1.29% at bank 2, 1.38% at bank 5
   * - release 1.3 sign-off run (``make l8-signoff``)
     - the derivative's
     - 1.29% at bank 2 (6.34, 111.12), 1.39% at bank 5 (118.984, 139.2)

Static drop before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power needs routed nets, so the sign-off command cannot judge the grid of a placed layout.
``make l8-ir-place`` estimates the static drop of the placed database in two steps, and with ``IR_STAGE=final`` it
reads the routed layout instead. ``flow/ir_power.tcl`` takes each instance's power at TT from its Liberty with one
toggle in ten cycles, and scales the logic to the workload's logic power of the second sign-off run, 10.09 mW
(72.98 mW less the macros' 62.89 mW). Each macro takes its own Liberty power plus the specification's assumed power,
as sign-off does, which comes to about 6.46 mW a bank. ``flow/ir_place.tcl`` then reads the layout's DEF with these
powers and with the sheet resistances of the platform's rules, where M8 and M9 have none and take M7's. It feeds both
nets over the M9 pins, as a parent would, and fails when either rail drops more than 2%.

The analysis joins an instance's supply pin to the nearest metal of its net, whether a via reaches it or not. The
script therefore looks for the vias on each macro's M4 supply bars first. A macro supply pin that no via reaches is
open and fails the estimate. A bar of a reached pin without a via of its own is joined inside the macro and is only
counted. On the release 1.3 layout 18 such bars, at the top and bottom of the macros, have none.

The analysis runs in OpenROAD rather than in the layout tool (``tools/README.rst``). With the libraries loaded, the
layout tool's analysis spreads a macro's current over all its supply metal, and on the routed layout of the second
sign-off run it read 0.33% on VSS. Without them it read 3.23%. Sign-off read 1.93%.

.. list-table:: Static drop on two routed layouts, by sign-off and by the estimate (estimate)
   :header-rows: 1
   :widths: 36 32 32

   * - layout, analysis
     - VDD, bank 2
     - VSS, bank 5
   * - second sign-off run, the sign-off command
     - 1.55%, 10.86 mV
     - 1.93%, 13.49 mV
   * - second sign-off run, ``make l8-ir-place IR_STAGE=final``
     - 1.55%, 10.85 mV
     - 1.93%, 13.48 mV
   * - release 1.3, the sign-off command (``make l8-signoff``)
     - 1.29%, 9.01 mV
     - 1.39%, 9.70 mV
   * - release 1.3, ``make l8-ir-place IR_STAGE=final``
     - 1.29%, 9.01 mV
     - 1.38%, 9.69 mV

The two agree within 0.01 mV on each rail, so nothing is left to explain at the 0.2 point level. The placed estimate
on the release 1.3 layout reads the same as the routed one, since the drop at a bank's centre is set by the grid
above the macro and the macro's own current.

The estimate's first form took one toggle in ten cycles without scaling and the macros at the assumed power alone, in
the layout tool. On the placed layout of commit de4c3cf it read 2.11% on VDD and 2.03% on VSS and failed, and on the
grid of the first sign-off run it missed the east column's lack of an M7 VDD strap. ``make l8-ir-place-fails`` places
the derivative on that grid (``tests/cases/ir/l8_first_grid.tcl``, the block's grid script with its M7 offset of 1.2
um) in a build folder of its own, and passes only when the estimate fails there. It read 3.04% on VDD (21.27 mV at
bank 6's centre), the figure that sign-off gave that grid, and 1.73% on VSS, and the strap check failed on 9 items
there.

The prune at L = 8
~~~~~~~~~~~~~~~~~~

At L = 8 the ranking grows to 16 candidates with a 15-input count, and the copy select to 8 slots with an 8:1 copy
multiplexer. The design review expected this to cost the prune about 100 ps against the +95.1 ps that it kept at
L = 6, and planned SLVT, duplicated select drivers and a restructured RTL to keep it in one cycle (design review,
case D2). None of these was needed. The 120 comparisons are registered in the leaf cycle as at L = 6, synthesis put
the count's adders and the select's drivers in SLVT unasked, and the repair split the select's fan-out.
``eco/l8_rtl.patch`` holds no timing change. SLVT takes 4.1% of the cells at the first synthesis and 3.2% on the
routed layout of the second sign-off run (``l8-check-slvt``), against the limit of 35%.

.. list-table:: Setup slack at SS by path class
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - placed, ``REPORT_STAGE=place make reports``, commit 170591a
     - routed, ``make reports`` on the second sign-off run's layout
   * - leaf cycle
     - +53.9 ps (the renormalization floor)
     - +42.8 ps (a leaf g-word)
   * - prune, metric update
     - +103.4 ps
     - +55.3 ps
   * - prune, copy into the partial sums
     - +138.2 ps
     - +96.9 ps

The worst path is in the leaf cycle at both stages, and the prune keeps more slack than the leaf paths.
``make reports`` uses the flow's extraction, which reads worse than sign-off's.

.. list-table:: Worst slack of the routed derivative
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - second sign-off run
     - release 1.3 layout
   * - setup at SS, flow
     - +42.8 ps (``make reports``)
     - +48.8 ps (after the ECO stage)
   * - hold at FF, flow
     - +12.0 ps (``make reports``)
     - +13.6 ps (after the ECO stage)
   * - setup at SS, hold at SS and FF, sign-off
     - +55.6 ps, +34.9 ps, +11.5 ps
     - +66.1 ps, +36.0 ps, +12.6 ps (``make l8-signoff`` of release 1.3)

Spare cells and tie cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries the block's spare clusters on a grid of its own (``flow/spare_plan_l8.tcl`` on top of
``flow/spare_plan.tcl``). Its 4 x 8 grid points stand 30.3 um by 30.8 um apart over the core, where the block's
3 x 7 would leave the corners 26.9 um from a cluster. The 14 clusters around the control units are placed as in the
block. Each cluster holds the block's 14 spares, and each tied input has a tie cell of its own (``spare_tie_loads``
1). With one TIEHI and one TIELO cell a cluster, the repair warned at every stage after the spares that 46 tie
outputs held too many pins, since it flags any tie cell shared by an input whose constant does not fix its cell's
output. With a tie cell for each input that warning is gone, for 64 um² of cells and no setup at placement (+53.0
to +53.1 ps).

.. list-table:: Spares of the derivative, ``l8-check-spares`` on the second sign-off run's layout
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - clusters
     - 46 (32 on the grid, 14 around the control units)
   * - spares
     - 644, 0.8% of the placed cells
   * - tie cells
     - 1,564 (34 a cluster), 1.9% of the placed cells
   * - farthest point of the core from a cluster (limit 25 um)
     - 21.6 um

What the first pass changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass needed no change to the RTL, and its fixes were to the flow, the settings and the bench. The last
three rows below followed it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - change
   * - ``frozen`` check
     - The check compares the ports and pin order with the base revision's routed layout, which the build folder of
       the first sign-off run did not hold. ``make l8-signoff`` and ``make l8-release`` now build it first.
   * - M7 straps
     - The first sign-off run had no M7 VDD strap over the east bank column. The M7 offset went from 1.2 to 5.7 um
       for the second run, and the grid of section Power grid replaces it.
   * - sign-off record
     - ``runs/signoff.csv`` had no row for the level. The second run wrote it with ``--record``.
   * - tie cells
     - A tie cell for each tied spare input, which removed the repair's standing warning.
   * - bench
     - A second decoding of ``distinct`` with early stop set catches the mutation of path 6's parity clock gate,
       which the bench of the first run missed (``eco/l8_tb.patch``).
   * - power grid
     - ``flow/grid_l8.tcl`` puts a pair of each rail on M7 and M9 over each macro column.
   * - placed drop estimate
     - ``flow/ir_power.tcl`` scales the logic to the workload's power and gives each macro sign-off's power.
       ``flow/ir_place.tcl`` runs in OpenROAD, fails on an unreached macro supply pin and reads sign-off's figures
       on the routed layout of the second run. ``make l8-ir-place-fails`` runs it on the first run's grid.
   * - path 7's parity clock gate
     - ``tests/cases/l8/last_slot.txt`` holds a DCI codeword whose sent path stands in slot 7 before a later CRC bit.
       The ``distinct`` run decodes it with early stop set, and ``make l8-mutate-changes`` catches the gates of paths
       6 and 7 held open and the ``ID`` bit of the list size, 3 of 3.

The derivative's functional ECO
-------------------------------

The level ``midge_pdec_l8_eco1`` adds the metric-gap check to the derivative's routed layout of release 1.3 with
every start cell in its place (Midge-PDEC specification, section Functional ECO of the derivative). Unlike the
metal-only ECO of the list size 6 levels, it adds cells: the changed RTL is synthesized by the block's own script,
and the stage copies the logic that differs into the routed database. ``make l8-eco1`` builds it into
``build/midge_pdec_l8_eco1`` from the derivative's ``final.odb``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - stage
     - script
     - what it does
   * - ``cones``
     - ``scripts/eco_cones.py``
     - Reads the derivative's synthesized netlist and the changed RTL's, and pairs their registers by RTL name
       through the synthesis register records. Both netlists are simulated on 16,384 vectors from the same values
       at every register output, macro output and input port. Every register input, clock gate enable, macro
       input and output port whose values differ, or that a new register reaches through gates, is a changed
       endpoint. The patch (``eco_patch.txt``) holds the changed RTL's cone of each changed endpoint, down to
       registers, macros and ports, the new registers with their clock nets, and the endpoints to reconnect.
   * - ``connect``
     - ``flow/func_eco.tcl``
     - Takes out every filler and lists them, adds the patch's cells, reconnects the endpoints and sweeps the gates
       of the old cones that then drive nothing. A cone reads each register or macro output of the layout through
       a buffer of its own placed at the driver, and each input port after the port's buffer. New cells start at
       the mean place of the cells that share their nets and are legalized, padded by a site, with every start cell
       locked, and the stage stops if a start cell moved. Each new register gets its clock leaf and scan link, and
       the changed nets are routed globally.
   * - ``route``
     - ``flow/func_eco_route.tcl``
     - Detailed routing, which keeps the wires that stand, as for the metal-only ECO, called again while its count of
       violations falls.
   * - ``eco``
     - ``flow/func_eco_repair.tcl``
     - Extracts, times both corners and repairs. The first round holds every cell and net that the change did not
       add or route, so that sizing and buffering land on the change's own nets. A second round repairs the rest
       of the block only where setup or hold is missed or a design rule broken. Cells that the repair adds or
       resizes are legalized with the others locked, and their nets routed again.
   * - ``final``
     - ``flow/func_eco_finish.tcl``
     - Puts each listed filler back where no cell stands, under its own name, fills the other gaps with new
       fillers (``ECO1_FILLER_*``), and writes the level's files, ``reports/frozen_except.txt`` and
       ``reports/eco_paths.rpt``.

On the metric-gap check the stage copied 641 gates and 79 registers, added 206 leaf buffers, swept 45 gates and
repaired with 63 buffers, so sign-off counts 989 cells added and 45 removed beside the derivative's 83,916, with none
moved or resized. Setup at SS fell from +66.1 to +55.0 ps on the sorter's path, and hold at FF from +12.6 to +11.2
ps (run record "Functional ECO of the derivative: the metric-gap check"). Three rules of the stage came from its
trials on that change:

- New cells placed at the mean of their nets packed where the sorter's and the traceback's nets meet, and the
  detailed route left 50 violations there. A site of padding on each side of every new cell spread them, and the
  route closed with none.
- Cones that read an input port straight from its pin failed sign-off's check that every port meets a buffer first.
  A cone now reads a port after the port's own buffer, or through a new buffer at the pin.
- With each new register on the nearest leaf of its tree, some took leaves that also clock macros, which are
  balanced earlier, and one leaf took 17 new loads, so ``clk`` skew reached 70.8 ps. Leaves are now taken within 8
  ps of the tree's mean arrival and three new registers a leaf. The last registers then stood up to 21 um from their
  leaf's nearest register, and one clock pin reached 59.4 ps of slew against 60 ps at sign-off, so a distance bound
  is the next rule to add.

The next functional ECO
~~~~~~~~~~~~~~~~~~~~~~~

1. Write the RTL change as a patch in ``eco/`` that applies after the level's own, keep every register's name,
   and keep new logic off the block's worst paths: a new register that copies a signal of the sorter, as
   ``walk_active`` does, keeps the sorter's fan-out as it was. Give the new level its design description, sign-off
   configuration and synthesis target, as for ``midge_pdec_l8_eco1``, with ``[frozen]`` starting from the previous
   level's ``final.def`` and keeping ``placement``.
2. Synthesize and run the ``cones`` stage alone. Its log names every changed endpoint. Compare them with the
   registers that the RTL change touches. The simulation can miss a change that only rare values show, so
   sign-off's ``equiv`` against the changed RTL's netlist is the proof.
3. Copy the level's block of the Makefile for the new level with its starting level, and run ``make`` on its final
   stage, its views and its own checks, then ``python3 scripts/frozen_except.py`` to list the swept gates in the
   configuration, and the sign-off command.

What to check:

- the ``connect`` log: no start cell moved, the cells added and swept, and the chain that each new register joins;
- ``reports/eco_clocks.rpt``: each new register's clock net and leaf. ``make l8-eco1-check-clock`` gives the skew
  over every ``clk`` register, and a leaf that clocks macros is never taken;
- the ``route`` stage and the repair's detailed route end with no router violation;
- the ``eco`` log: which misses the first round left, and whether the second round ran;
- ``reports/eco_paths.rpt``: the worst setup and hold paths through the added cells;
- sign-off's ``frozen`` (placement, pins, pin order, outline), ``equiv`` and ``crossings``, and the scan check.

The faster grade at 1.0 GHz
---------------------------

The level ``midge_pdec_final_1ghz`` is the ECO revision's function synthesized at 1.000 ns and placed and routed
afresh in the block's outline with the block's pins, macros and taps, from the base's floorplan as for the final
revision (Midge-PDEC specification, section Faster grade at 1.0 GHz). It was closed in one attempt, after a measured
run of the ECO revision's RTL at 1.0 ns set a budget for each class of paths (run record "Faster grade at 1.0 GHz").

Budgets
~~~~~~~

At placement, with ideal clocks and before repair, the measured run missed 1.0 ns by 142.9 ps. The port paths came
first: ``out_ready`` passed six RVT cells into the result unit's counters after its 625 ps budget, and
``in_ready`` and ``out_valid`` were gated by the core reset through its buffer tree. Then came the input buffer's
own next state into ``ready`` (-112.9 ps), the leaf loop (-72.7 ps), the prune (-53.5 ps, a chain of 13 RVT full
adders from the floor into the metrics) and the sorter's comparisons (-46.6 ps). Threshold voltage and sizing cannot
take six RVT cells or an adder chain under budget, so the port, prune and comparison classes were given to the RTL,
and the register, leaf and memory read classes to Vt and sizing. The
leaf loop and the prune stay one cycle each, since the decision feeds the next leaf's g and every prune sits on the
latency bound. No skew was budgeted: the tree is built for skew, and the clock check bounds it at 50 ps.

RTL changes
~~~~~~~~~~~

``eco/final_1ghz_rtl.patch`` holds these changes, each to a path of the measured run's placement report, with the
cycle count unchanged.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - change
     - what it does
     - path that gave the reason
   * - port reset
     - A second reset synchronizer, ``u_port_reset_sync``, gives ``port_rst_n``, which alone gates ``in_ready`` and
       ``out_valid``. Each of those ports is an AND of two flops next to its pin.
     - ``u_core_reset_sync.second_stage`` through the core reset's buffer tree to ``out_valid``, the worst path of
       the measured run's synthesis estimate
   * - ``out_ready``
     - ``out_ready`` selects between the next word and the held word of the output register, and goes into one
       flop, ``accepted``, from which the spare word, the queue release and the counters are decoded a cycle
       later. The words, ``out_valid`` and ``out_last`` at the pins are those of the ECO revision in every cycle.
     - ``out_ready`` to ``u_out.count_crc_fail``, -142.9 ps
   * - comparisons
     - Each pair's order is formed from one metric difference of the two paths and the leaf magnitudes, with one sum
       and one sign per order test, in place of the full candidate metrics compared afterwards.
     - ``small_stages[0]`` to ``u_sorter.precedes[63]``, -46.6 ps
   * - floor and count
     - The floor is chosen from the good-good order bits rather than from an add and compare of the metrics, and
       the slot hits come from a one-hot count tree.
     - ``u_sorter.floor[0]`` to ``u_sorter.metric[49]``, -53.5 ps
   * - select drivers
     - Four copies of the select and decision registers, one each for the LLR store, partial sum stages 0 to 7,
       stage 8 and the parity, kept apart from synthesis by ``dont_touch``, with the partial sums' ports widened.
     - ``u_sorter.precedes`` to the partial sums' stage bits, +1.9 ps, the prune copy class

The locked testbench passes on the grade's RTL and netlists, with coverage and mutants at its bars. ``make
fast-mutate-changes`` runs it on each of 23 mutations of the changed lines (Midge-PDEC verification, section
Mutants that survive).

Attempt 1
~~~~~~~~~

.. list-table:: Worst setup slack at SS in ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - measured run
     - attempt 1
     - change
   * - placement, worst class (ideal clocks, before repair)
     - -142.9 (port)
     - -34.1 (leaf)
     - +108.8
   * - placement, TNS
     - -2,385.6
     - -393.9
     -
   * - clock tree, after repair
     - +41.4
     - +30.3
     - -11.1
   * - routed, the flow's extraction
     - +40.2
     - +29.1
     - -11.1
   * - sign-off, setup at SS
     - +49.5
     - +43.0
     -
   * - sign-off, hold at FF and SS
     - +10.7, +32.4
     - +12.1, +32.2
     -
   * - sign-off ``electrical``
     - fails on ``out_valid``
     - passes
     -

The measured run met setup after repair as well, but with 9,821 cells changed in Vt alone, which took SLVT to 6.6%
of its cells, with ``out_valid`` driven from a gate straight onto its pin, which sign-off's ``electrical`` fails, and
with the drop over 2%. Attempt 1 reaches the routed block with SLVT at 4.4% of its cells. Its worst paths after
routing are the leaf loop and the prune, the classes that were given to Vt and sizing.

Utilization and Vt
~~~~~~~~~~~~~~~~~~

The first attempt's area budget was the 48% utilization limit: 10,075 um² of netlist cells and macros on the block's
core of 20,990 um², of which the macros take 2,036 um², so at most 432 um² of cells more than the measured run's
7,607 um² (45.94%). Attempt 1's netlist has 7,524 um² of cells (45.55%), since the comparisons from one difference
take fewer adders than the duplicated select drivers add. The floorplan stage's outline report and the floorplan
check read the synthesized netlist against the core, so they give the same figure at the floorplan, at placement
and on the routed grade. SLVT took 4.1% of the cells at placement
and 4.4% at sign-off (2,488 of 56,761, with 14,338 LVT and 39,935 RVT), against 35% allowed. The leakage at TT is
1.10 mW of the workload run's 72.60 mW.

Power grid
~~~~~~~~~~

At 1.0 GHz the macros set the drop, and on the block's grid the placed estimate read 2.01% on VDD under bank 3. M8
and the M9 straps are the block's supply pins, so ``flow/grid_1ghz.tcl`` strengthens the grid below them only: an M7
pair over the centre of each macro column beside the block's pairs, M5 straps over each macro at half the block's
pitch, and M6 straps over each macro joined to M7. The estimate then read 1.47% on VDD and 1.27% on VSS with the
logic's power taken from the workload at 1.0 ns, and sign-off read 1.47% on VDD and 0.90% on VSS, both at bank 4.
``make fast-check-supply-pins`` compares the hand-off LEF's supply pins with the ECO revision's, shape for shape.

.. image:: layout_final_1ghz.png
   :alt: routed faster grade, north at the top
   :width: 180

The picture of the routed grade is made by ``make doc/layout_final_1ghz.png`` at the scale of the other levels'. Its
macros, pins and cell rows stand where the final revision's do.
