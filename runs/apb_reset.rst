APB reset mend at every level
=============================

Two faults of the APB unit stood at every level. After an APB reset alone, ``STATUS`` bit 0 read 1 and counter reads
ended with ``apb_pslverr`` in the first accesses after the reset, although the core had kept running. And an access
whose access phase was under way when ``apb_presetn`` fell completed at the next edge, with the APB logic in reset.
Release 1.6 mends both in the RTL of every level, lays the levels out again from it, and signs them off.

Causes and mends
----------------

The core-state synchronizer on ``apb_pclk`` (``u_apb.u_core_state_sync``) was cleared by the APB reset to the value
for a core in reset, so for two edges after the APB logic left reset it reported the core down. It is no longer
cleared by the APB reset. That synchronizer's delay had also held the configuration request back after an APB reset.
Without it the request reached the core before the core's receiver had left the APB reset, and a receiver ignores a
request that is already up when it leaves reset, so the update hung with ``clk`` at 8.75 and 10 ns. The
configuration and snapshot requests now wait four ``apb_pclk`` edges after the APB reset ends
(``release_delay``).

``apb_pready`` was a flop with a synchronous reset that drove the port, so it cleared only at the first edge after
``apb_presetn`` fell. The port is now the flop ANDed with the released APB reset, which falls with the pin, as
``in_ready`` and ``out_valid`` are gated by the core reset.

The RTL change is in ``rtl/pdec_apb.v`` alone. The patches of the final revision, the ECO revision and the
derivative's functional ECO were regenerated for its changed lines, and each level's sources apply as before.

The lowest clk
--------------

A figure run of the mended RTL (clk at 10 to 16 ns against ``apb_pclk`` at 10 ns, several phases, each reset alone
and both) found the configuration handshake deadlocked after a core reset alone from 14 ns on, in 3 of 19 phases at
14 ns and 10 at 16 ns, and nowhere at 10, 12 or 13 ns. The APB side raises its request at the fifth ``apb_pclk`` edge
after ``rst_n`` rises, and the core's receiver first samples it at its third ``clk`` edge, so the limit is 13.3 ns,
and 10 ns where the core's reset synchronizer resolves late. The specification therefore requires the ``clk`` period
to be at most four fifths of the ``apb_pclk`` period, 8 ns against 10 ns. After an APB reset alone, or both resets,
the update completed at every period tried up to 16 ns; by the RTL, the four-edge wait of the requests holds them
back long enough up to about 20 ns.

Tests
-----

The ``resets`` run gained two parts, written from the interface document, and is repeated from a power-up with
``clk`` at 8 ns, the slowest allowed, and at 10 ns. The sign-off command allows twelve runs to a bench, and five
levels have twelve, so the new parts went into the existing run. The first-edge exemption of the bench's
``apb_pready`` check during an APB reset was removed. On the RTL before the mend the run stopped at its first new read:

.. code-block:: text

   BENCH FAIL: resets: read of 008 set up at edge 1 after an APB reset: STATUS read 00000003 (pslverr 0),
   expected bit 0 clear with the core running (cycle 9920, time 12400000)

With the bench's stop taken out, every read at edges 1 to 4 failed at both clocks (counter reads with
``pslverr 1``), and all 16 cut accesses failed with ``apb_pready high once apb_presetn fell`` and ``the access
completed at the next edge``. On the mended RTL the bench passed at all six levels, with the ``resets`` run taking
0.7 to 1.5 s.

Layouts
-------

The base, the final revision, the faster grade and the derivative were placed and routed afresh from their mended
RTL by the unchanged flow. The ECO revision is again the final revision's routed layout changed by spare cells and
metal alone. The nets that its table reads carry new names in the new final revision, so each was found by its
function (``scripts/match_nets.py``) and proved over its cone: 10 of 10 identities hold (``make eco1-match``). Decode
and not ``apb_pwrite`` no longer stand on one net, so the status read became a NOR3, a NAND3 and an inverter of the
same cluster, and the held-state register joined the chain ahead of ``u_llr_store.source[21]``, 1 um away. The
derivative's functional ECO ran on the derivative's new layout. Its patch finder compares the two netlists by
simulation. With the 16,384 vectors of release 1.4, of which 4,096 give each bus a small value, it took the cone of
``u_apb.config_pending`` for unchanged, although a write of ``GAP_LIMIT`` now sets that register: the write needs
one address under four control bits, which none of those vectors held. The sign-off command's proof of that first
layout failed ("1 of 9745 registers' next states differ: u_apb.config_pending"), and the level's own proof ended
undecided, which its check takes as a failure. With 65,536 vectors, 40,960 of them of small bus values
(``scripts/eco_cones.py``), the finder found 173 changed endpoints, ``config_pending`` among them, and 665 cells, and the ECO swept 40 gates of the old cones
and 4,348 fillers, which ``scripts/frozen_except.py`` wrote into the level's configuration.

Synthesis maps the unchanged logic of the base differently after the change: 46,482 cells against 45,511, with
1,045 more inverters and 913 fewer OA332 cells, for 4 new flops and a few gates in the APB unit. The base's netlist
utilization rose from 43.97% to 44.17%.

Sign-off
--------

The build below was made in one clean clone of commit dcba9ee with ``build/`` a link to an empty folder, on a
machine of 15 cores and 47 GB, with the sign-off command 1.6d. ``make -j2`` built the six levels and their views
from the sources in 10 minutes, and ``make eco1-match`` proved the ECO table's nets on the new final revision. The
sign-off runs went in clones whose ``build/`` linked to that build, one clone a level, so that each recorded only
its own rows of ``signoff.csv``. Each release run ran at the commit that held its level's rows (36939a7 to 4fc2a5e,
which differ from dcba9ee in those rows, a CI target and documents alone). The base's and the final revision's rows were written by their
whole recorded runs of commit 9322d81, whose inputs for those levels are the same; the base's gave SIGNOFF PASS,
and the final revision's report was lost when its machine stopped. Each other level first had a recorded run of
the checks that give the figures (``--only bench,placement,routing,slack,exceptions,sdc,power,size --record``,
with its own ``--out``), whose rows were committed. Then every level had a whole run with the release bars
(``signoff run signoff/LEVEL.toml --release``), which compares its figures with those rows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  lvs          7 of 7 items passed, 328 s
   PASS  crossings    6 of 6 items passed, 465 s
   PASS  grid         7 of 7 items passed, 532 s
   PASS  electrical   13 of 13 items passed, 718 s
   PASS  parasitics   3 of 3 items passed, 722 s
   PASS  slack        42 of 42 items passed, 723 s
   PASS  corners      11 of 11 items passed, 723 s
   PASS  rtl          6 of 6 items passed, 796 s
   PASS  equiv        6 of 6 items passed, 801 s
   PASS  routing      6 of 6 items passed, 915 s
   PASS  coverage     3 of 3 items passed, 977 s
   PASS  bench        14 of 14 items passed, 1067 s
   PASS  macros       15 of 15 items passed, 1248 s
   PASS  power        4 of 4 items passed, 1251 s
   PASS  constrained  19 of 19 items passed, 1417 s
   PASS  clocks       16 of 16 items passed, 1417 s
   PASS  exceptions   3 of 3 items passed, 1417 s
   PASS  sdc          21 of 21 items passed, 1418 s
   PASS  ir           2 of 2 items passed, 1450 s
   PASS  gatesim      20 of 20 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 1636 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS midge_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS midge_pdec_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS midge_pdec_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS midge_pdec_final_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS midge_pdec_l8: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS midge_pdec_l8_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Release runs of release 1.6 against the rows of release 1.5
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - base
     - final
     - ECO
     - faster grade
     - derivative
     - after its ECO
   * - setup at SS, 1.5
     - +62.9 ps
     - +58.8 ps
     - +58.8 ps
     - +43.0 ps
     - +66.1 ps
     - +55.0 ps
   * - setup at SS, 1.6
     - +79.0 ps
     - +59.0 ps
     - +59.0 ps
     - +42.4 ps
     - +71.8 ps
     - +62.3 ps
   * - hold at FF, 1.5
     - +11.7 ps
     - +11.0 ps
     - +9.7 ps
     - +12.1 ps
     - +12.6 ps
     - +11.2 ps
   * - hold at FF, 1.6
     - +10.7 ps
     - +11.5 ps
     - +11.5 ps
     - +12.6 ps
     - +9.8 ps
     - +9.8 ps
   * - synthesized cells, 1.5 and 1.6
     - 45,511, 46,482
     - 47,435, 48,046
     - 47,417, 48,238
     - 48,014, 47,683
     - 69,361, 68,410
     - 69,109, 69,648
   * - power at TT, 1.5 and 1.6
     - 58.02, 58.16 mW
     - 58.26, 58.36 mW
     - 58.27, 58.36 mW
     - 72.60, 72.55 mW
     - 73.26, 73.17 mW
     - 73.39, 73.29 mW
   * - run time and checks passed, 1.6
     - 27 min, 29
     - 29 min, 30
     - 22 min, 30
     - 22 min, 30
     - 30 min, 30
     - 34 min, 30

Each release run's figures equal those of the recorded rows. The base has no ``frozen`` table, so it passes 29
checks. The runs of the levels at list size 6 went two side by side on 6 and 7 cores, the derivative's alone on 12,
with 41.7 GB in use at most.

The first release run of the derivative, beside the final revision's, was stopped by the kernel after 7 minutes
when the machine ran out of memory (48.1 GB in use), as the Makefile's note on the derivative's runs warns. The
final revision's run, held stopped for 2.5 minutes while memory was short, went on and passed. The derivative's two
release runs were then made alone on 12 cores, after the levels at list size 6.

While the runs of the ECO revision and the faster grade were under way, a forced remake of the pictures
(``make -B``) built every level again in the same build folder. Every ``final.def`` and synthesized netlist came
out equal by SHA-256 to the one that the earlier runs had judged, as the inputs listed in each run's report show,
and the GDS files differ only in their date stamps: with the stamps of the new base and final revision GDS set back
to 07:03:22 and 07:04:23, their SHA-256 equals the one that those levels' release runs listed. Each run's listed inputs equal the files of the build as it
now stands. In an earlier build, two builds of the final revision from the same sources differed in 24 lines of
detailed routing of one net. This build gave equal layouts both times.

Own checks
----------

The block's own checks ran by their make targets with ``CHECKED=final`` on the routed levels of the release build,
beside the sign-off runs and at low priority: ``make -k`` of the routed checks of the base, the final and ECO
revisions and ``eco1-masks`` in 5 minutes, then those of the faster grade, the derivative and the derivative after
its functional ECO in 17 minutes. Every target passed, each failing case by failing as it must. The figures that
changed are in the README's tables. The ones to watch:

.. code-block:: text

   clock tree: PASS clk skew 35.3 ps (limit 50) over 9605 flop clock pins, insertion delay 312.5 to 347.8 ps; ...
   clock tree: PASS clk skew 36.1 ps (limit 50) over 9664 flop clock pins, insertion delay 312.8 to 348.8 ps; ...
   frozen_except: signoff/midge_pdec_l8_eco1.toml lists the 40 swept gates and the count of 4348 fillers
   gds layers: PASS 13 of 44 layers changed (19/0, 20/0, 21/0, 25/0, 30/0, 35/0, 40/0, 45/0, 50/0, 55/0, 60/0, 65/0, 70/0); 16 fixed layers unchanged

The derivative's largest ``clk`` insertion delay at SS, 347.8 ps, and its ECO level's, 348.8 ps, stand 2.2 and
1.2 ps under the limit of 350 ps, where release 1.3's layout had 329.0 ps. The proofs of the ECO level's routed
netlist (``l8-eco1-equiv``) and of the faster grade's (``fast-equiv-final``) passed.

The mutations of each level's changed lines ran with ``make eco1-mutate-changes eco1-mutate-changes-fails
l8-mutate-changes l8-eco1-mutate-changes fast-mutate-changes``, on 4 cores beside the sign-off runs:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - target
     - caught
     - notes
   * - ``eco1-mutate-changes``
     - 11 of 11
     - the unchanged copy passed every run
   * - ``eco1-mutate-changes-fails``
     - 0 of 1
     - the no-op mutation survived and the script exited 1, as it must
   * - ``l8-mutate-changes``
     - 3 of 3
     -
   * - ``l8-eco1-mutate-changes``
     - 18 of 18
     -
   * - ``fast-mutate-changes``
     - 20 of 23
     - the three sorter mutations listed in the README survive, as in release 1.5

``make ci`` from a clean clone of commit 4fc2a5e with an empty HOME passed 44 of 44 targets in 12.5 minutes, with
``fast-mutate-changes`` sharing the machine. The sign-off draw of the faster grade left two survivors in its sorter,
which ``make fast-sorter-test-draw`` now catches in the sorter's unit bench (Midge-PDEC verification, section Sorter
of the faster grade).

What is open
------------

* The derivative's largest ``clk`` insertion delay at SS is 347.8 ps and its ECO level's 348.8 ps, against 350 ps.
* In ``func`` the ``clk`` period must be at most four fifths of the ``apb_pclk`` period. Above it the configuration
  handshake can hang after a core reset, which the bench shows at 14 ns and the specification states.
* The metastable cases of the reset synchronizers were argued from the RTL, not simulated.
* The layouts of release 1.5 are not rebuilt at commit f939842 in this record; ``eco/release_1_5`` holds their ECO
  table and terms.
* The macros' timing views are typical only, so paths through them, the power and the IR drop are estimates.
