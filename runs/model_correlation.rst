Timing models against the routed block
======================================

Release 1.0's integration notes said that its timing models, timed as a cell of a generated parent, read 34 to 74
ps more setup slack at SS than the block has on its own on ``in_*``, ``out_*`` and ``pt_*``, and up to 38 ps more
hold slack at FF, for a cause not settled. This record finds the cause from expanded paths, and records the first
runs of the check that now compares the models with the routed netlist.

The cause was not in the models. They were timed with ideal clocks, and the timer then moves a model's clock pin by
the model's own clock tree path. With the clocks propagated, the port delays moved from the block's reference
register to its clock pin, and the parent's parasitics joined to its ports, every port group of the model agrees
with the routed netlist within 2.6 ps in both revisions and both modes. The func models, abstract and SDC files
are written as in release 1.0 and came out byte-identical; the shift models are new.

How it was run
--------------

All runs were made on the routed databases of release 1.0, at commit 71268a6, "Keep a parent without derates among
the correlation's variants". Their ``final.v``, ``final.spef`` and ``final.gds`` had the SHA-256 sums of the
release 1.0 build. ``make check-models check-models-fails final-check-models final-check-models-fails`` ran the
check on both levels; each level's three rounds of four sessions took about 15 s, 50 s for both levels with the
failing case. The variants ran with the same script, one session for each corner:

.. code-block:: text

   FLOW_OUT=build/LEVEL CORRELATE_SETUP=netlist CORRELATE_VARIANT=V CORRELATE_CORNER=C SIGNOFF_MODE=func \
       (the timer, as CORRELATE_TIMER) flow/correlate.tcl      # V = ideal, spef_path, nominal; then the model for
                                                               # ideal and nominal

Three set-ups, in ``flow/correlate.tcl``:

a. ``block``: the routed block alone, with its sign-off constraints and its parasitics read before them, one corner
   a session, clocks propagated. The port delays count from the clock's arrival at a reference register, as the
   constraints give them.
b. ``netlist``: ``final.v`` and its parasitics as the instance ``u_block`` of a generated parent
   (``scripts/parent.py``) whose ports are wired straight to the block's pins. The parent creates ``clk`` and
   ``apb_pclk`` at its ports with no tree of its own and propagates them, so that each reaches the block's pin at
   0. Each port delay is the block's, moved to the pin by the reference register's arrival in the parent at that
   corner: late for a maximum input delay, early for a minimum one, the other way round for output delays. The
   parent keeps the block's derates, uncertainty, drivers (none on the clocks) and loads.
c. ``model``: the level's model as the same instance, with the same constraints and the arrivals measured in b.

Ideal clocks: the -215 ps at the model's clock pin
--------------------------------------------------

With the clocks left ideal (variant ``ideal``), the timer puts the model's ``min_clock_tree_path`` (215.08 ps at SS
for a rising clock of zero slew) at its clock pin as a negative clock network delay on the capturing edge. The base's
worst input path at SS:

.. code-block:: text

                   0.00    0.00   clock clk (rise edge)
                 500.00  500.00 v input external delay
   1.59   15.72    5.42  505.42 v in_first (in)
          15.72    0.00  505.42 v u_block/in_first (midge_pdec)
           0.00 1250.00 1250.00   clock clk (rise edge)
                -215.08 1034.92   clock network delay (ideal)
                 -30.00 1004.92   clock uncertainty
                        1004.92 ^ u_block/clk (midge_pdec)
                 -75.23  929.69   library setup time
                         424.27   slack (MET)

The setup arc, 75.23 ps, already holds the capturing register's own clock arrival, so the register is taken to
capture 215 ps before the edge plus its own arrival, while the block's budget of 500 ps counts from the late
arrival at its reference register, 276.8 ps. The model in that state read, against the block alone (a):

.. list-table:: Model with ideal clocks less the block alone, ps
   :header-rows: 1

   * - group
     - base, setup at SS
     - base, hold at FF
     - final, setup at SS
     - final, hold at FF
   * - ``in``, ``out_ready``, ``pt_in``
     - +64.1 to +64.2
     - +24.6 to +24.8
     - +54.2 to +54.7
     - +22.2 to +22.4
   * - ``in_ready``, ``out``, ``pt_out``
     - +28.9 to +29.6
     - +33.4 to +33.5
     - +23.7 to +23.8
     - +20.7 to +23.3
   * - ``apb_in``, ``apb_out``
     - +9.3, +3.1
     - +4.9, +2.4
     - +9.4, +3.2
     - +5.2, -0.3

This is the kind and size of optimism that release 1.0 listed: 34 to 74 ps at SS and up to 38 ps at FF, from a
parent whose set-up was not kept. The netlist with ideal clocks is no reference either: its tree then counts for
nothing.

The parent's parasitics: port nets must stay joined
----------------------------------------------------

Read with ``link_design -hier`` and ``read_spef -path u_block`` (variant ``spef_path``), the block's parasitics keep
the block's pin as the node of each port net, and the parent's port that drives the net is outside the network. The
timer then loses the port nets' resistance. The base's worst hold path at FF has no wire delay from the pin to the
input buffer:

.. code-block:: text

                 143.97  143.97 v input external delay
  12.60   33.80   15.65  159.61 v in_payload[7] (in)
          33.80    0.00  159.61 v u_block/input87/A (BUFx2_ASAP7_75t_R)

With the parent's own parasitics (``scripts/parent.py`` puts ``u_block/`` before every inner name and keeps the port
nets under the ports' names), the net keeps its resistance and the slew degrades along it:

.. code-block:: text

                 144.18  144.18 v input external delay
  10.70   33.57   10.69  154.87 v in_dci (in)
          37.77    5.88  160.76 v u_block/input18/A (BUFx2_ASAP7_75t_R)

The hierarchical read made the netlist 6.5 ps worse in hold at FF on ``in`` in the base (21.64 against 28.16 ps) and
7.2 ps worse in the final revision (13.07 against 20.27). A prototype session of this investigation, not kept in
the project, compared every port of the base: with the hierarchical read the model looked up to 14.7 ps optimistic
in hold at FF on ``in_rnti[13]`` and 15.9 ps pessimistic in setup at SS, and with the parent's own parasitics no port
differed by more than 5.6 ps either way and no group by more than 0.5 ps.

Derates: which arcs hold the block's
------------------------------------

Variant ``nominal`` sets no derates in the parent. Base, SS:

.. list-table:: Worst setup slack at SS, ps
   :header-rows: 1

   * - group
     - netlist, derates
     - model, derates
     - netlist, none
     - model, none
   * - ``in``
     - 362.79
     - 362.50
     - 403.79
     - 375.94
   * - ``out``
     - 248.59
     - 248.16
     - 289.08
     - 288.67

Without derates the netlist gains 41 ps on ``in`` and the model 13 ps, so the model's setup and hold arcs hold the
block's 5% (10% on macro paths). On ``out`` both gain the same 40 ps, so the clock-to-output arcs are nominal and take
the parent's derate, as any cell's delay does: the model's ``out_valid`` arc read 586.17 ps with the parent's 5%,
against 585.75 ps for the netlist's path. The parent therefore times the models with its own OCV derates on cell
delays, as the block's constraints do.

The block alone against the parent
----------------------------------

Set-up b differs from a by two things that the expanded paths show:

* The block's constraints drive ``clk`` through a BUFx2 at its port, the parent drives it ideally. Inputs read 2.6
  ps more setup slack at SS and 1.1 ps more hold slack at FF in the parent, in both revisions.
* An output's required time in the block counts from the reference register, whose clock path shares the trunk with
  the launching register, and the timer credits that shared path (base, ``out_valid`` at SS):

  .. code-block:: text

       26.92    1.76 1497.48 ^ u_engine.u_psum.g_path[1].g_stage[7].stage_bits[75]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                -30.00 1467.48   clock uncertainty
                 14.06 1481.54   clock reconvergence pessimism
               -625.00  856.54   output external delay

  A parent's output delay is a number against the pin and earns no such credit, so outputs read 11.4 ps less setup
  slack at SS and 6.8 ps less hold slack at FF in the base's parent (11.4 and 10.3 ps in the final revision's).
  What the models leave to the parent is that much tighter than the block's own figures, on the safe side.

The check
---------

``make check-models`` (``scripts/check_models.py``) compares c with b for every port group: setup at SS and hold at
FF, in ``func`` and in ``shift``. It passes when no group is more than 5 ps optimistic and none more than 25 ps
pessimistic. Model less netlist, in ps (positive: the model is optimistic):

.. list-table::
   :header-rows: 1

   * - mode
     - group
     - base, SS
     - base, FF
     - final, SS
     - final, FF
   * - func
     - ``in``
     - -0.29
     - +0.43
     - -0.48
     - +0.34
   * - func
     - ``in_ready``
     - +0.28
     - -0.22
     - -0.02
     - -0.09
   * - func
     - ``out_ready``
     - -0.23
     - +0.20
     - -0.10
     - +0.07
   * - func
     - ``out``
     - -0.43
     - -0.19
     - -0.10
     - -0.19
   * - func
     - ``pt_in``
     - -0.31
     - +0.33
     - -0.60
     - +0.24
   * - func
     - ``pt_out``
     - -0.28
     - -0.07
     - +0.03
     - -0.05
   * - func
     - ``apb_in``
     - -0.29
     - +0.11
     - -0.23
     - +0.10
   * - func
     - ``apb_out``
     - -0.19
     - -0.02
     - -0.20
     - 0.00
   * - shift
     - ``scan_in``
     - -2.63
     - +1.62
     - -0.34
     - +1.93
   * - shift
     - ``scan_out``
     - -0.43
     - -0.18
     - -0.36
     - -0.19

Both levels: ``MODEL CORRELATION PASS (20 groups, at most 5 ps optimistic and 25 ps pessimistic)``. What is left
on single input ports, up to 5.6 ps in the prototype on the long nets of ``in_rnti``, ``in_payload`` and
``in_log2n`` (pessimistic at SS, optimistic at FF), is the model's lumped pin capacitance against the port net's
resistance, which a Liberty pin cannot hold; the worst port of each group lies elsewhere.

``make check-models-fails`` cut every setup and hold value of the ``pt_in_*`` pins in the func models by 20 ps
(``scripts/cut_arcs.py``, 1,028 tables of 257 pins) and ran the model set-up on them. The check failed on that
group alone, as it must:

.. code-block:: text

   func   setup at SS  pt_in      input     324.32    326.93    346.62         19.69  FAIL: 19.69 ps optimistic
   func   hold at FF   pt_in      input      24.68     25.75     46.08         20.33  FAIL: 20.33 ps optimistic
   MODEL CORRELATION FAIL (2 failures, at most 5 ps optimistic and 25 ps pessimistic)

The final revision's cut models failed on the same group, by 19.40 and 20.24 ps. ``make check-scripts``, in CI, runs
the comparison on six written result sets: it passes the good one, fails an optimistic group, a pessimistic group
and a group without a path, and cannot run (exit 2) with a result missing or a line unparsed.

What the models leave to the parent, from the same runs, is in the integration notes, section Timing models.
