Functional ECO of the derivative: the metric-gap check
=====================================================

The level ``midge_pdec_l8_eco1`` adds the metric-gap check to the derivative's routed layout of release 1.3, whose
``final.def`` (SHA-256 a6d949ab3bbc7ad9…) is the one that release 1.3's sign-off runs read. It was made by
``make l8-eco1`` from commit b0d35f3, in the working build and again in a clean clone, which gave the same
``final.def`` (SHA-256 fd00ea771652c373…). The figures below are from that build, and the sign-off figures from the
release run of release 1.4 (run record "Release 1.4").

Patch
-----

The changed RTL synthesized to 68,848 cells with 9,741 registers, against the derivative's 69,361 and 9,662. Synthesis
maps the whole design again, and the changed RTL's netlist differs from the derivative's in the structure of nearly
every cone, so no structural comparison finds the change: the first attempt, which compared cones gate by gate with
buffers and inverters taken out, marked 6,625 endpoints of the list size 6 revisions' first ECO, whose change touches
9. ``scripts/eco_cones.py`` therefore compares values. Both netlists are simulated on 16,384 vectors from the same
values at the registers, macros and ports, and any endpoint that a new register reaches is taken as changed. On the
same list size 6 case it found exactly the 9 endpoints. With independent random bits alone it missed ``apb_prdata``
bits 3 to 9 and ``apb_pslverr``, whose change shows only at address 0x00C, so a quarter of the vectors give every bus
one small value for all its bits, and the new registers' reach is added.

For the metric-gap check the patch holds:

.. code-block:: text

   eco_cones: 173 changed endpoints, 79 new registers, 641 cells copied

The 173 endpoints are the data and clock pins of the 79 new registers and the data pins of 15 registers of the
derivative: ``apb_prdata[9:0]``, ``apb_pslverr``, ``config_pending``, ``result_crc_fail``, ``out_data[2]`` and
``spare_data[2]``. These are the registers that the RTL patch adds or changes.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - stage
     - result
   * - ``connect``
     - 926 cells added: 641 copied gates, 79 scan registers and 206 leaf buffers (197 on register and macro
       outputs, 9 on input ports that had no buffer of their own); 45 gates of the old cones swept; 482,109 fillers taken out;
       1,111 nets to route again. No start cell moved. The legalizer moved 170 new cells more than 12 rows from
       their start, at most 12.5 um
   * - ``route``
     - 0 router violations in 84 s
   * - ``eco``
     - before repair: setup +37.6 ps, hold -10.1 ps (scan links into new registers and ``apb_pwdata`` into
       ``GAP_LIMIT``), slew broken. The first round, on the change's own cells and nets alone, met both with 52 hold
       buffers, 11 buffers and 4 resized cells, so the second round did not run. 0 router violations
   * - ``final``
     - 477,824 fillers put back under their names, 4,285 gave way to new cells, gaps filled with new fillers

The first attempt, without padding, left 50 router violations in the middle band at (71, 98) um, where new cells had
packed together; with a site of padding on each side of every new cell the route closed. An attempt with each new
register on the nearest leaf of its tree gave 70.8 ps of ``clk`` skew, since some leaves also clocked macros or took
up to 17 new loads; leaves within 8 ps of the tree's mean arrival, three new registers each, kept it at 30.4 ps.
Sign-off's ``electrical`` check failed on 26 ports that met the copied logic without a buffer in one trial, and the
cones now read input ports after their buffers.

.. list-table:: Cells and nets against the derivative's release 1.3 layout of 83,916 placed cells
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - sign-off ``frozen``
     - ECO stage
   * - cells_added
     - 989
     - 989 (926 at connect, 63 by the repair)
   * - cells_removed
     - 45
     - 45 swept gates, and 4,285 fillers that the check does not compare
   * - cells_resized
     - 0
     - 6, all of them cells that the change added
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 2,480
     - 1,243 named by the stages, whose wires they destroyed or whose pins changed

.. image:: ../doc/layout_l8_eco1.png
   :alt: the routed level with the nets that the change made (green) and routed again (yellow) and its new cells
   :width: 240

Clocks and scan
---------------

The 20 new ``apb_pclk`` registers share that tree's three leaves, 7, 7 and 6 a leaf. The 58 new registers on the
ungated ``clk`` tree took 20 of the 65 leaves whose registers are clocked within 8 ps of the tree's mean, three on
each of 19 and one on the last, and ``result_gap`` a leaf behind the result clock gate, as its synthesized netlist
gives it. The 20 ``apb_pclk`` registers joined chain 0, now 73 flops, and the 59 ``clk``
registers joined chains 3 and 5 to 10 after the nearest ``clk`` register, which are now 641 to 660 flops long. The
other chains keep 640. No chain mixes domains.

The leaves near the traceback's new registers filled up at three new loads each, so the later ones took leaves
whose nearest register stood 15 to 21 um away. ``walk_active[3]`` took a leaf 15.4 um off, whose wire then ran to it:
its clock pin has the latest arrival of the block, 339.2 ps at SS, which took the ``clk`` skew from 30.4 to 40.3 ps,
and 59.4 ps of slew at TT, against the 60 ps limit and the derivative's worst of 29.0 ps. Both pass, with little
margin on the slew. A trial with the same leaf rule, before the padding and the port buffers, read 30.4 ps of skew, so the
spread depends on where the legalizer puts the new registers. The next ECO
should bound a leaf's distance as well as its load, and give a register with no leaf in reach a buffer of its own
on the nearest leaf.

Timing
------

.. list-table:: Before and after the change
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - derivative, release 1.3
     - after the ECO
   * - setup WNS at SS, sign-off
     - +66.1 ps
     - +55.0 ps
   * - hold WNS at SS and FF, sign-off
     - +36.0 ps, +12.6 ps
     - +30.5 ps, +11.2 ps
   * - setup WNS, flow (SS)
     - +48.8 ps
     - +37.5 ps
   * - hold WNS, flow (SS and FF in one session)
     - +13.6 ps
     - +11.7 ps
   * - ``clk`` skew at SS, flops and macros (``check-clock``)
     - 30.4 ps, 21.8 ps
     - 40.3 ps, 21.8 ps
   * - clock slew at TT, worst pin, sign-off
     - 29.0 ps
     - 59.4 ps (limit 60 ps)
   * - worst setup through the new logic, flow
     -
     - +172.8 ps
   * - worst hold through the new logic, flow (SS)
     -
     - +46.0 ps

The block's worst path is still the sorter's, ``active[6]`` into ``floor[0]``, which lost 11.3 ps in the flow, as its
nets gained the leaf buffers' pins and were routed again. The worst path through the new logic is the limit sum:

.. code-block:: text

   Startpoint: u_traceback.decode_gap_limit[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_traceback.metric_ceiling[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
                         326.3  326.3   clock network delay (propagated)
        4   12.8  164.1  136.8  463.2 ^ u_traceback.decode_gap_limit[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    3.8   38.6   77.5  540.7 ^ eco1__072916_/Y (OR2x2_ASAP7_75t_R)
        1    2.3   32.1   29.9  570.6 v eco1__072917_/Y (INVx1_ASAP7_75t_R)
        1    2.3  102.0   59.8  630.4 ^ eco1__072919_/CON (FAx1_ASAP7_75t_R)
          ... seven more full adders' carries, 61 to 78 ps each ...
        1    1.8   93.0   51.9 1239.8 v eco1__079701_/SN (FAx1_ASAP7_75t_R)
        1    5.1  123.8   69.9 1309.7 ^ eco1__087877_/Y (OAI22x1_ASAP7_75t_R)
                  123.8    1.7 1311.4 ^ u_traceback.metric_ceiling[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                         1484.2         data required time
                          172.8         slack (MET)

A first version of the RTL took the sum straight into the flags' comparison, whose path had -33.9 ps at the first
repair of a trial ECO. The sum is now registered first, which the walk's 164 cycles allow.

Congestion
----------

The new cells went mostly into the middle band beside the sorter and the copy network, and along the channel from
the APB unit. In the 69 tiles of 10 um that hold new cells, global routing of the whole netlist used 42.0% of the
free tracks before the change and 45.3% after it, with no overflow. The tile at (70, 90) um took 175 new cells and
went from 68.0% to 81.1%, the block's busiest tile now, against 75.9% at (60, 110) before. It routed with no
violation.

.. list-table:: The busiest tiles that hold new cells, global route of the routed netlist
   :header-rows: 1
   :widths: 30 20 25 25

   * - tile (um)
     - new cells
     - before
     - after
   * - 70, 90
     - 175
     - 68.0%
     - 81.1%
   * - 60, 110
     - 22
     - 75.9%
     - 77.7%
   * - 70, 100
     - 63
     - 72.4%
     - 76.4%
   * - 60, 90
     - 29
     - 69.6%
     - 75.9%
   * - 60, 100
     - 47
     - 69.8%
     - 74.5%

What was not checked here
-------------------------

The new logic's paths at FF are read from the sign-off run only; the flow's ``eco_paths.rpt`` times SS. The copied
gates keep synthesis' sizes and Vt, and the repair changed only what missed.
