First metal-only ECO of the final revision
==========================================

The ECO revision ``midge_pdec_final_eco1`` adds the codeword-held register ``u_in_buf.holding``, its two-flop
synchronizer ``u_apb.u_busy_sync`` on ``apb_pclk``, STATUS bit 2 (``busy_seen``) and the ID 0x5044_4302 to the
routed final revision with spare cells, in metal alone. It was made by ``make eco1`` from the final revision with
spares after its whole sign-off run passed, whose ``final.def`` is the ``[frozen]`` start of the level, and the table
``eco/final_eco1_spares.tsv``. The terms that the new logic reads were found in the final revision's netlist by
``scripts/match_nets.py`` and are proved by ``make eco1-match`` (11 identities, for every value of up to 28 inputs).

Logic and spares
----------------

The core register reads ``reserved != 0`` through a ``NAND3x1`` of the three ``reserved`` outputs, which are
inverted, and ``first_beat | loading`` through a ``NAND2x1`` of the existing net ``~(taken & taken_first)`` and
``loading``'s output. An ``OAI21x1`` joins them under the released core reset that ``u_in_buf``'s registers see.
Both synchronizer stages take their data under the released APB reset that ``u_ack_sync`` and ``apb_prdata`` see.
Every new register stores the inverse of its next state, since a scan flop has QN alone, so that its output carries
the register's value under the register's name (``u_in_buf.holding``, ``u_apb.u_busy_sync.first_stage`` and
``second_stage``). STATUS bit 2 is the old data input of ``apb_prdata[2]`` XORed with a status read while
``busy_seen`` is 1, and ID bits 1 and 0 are their old data inputs XORed with the existing net
``decode & ~pwrite & select_id`` under the released reset. An XOR serves as an OR, or an AND NOT, because the old
data input is fixed (0 for bits 2 and 1, 1 for bit 0) whenever the new term is 1, which ``make eco1-match`` proves.
Fifteen spares were used:

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - cluster
     - place (um)
     - used
     - left
     - cells used
   * - r3c1
     - 52.8, 105.6
     - 5
     - 9
     - ``NAND3x1``, ``NAND2x1`` and ``OAI21x1`` for the next state, ``SDFHx1_0`` for ``holding``, ``BUFx4`` for the
       130 um net to the APB registers
   * - apb1
     - 80.1, 208.4
     - 8
     - 6
     - ``SDFHx1_0`` and ``SDFHx1_1`` for the synchronizer, ``NAND2x1`` and ``OAI21x1`` for their data inputs,
       ``NAND3x1``, ``INVx1`` and ``NOR2x1`` for the status read, ``XOR2x1`` for bit 2
   * - apb2
     - 80.1, 196.0
     - 1
     - 13
     - ``XOR2x1`` for ID bit 0
   * - apb0
     - 92.1, 203.0
     - 1
     - 13
     - ``XOR2x1`` for ID bit 1

The other 31 clusters keep their 14 logic spares each, so 475 of the 490 are left (``make eco1-check-spares``).

Scan
----

``holding`` joins chain 8 between ``u_engine.u_llr_store.source[8]`` and ``source[5]``, 4 um from its cluster, on
their ungated clock leaf and scan enable. The synchronizer's stages join chain 0, one after the other, between
``apb_prdata[0]`` and ``u_ack_sync.first_stage[1]``. Chain 0 now holds 53 flops and chain 8 514, and the other
chains 513 or 514 as before. ``make eco1-check-scan`` traced all 16 chains and shifted each true to its length and
inversion:

.. code-block:: text

   scan chains: PASS 7757 scan flops, each on one of 16 chains of 53 to 514 flops, 16 of them ending in a gate on
   scan_en; 8 flops without scan, 102 spare flops off the chains; every chain shifted 97 or more bits out true to
   its length and inversion in 610 cycles

The first table put ``holding`` after ``source[9]``, into a register on a clock-gated leaf of ``u_llr_store``.
Its clock arrived 26 ps after ``holding``'s, and the new scan link had 5.7 ps of hold at FF with the flow's
extraction, where sign-off reads a few ps less. Moving it between two registers of its own leaf gave 17.7 ps.

Wiring and masks
----------------

57 pins were connected anew and 38 nets routed again: the 15 new nets and 23 existing ones, which are the nets the
spares read (8), the old data inputs of ``apb_prdata[2:0]`` (3), two scan links, two resets, the two clock leaves,
two scan enables and the four tie nets that the used inputs left. Detailed routing kept every other wire and ended
with no violation. ``make eco1-masks`` compared the two GDS files: no cell was added, removed or moved, no cell's
layout changed, and the shapes changed on M1 to M7 and V1 to V6 alone. M1 changed only in the landing pads of the
new and removed V1 vias.

.. list-table::
   :header-rows: 1

   * - layer
     - added
     - removed
   * - M1 (19/0)
     - 112
     - 92
   * - V1 (21/0)
     - 112
     - 92
   * - M2 (20/0)
     - 540
     - 422
   * - V2 (25/0)
     - 201
     - 137
   * - M3 (30/0)
     - 561
     - 347
   * - V3 (35/0)
     - 137
     - 53
   * - M4 (40/0)
     - 355
     - 121
   * - V4 (45/0)
     - 75
     - 17
   * - M5 (50/0)
     - 177
     - 34
   * - V5 (55/0)
     - 23
     - 3
   * - M6 (60/0)
     - 59
     - 5
   * - V6 (65/0)
     - 16
     - 0
   * - M7 (70/0)
     - 24
     - 0
   * - well to V0, implants, threshold layers, outline, M8, M9
     - 0
     - 0

.. image:: ../doc/layout_eco1.png
   :alt: the ECO revision with the new nets (green) and the nets routed again (yellow) over its cells
   :width: 240

Timing
------

The table compares the final revision with spares, as its own whole sign-off run gave it, with the ECO revision. The
flow's figures come from ``make reports`` on each level (one corner a session, the flow's extraction). The sign-off
figures of the first table come from the ECO revision's first whole run, whose routing differs from the final
table's in the core register's and the synchronizer's data nets alone. Those of the final table come from the
release run of release 1.2 (commit a105e74), whose ``make signoff`` and ``make release`` gave the same figures
(run record "Release 1.2").

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure, ps
     - final revision with spares
     - ECO, first table
     - ECO, final table
   * - setup at SS, sign-off
     - +58.8
     - +58.8
     - +58.8
   * - hold at FF, sign-off
     - +11.0
     - +10.5
     - +9.7
   * - setup at SS, flow
     - +42.3
     - +42.3
     - +42.3
   * - hold at FF, flow
     - +10.9
     - +10.7
     - +10.0
   * - worst setup through the new logic, flow
     -
     - +617.1
     - +636.1
   * - worst hold through the new logic, flow
     -
     - +16.2
     - +16.3

No path through the new logic comes near the limits, and no buffer was needed for hold. The block's worst paths are
those of the final revision: the sorter's leaf paths for setup and a port input for hold.

The worst setup path through the new logic is the core reset into ``holding``, at SS with the flow's extraction
(``reports/eco_paths.rpt``). The data path from ``taken_first`` has +943.1 ps, and the crossing into the first
synchronizer stage +1043.7 ps against its 1.25 ns bound.

.. code-block:: text

   Startpoint: u_core_reset_sync.second_stage$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: spare_r3c1_SDFHx1_0 (rising edge-triggered flip-flop clocked by clk)
   Fanout    Cap   Slew  Delay   Time   Description
                         287.5  287.5   clock network delay (propagated)
        1    0.6   25.6   66.2  353.7 v u_core_reset_sync.second_stage$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
        1    0.5   15.6   15.7  369.4 ^ _052291_/Y (INVx1_ASAP7_75t_R)
        8    8.5  108.7   69.2  438.6 ^ u_core_reset_sync.u_bypass/Y (AO22x1_ASAP7_75t_L)
        4   11.7   84.1   74.2  512.9 v _052294_/Y (INVx2_ASAP7_75t_R)
        6   15.1  127.4   89.3  602.1 ^ rebuffer2954/Y (INVx2_ASAP7_75t_R)
       22   24.0  107.5  110.4  712.6 ^ rebuffer2956/Y (BUFx4_ASAP7_75t_R)
       14   15.0  119.6  100.1  812.6 ^ rebuffer4716/Y (BUFx2_ASAP7_75t_R)
        1    0.7   34.1   25.1  837.7 v spare_r3c1_OAI21x1_0/Y (OAI21x1_ASAP7_75t_L)
                   34.1    0.1  837.8 v spare_r3c1_SDFHx1_0/D (SDFHx1_ASAP7_75t_L)
                         1473.8         data required time
                          636.1         slack (MET)

The worst hold path through the new logic is the synchronizer's first stage into its second, +16.3 ps at FF. The
worst hold path of the block, ``apb_pwdata[1]`` into ``u_apb.early_stop``, lost 1.1 ps to 10.0 ps with the flow's
extraction, because the APB clock leaf that it shares with the new stages was routed again. Sign-off gives the same
path +9.7 ps at FF in the release run, against +11.3 ps in the final revision, and it is the level's worst hold
path there too. Setup at SS is the final revision's +58.8 ps.

Sign-off
--------

The first whole sign-off run, on a table whose new registers took their next state at D, failed ``rtl`` alone:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3210 s
         fail registers: 4 of 7765 registers' next states differ from the RTL: u_apb.apb_prdata[2],
         u_apb.u_busy_sync.first_stage, u_apb.u_busy_sync.second_stage, u_in_buf.holding

Their QN nets bore the RTL registers' names and carried their inverses, and the check takes a register's output net
for the register where the instance names differ, so it compared inverted next states (``apb_prdata[2]`` reads the
second stage). ``equiv`` against the resynthesized netlist had passed. The table now stores each new register's
inverse, with the same number of spares, so that each named net carries its register's value.

On the final table, the sign-off command's logic checks passed, run with ``--only rtl,equiv,crossings,frozen,
structure`` on the same database (its ``final.def`` is byte for byte the one built here):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   SIGNOFF PARTIAL midge_pdec_final_eco1 (not signed off): 5 passed

The first whole run also failed ``record``, since ``signoff.csv`` had no row for the level, which a run with
``--record`` writes. The first run's other 28 checks passed, ``frozen`` with ``base_layers``, ``slack``, ``drc``,
``lvs``, ``routing``, ``gatesim``, ``bench`` and ``mutants`` among them.

The whole sign-off run of the final table is the release run of release 1.2 (commit a105e74), built from a clean
clone. ``make signoff`` and then ``make release``, with the release bars, both passed every check of the level, and
the figures of the two runs are the same (run record "Release 1.2"):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS midge_pdec_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: ECO revision, final table, release run of release 1.2
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup WNS at SS, ``func``
     - +58.8 ps
   * - hold WNS at SS and FF
     - +33.3 ps, +9.7 ps
   * - latency and interval, N = 512, K = 164
     - 2,048, 2,043 cycles
   * - coverage, lines and branches
     - 100%, 99.8%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
   * - placed cells, cells added, moved, removed and resized against the final revision
     - 56,316, 0, 0, 0, 0
   * - DRC and router violations
     - 0, 0
   * - static IR drop (estimate)
     - 1.61%
   * - power on the workload run, TT (estimate)
     - 58.27 mW

The block's own checks passed on the final table: ``eco1-check-scan``, ``-known-netlist``, ``-slvt``,
``-passthru``, ``-pins``, ``-spares`` (15 used), ``-clock`` (clk skew 28.8 ps, insertion 277.3 to 306.1 ps),
``-views``, ``-models`` and ``-models-fails``, ``eco1-match`` (9 identities) and ``eco1-masks``.
