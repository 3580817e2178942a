Design review
=============

Before design work, the plan of Midge-PDEC was checked against the requirements alone by working concrete cases
through it and recomputing its budgets. Every fault in the table was shown with a failing case, and the plan was
fixed for each before the RTL was written. The checks confirmed the SC schedule of 1,664 cycles, the latency total of
2,197 cycles for a codeword that finds the decoder idle, the 62 bank words at N = 512, the lazy-copy pointers under
lockstep (a prune inside a subtree included), the absence of memory port conflicts, the macro sizes and band heights,
the pin counts of every edge and the bank read path.

The test column names the testbench runs (``+test=NAME``) or the run and check that cover each case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Codeword B loads while A decodes and then waits for A, so its status word comes about 4,330 cycles after its
       last beat against the bound of 2,300. Paced traffic never shows it.
     - high
     - ``in_ready`` is held low on a codeword's last beat until its decoding can start at once.
     - workload, paced (``FIGURE latency_cycles``, goal ``bench_max_latency_cycles`` at most 2,300)
   * - R2
     - A frozen bit adds a penalty to one path (metrics 0, 3, 7 become 25, 3, 7), so the survivors are out of order
       at the next information bit. Ranking against an ordered list gives three candidates rank 1, leaves slots
       empty and renormalizes to the wrong metric.
     - high
     - All candidates are ranked on a strict key, survivors are written in rank order, and metrics are renormalized
       to rank 0.
     - reorder
   * - R3
     - Ranking 16 candidates in the prune cycle takes about 1.14 ns against about 1.14 ns available at SS after
       uncertainty, OCV and setup.
     - high
     - The 120 comparisons move into the leaf cycle. The prune cycle keeps the count, slot assignment, fan-out and
       copy. SLVT is used on these paths only.
     - placed and routed timing at SS with the prune path listed (runs, prune path record), sign-off slack
   * - R4
     - In the final revision, marking a path whose CRC bit disagrees with a worst metric still leaves eight
       agreeing survivors, because exactly one child of each parent agrees. Early stop never fires, and noise is
       reported as decoded. Renormalization also erases the mark.
     - high
     - Survivors are selected on true metrics, and a per-slot alive flag is then cleared where the CRC bit
       disagrees. Dead slots rank last and are never parents, and decoding stops when none is alive.
     - final revision runs of mix (noise-only and wrong-RNTI codewords) and of every run with ``EARLY_STOP_EN``
       clear, which come with the final revision
   * - R5
     - ``rst_n`` falls between edges while ``in_valid`` and ``in_ready`` are high. ``in_ready`` is a synchronously
       reset flop, so the beat is taken at the next edge while the buffer is cleared. ``out_valid`` fails alike.
     - high
     - ``in_ready`` and ``out_valid`` are gated by the asynchronously asserted reset.
     - resets
   * - R6
     - An APB counter read waits for the core's acknowledge when ``rst_n`` falls and hangs. After a reset of one
       side, the core's configuration and the APB registers disagree until the next write.
     - medium
     - Each reset is synchronized into the other domain. Core-state accesses end at once with ``apb_pslverr``, and
       the configuration is sent again after either reset ends.
     - resets, apb
   * - R7
     - ``in_log2n`` = 15 swallows 4,096 beats, 10 overflows a buffer half, 0 to 2 wrap a beat counter, an early
       ``in_first`` shifts every later codeword, and an 8-bit A + 24 wraps past the K checks.
     - medium
     - Codewords are framed by ``in_first``. N, K (in 9 bits), K <= N and the unfrozen count are checked before any
       count is loaded, and writes stay in the codeword's half of the channel buffer.
     - header_errors
   * - R8
     - Turning the channel buffer a quarter turn leaves its horizontal M4 supply pins parallel to the M5 straps and
       unconnected. The traceback memory blocks M4 across 42 um of the south band, so the pass-through cannot
       cross it on M4.
     - medium
     - Macros are placed R0 or MY only, and the pass-through crosses the traceback memory on M6.
     - placement runs, CI floorplan check
   * - R9
     - ASAP7 has no multiplexer cell, so each copied bit costs about seven cells. The copy network alone is about
       28,600 cells, and a list of 8 comes to about 60,000 cells rather than 48,000.
     - medium
     - The estimate is corrected, and ``LIST_SIZE`` is set after the first synthesis within the accepted 6 to 8.
     - first synthesis run, CI
   * - R10
     - The utilization basis mixed netlist cells with placement and clock buffers, so the final revision would fail
       a placed 48% although its netlist is at about 46.5%.
     - medium
     - Utilization is defined on the netlist plus macros over the core area, for both 44% and 48%.
     - placement runs, CI utilization check
   * - A
     - The list has no defined starting state. If all eight slots start equal and active, every prune keeps copies
       of one path, and the list decodes as plain SC.
     - high
     - Only slot 0 is active at the start of a codeword, and inactive candidates rank after every active one.
     - distinct
   * - B
     - A header error that arises while a codeword is decoding has nowhere to wait for its turn at the output.
     - medium
     - A four-entry result queue keeps the arrival order, and ``in_ready`` is low while fewer than two entries are
       free, since one beat can end two codewords.
     - header_errors
   * - C
     - An early stop could be sent with or without payload words, and the two revisions could disagree.
     - low
     - An early stop gives the status word alone, as fixed in the interface of the base revision.
     - final revision runs, which come with the final revision
   * - D
     - The first codeword after a core reset would decode with the default configuration rather than the
       programmed one.
     - medium
     - ``in_ready`` stays low after a core reset until the configuration update has arrived.
     - resets
   * - E
     - A core reset would drop the soft bits in the pass-through stages, which belong to other blocks.
     - medium
     - The pass-through flops have no reset, so the bus keeps its two-cycle delay through a reset.
     - passthru, resets

Final revision
--------------

The final revision's drop changes the architecture, so it was reviewed in the same way before its RTL was written,
against the requirements, the specification and the interface alone. Three reviews each hunted one kind of failure
across the drop: ordinary decoding, limits, errors and mode changes, and the budgets of timing, area and latency.
They recomputed the latency of 2,197 cycles and the other sizes' budgets, the interleaver property that the checks
rely on (every CRC bit comes after each payload bit on which its parity depends, for every K), the syndrome terms,
the prune path (the parity update has the depth of the partial sums' update gate, and the agreement bits are formed
in the leaf cycle) and the area (about 2,000 cells, 45.1 to 45.6% of the frozen core against 48%).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - Slots whose CRC bit disagrees rank after every alive one, as the plan had it. Once at most L/2 slots are
       alive, both children of each survive and the agreeing one always stays, so a checked bit acts as a frozen
       bit and detects nothing, and every path left at the end passes the CRC. At N = 512, A = 140, 20 of 600
       valid codewords at 1 dB came back ``DECODED`` with a wrong payload, and 117 of 200 noise-only codewords
       ``DECODED``, against none in the base.
     - high
     - The alive flags take no part in the ranking, so the list is the base's. A codeword stops when no slot is
       alive, the base's ``DECODED`` results stay as they are, and its ``CRC_FAIL`` results become early stops.
     - early (noise-only and wrong-RNTI codewords stop, valid ones decode as the base), model check
   * - F2
     - The walk of the interleaver table holds one entry and moves on when it is used. Where two information leaves
       follow each other (71 times at N = 512, K = 164), the sequencer waits, up to 181 cycles in all, so a checked
       codeword takes 2,229 cycles or more against the base's 2,048.
     - high
     - The walk holds the entries of the next two information bits.
     - early_workload (``FIGURE latency_cycles``)
   * - F3
     - The expected syndrome is to be loaded at the start but formed during the walk. Loaded before it is formed,
       the parities are wrong, and the correct path is removed.
     - medium
     - The parity registers start at 0, and the expected syndrome is added to every slot in one cycle once formed.
       The updates are linear, so the result is the same. The first checked CRC bit waits for it.
     - early (valid codewords decode as the base)
   * - F4
     - The claim that the checks never remove the base's ``DECODED`` path did not follow: with slots ranked last, the
       places that a check frees go to other paths, and the list can lose the base's path later. The interface
       also selected after the last information bit and the specification after the last leaf, which differ where
       frozen leaves follow the last information bit (12 of 400 codewords at N = 32).
     - medium
     - With the fix of F1 the list is the base's, so the claim holds by construction, and the interface gives the
       base's result for a codeword that is not stopped.
     - early (valid codewords of several sizes against the base's results)
   * - F5
     - At small N the walk makes the sequencer wait for skipped entries (N = 32, K = 32: about 100 cycles more than
       the base's 289), against the claim that the base's cycles hold for every N and K.
     - medium
     - The specification gives the checked latency and its bound for every N and K. The model's cycle count
       includes the walk.
     - model cycle count, early
   * - F6
     - ``EARLY_STOP_EN`` applies from the start of a decoding, which no port shows, and a value arriving at that
       edge is undecided.
     - medium
     - The value at the edge where the last beat is taken applies. One that arrives in the three cycles before the
       decoding starts may or may not apply, and ``STATUS`` bit 1 shows the updates, including those after a reset.
     - early_enable
   * - F7
     - The documents do not say when a result takes its entry in the result queue, so a stopped codeword could find
       the queue full behind two header errors.
     - medium
     - A codeword takes its entry when its last beat is taken, and a header error at its failing beat.
     - early_queue
   * - F8
     - The timing of an early stop is not given, nor that it ends the walk. Deciding it from the flags written in
       the prune cycle would add six or seven gates to the prune path.
     - medium
     - The stop is decided from the registered flags in the cycle after the prune, that cycle's work is dropped,
       and the walk ends. The run records give the cycles.
     - early_workload, early_resets
   * - F9
     - Figures that do not add up: macro areas of 275 and 344 um² (280.9 and 351.1), a 2.16 um margin on every side
       (only west and east), a size table total of 60,500 (60,600), an interval of about 2,200 (2,043 measured).
     - low
     - Corrected.
     - none needed

Derivative at list size 8
-------------------------

The derivative at list size 8 changes the list size, the floorplan and the load of a sign-off run, so it was reviewed
in the same way, against the requirements, the specification with its section on the derivative, and the released
block's run records and scripts. The review recomputed the derivative's size
(66,549 synthesized cells at L = 8, 43% more logic than at L = 6, about 80,000 placed cells), its outline (about
13,200 um² of netlist cells and macros, a core of about 121 x 247 um), the prune path at 16 candidates, the spare
grid's reach and the memory and time of the sign-off runs. The flow makes the die exactly twice as tall as wide,
about 125.8 x 251.5 um at the estimate, so the die is taken from the floorplan stage's report rather than from the
estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - A sign-off run of the derivative needs about 26 GB, scaled from about 18 GB for a released level's run at
       56,316 placed cells. Started beside another level's run, as ``make signoff`` starts the released levels, the
       two come to 44 to 46 GB of the machine's 47 GB, where the kernel has already stopped a run. One level at a
       time, ``make signoff`` and ``make release`` of four levels take about 350 minutes.
     - high
     - The derivative's run goes alone, on at most 8 cores, with the memory in use read every 30 s
       (``make l8-signoff``, ``make l8-release``). ``make signoff`` runs it after the three released levels. The
       derivative is released on its own, in release 1.3, with a rebuild of the three released levels that must
       give release 1.2's netlists, DEF and SPEF, so that their sign-off stands.
     - the derivative's first sign-off run with its peak memory: 28.0 GB, and 30.5 GB in the second, alone on 8
       cores (runs record "Derivative at list size 8, first pass"); the rebuild's SHA-256 comparison, equal to
       release 1.2 (same record)
   * - D2
     - At L = 8 the ranking of 16 candidates (a 15-input count against an 11-input one), the select of 8 slots and
       the 8:1 copy add about 100 ps to the prune path, which kept +95.1 ps at L = 6 with the flow's extraction. A
       second prune cycle would close the path but take the latency at N = 512, K = 164 to 2,212 cycles, so the
       latency would depend on the list size, which the requirements rule out.
     - high
     - No second prune cycle. SLVT goes onto the count, the select tree and the copy multiplexer, the select drivers
       are duplicated for each slice of the copy array, and any restructuring of the RTL goes into
       ``eco/l8_rtl.patch``. The path is timed on the first placed database, before the outline is fixed.
     - placed timing at SS with the worst prune path in full: +103.4 ps for the metric update and +138.2 ps for
       the copy, with no restructuring; sign-off setup +55.6 ps (runs record "Derivative at list size 8, first
       pass"); the derivative's ``workload`` run at 2,048 cycles of latency and 2,043 of interval
   * - D3
     - ``make ci`` took 17 minutes with 27 targets at release 1.2 on 6 job slots. A fourth bench with coverage and
       mutants, and a third placed level about 1.45 times the base's, would take it past 20 minutes.
     - medium
     - The derivative's bench joins CI. Its layout joins only if the measured time allows.
     - ``make ci`` timed from a clean clone with an empty HOME: 15 minutes with the derivative's bench, 29 targets
       passed, and 24 minutes with its layout too, which therefore stays out (runs record "Derivative at list size 8,
       first pass")
   * - D4
     - A parameter branch for L = 8 in ``rtl/`` would move the context of the final and ECO revisions' patches, which
       edit the modules that use ``LIST_SIZE`` and the line of the ID. The released levels' sources would then no
       longer build, and the base's synthesis would run again.
     - medium
     - The derivative has patches of its own, ``eco/l8_rtl.patch`` and ``eco/l8_tb.patch``, which make applies after
       the ECO revision's to a copy, and case files of its own in ``tests/cases/l8/``. ``rtl/``, ``tb/``, the case
       files at list size 6 and the released patches are unchanged.
     - rebuild of the three released levels, netlists, DEF and SPEF compared with release 1.2's by SHA-256: all
       equal (runs record "Derivative at list size 8, first pass")
   * - D5
     - The released spare grid of 3 x 7 clusters on a core of about 121 x 247 um leaves the corners about 26.9 um
       from a cluster, so the spare check's 25 um fails, and the 560 spare cells are 0.7% of 80,000 placed cells.
     - low
     - The derivative's grid is computed from its core, 4 x 8 points (``flow/spare_plan_l8.tcl``), which reach
       every point within about 21.7 um. With the rings of the control units that gives 46 clusters of the block's
       14 spares, 644 in all, 0.8% of the placed cells. Each tied input has a tie cell of its own, so the repair
       leaves the tie nets without a warning. The released levels keep their clusters.
     - ``l8-check-spares`` on the placed and the routed derivative: every point within 21.6 um (run record
       "Derivative at list size 8, first pass")

Functional ECO of the derivative
--------------------------------

The metric-gap check changes the derivative's function after its release, as an ECO of its routed layout, so it was
reviewed in the same way, against the requirements, the specification with its section on the functional ECO, and
the released project. The review found that the selected metric is never below the smallest active one, so the
unsigned gap cannot wrap; that all eight slots are active after three information bits; that with ``EARLY_STOP_EN``
dead slots keep their place in the list, so the near-RNTI path is still caught; that status word bit 2 and address
0x00C are free in release 1.3, where the bench tests 0x00C as unmapped; that the configuration value widens under its
qualified crossing; that false detections stood 127 above the best slot and right results 0 to 38 in the model's
short run; and that the netlist stays within a point of 43.96% utilization, with room in the south band and the
north-east corner.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - A new flop clocked from the nearest leaf: the ``GAP_LIMIT`` register on ``apb_pclk`` sits beside ``clk`` flops
       of the APB unit's core side, and a GAP result flop in the south band lands on the payload capture gate, which
       pulses only during the walk, so a codeword with gap 127 and limit 64 carries the previous codeword's GAP bit
       and is reported ``DECODED``.
     - high
     - Each new flop takes the clock net that the resynthesized netlist gives it (its domain and its gate), at that
       net's nearest leaf, and skew is checked again.
     - sign-off's ``equiv`` and ``crossings`` on the ECO's layout, both passed; ``result_gap`` on a leaf of the
       result gate (``reports/eco_clocks.rpt``); the bench's back-to-back and stale-bit runs at RTL and gate level
       (``gatesim``); ``l8-eco1-check-clock`` at 40.3 ps (run record "Release 1.4")
   * - G2
     - Scan: chain 0 is the APB chain of 53 flops and chains 1 to 15 hold 640 or 641, so "within one of each other"
       cannot hold, and the chain nearest to the new APB flops is a ``clk`` chain, which mixes domains.
     - medium
     - APB flops join chain 0 and ``clk`` flops the nearest ``clk`` chain. Lengths are reported, not rebalanced.
     - ``l8-eco1-check-scan``: 16 chains of 73 to 660 flops shifted true; chain 0 holds the 20 new ``apb_pclk``
       flops; shift timing at sign-off passed (run record "Functional ECO of the derivative: the metric-gap check")
   * - G3
     - The derivative's case files give no metrics, so the bench cannot predict ``GAP`` for any limit but 1,023. An
       existing case whose right result stands more than the reset limit above the best would fail, and a
       comparator that no case crosses leaves its mutants alive.
     - medium
     - The model gains the gap rule, and the ECO's case files go in ``tests/cases/l8_eco1``: near-RNTI codewords at
       high Eb/N0, right results from other slots, gaps equal to the limit and one above. The derivative's files run
       with ``GAP_LIMIT`` at 1,023.
     - the new tests failing on the derivative's RTL; ``make l8-eco1-mutate-changes``; mutants at the bench's bars
       (28 of 30, 18 of 20) in the sign-off run
   * - G4
     - "Latency stays 2,048 if it can" allows 2,049, against the specification's 2,048 and 2,043 for the derivative
       and case D2.
     - low
     - No added cycle: per-slot flags are registered during the walk and picked in ``CHOOSE`` with the slot.
     - latency 2,048 and interval 2,043 in the level's sign-off bench (run record "Release 1.4")
   * - G5
     - The ECO's figures were to stand beside 83,573 cells, the first pass's count, while release 1.3 holds 83,916.
     - low
     - Stated from release 1.3's layout.
     - cells added 989, removed 45, resized 0, moved 0 beside 83,916, 84,860 placed after the change (run record
       "Functional ECO of the derivative: the metric-gap check")

Faster grade at 1.0 GHz
-----------------------

The faster grade closes the ECO revision's function at a 1.000 ns period in the block's outline, so it was reviewed in
the same way, against the requirements, the specification with its section on the grade, and the released levels'
run records. The review found that about 190 ps must come off the released block's worst paths (1.161 ns against
0.970 ns available); that latency 2,048 and interval 2,043 cycles stay within 2,300 with a one-cycle prune and leaf
loop; that the pass-through ports keep about +92 and +44 ps at their 650 ps budgets, the ``in_*`` inputs about +109
ps and the ``out_*`` outputs about +39 ps; that hold does not depend on the period and ``shift`` stays at 10 ns;
that the locked testbench takes the period as an argument and gives ``ID`` 0x5044_4302; that the macros' minimum
period is 0.157 ns; and that a list size 6 sign-off run beside one other took at most 35.7 GB of the machine's 47 GB.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - An early draft kept each adjacent port's share of the cycle (400 ps on ``in_*``, 500 ps on ``out_*``), which
       gives the block more time than the requirements' 500 and 625 ps. Even so, ``in_ready``, about 580 ps inside
       the block on the path from the core reset synchronizer, misses by about 10 ps, and at 500 ps by about 110
       ps. ``out_ready`` misses by about 7 ps at 625 ps.
     - high
     - The block's budgets stay. The port paths are a class of their own, and ``in_ready`` and ``out_ready`` are
       driven from or captured by a register next to the pin, with the same behaviour in every cycle.
     - port class of ``make fast-place-report``: -142.9 ps on the measured run, +1.4 ps on attempt 1 (run record
       "Faster grade at 1.0 GHz"); sign-off ``slack`` and ``sdc`` passed (run record "Release 1.5")
   * - S2
     - The prune keeps +95 ps at 1.25 ns, so about -155 ps at 1.0 ns, and its count and select tree are already
       SLVT. Threshold voltage recovers perhaps 80 to 100 ps, and skew only moves slack around the leaf loop and
       the sorter and prune loop, so a first attempt of Vt and skew alone misses and uses one of three attempts.
     - high
     - A budget for each class before the first run, with its lever, and at most about 20 ps from skew. The first
       attempt carries the restructuring of the sorter and the prune with the cycle count unchanged. SLVT is
       allowed on the worst paths' launch flops within the 35%.
     - the measured run at 1.0 ns with each class's worst path by Vt, the budgets, and attempt 1 at placement
       (run record "Faster grade at 1.0 GHz"); ``fast-check-clock`` on the routed grade
   * - S3
     - A grid redesigned as the derivative's re-centres the M9 straps, which are the block's supply pins, so a
       parent wired for the released block no longer fits. The drop is expected at about 2.01% on the released
       grid with the macros' power scaled to 1.0 GHz.
     - medium
     - M8 and M9 stay as released. M5 to M7 and the macro straps are strengthened, and the placed estimate takes
       the 1.0 GHz workload's logic power.
     - ``make fast-check-supply-pins`` and its failing case; ``make fast-ir-place`` (1.47% and 1.27%) and
       ``fast-ir-place-fails`` on the block's grid; sign-off ``ir`` (run record "Release 1.5")
   * - S4
     - CI took 1,174 s of its 1,200 s at release 1.4, and the grade adds a bench with coverage and mutants (about
       464 s in a similar level's sign-off), a synthesis and an early check.
     - medium
     - Targets timed from a clean clone before the grade's land, and room made by running independent targets
       side by side and by sharing built sources, with no check dropped.
     - ``.ci/run`` with an empty HOME on a clean clone of release 1.4: 681 s, with 7 targets failing at the lock
       item, so not a full measure; with the grade's targets, 43 of 43 passed in 1,148 s (run record "Release
       1.5")
   * - S5
     - The ECO revision's netlist is at 45.34%, so 48% leaves about 558 um², 7.5% of its cell area, for
       upsizing at 1.0 ns, duplicated select drivers, restructuring and hold buffers. The plan read it only at
       sign-off.
     - medium
     - An area budget for each attempt, with the utilization read after its synthesis and at its floorplan stage.
     - measured run 45.94%, attempt 1 45.55% after synthesis; ``fast-check-floorplan`` at placement and
       ``fast-check-utilization`` on the routed grade (run record "Faster grade at 1.0 GHz")
