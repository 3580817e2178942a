Midge-PDEC verification
=======================

The block is verified against the interface document and the bit-exact reference model in ``model/``. The model
writes the testbench's case files in ``tests/cases/``, and the self-checking testbench in ``tb/`` compares every result
word, the framing and the handshakes with them. It was written from the specification by another hand than the RTL.
The sign-off command runs it on the RTL, on the synthesized and on the final netlist, and measures its coverage and
the mutants that it catches.

Testbench runs
--------------

Each run is selected by ``+test=NAME``, reads ``tests/cases/NAME.txt`` where it has one, and ends with BENCH PASS.
All ten take about 4.4 s together in the sign-off command's simulator. The final revision runs the same ten, with
``EARLY_STOP_EN`` at 0 and bit for bit the base's results, and two more, from the testbench patch in ``eco/`` and the
case files in ``tests/cases/final/``. The sign-off command allows twelve runs to a bench, so the final revision's
cases are grouped into two runs. The ECO revision runs the final revision's twelve with its own testbench patch in
``eco/``, which adds the checks of ``ID`` and ``BUSY`` (section The ECO revision's bench). The derivative at list
size 8 runs the ECO revision's twelve on case files of its own (section The derivative's bench).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - workload
     - six back-to-back N = 512, K = 164 DCI codewords with ``out_ready`` high; prints the interval between status
       words and the worst latency from the last beat taken to the status word taken
   * - paced
     - one N = 512, K = 164 codeword every 2,300 cycles, its beats spread over the previous decoding; worst latency
   * - mix
     - PBCH and DCI codewords of every length, noise-only and wrong-RNTI codewords (CRC failure), and codewords that
       decode from slots 1 to 5
   * - reorder
     - frozen-bit penalties that reorder the list between information bits, and codewords with a frozen tail in
       which the selection falls between close slots
   * - distinct
     - codewords that plain SC decoding and a list of equal starting slots get wrong
   * - header_errors
     - every header error, each followed by a good codeword; stray beats; two errors from one beat while a codeword
       decodes, with both status words in order
   * - resets
     - ``rst_n`` between edges in mid-codeword and in mid-result; a counter read pending across a core reset;
       ``apb_presetn`` alone in mid-traffic; a beat and an access in the first cycle after each reset; ``in_ready``
       held after a core reset until the configuration has arrived; in ``test_mode``, an access in the first cycle
       after ``apb_presetn`` rises answered without wait states, and a codeword decoded after both resets. Then,
       after one stray beat, ``apb_presetn`` alone followed by a read of ``STATUS``, ``CNT_DECODED`` or ``CNT_STRAY``
       set up at the first to fourth ``apb_pclk`` edge after it rises, which must show bit 0 clear and return the
       count without an error, and reads of ``ID``, ``STATUS`` and ``CTRL`` and a write of 0 to ``CTRL`` whose access
       phase an APB reset cuts with ``apb_psel`` and ``apb_penable`` held up to the next edge, for resets that rise
       before that edge or after 1 to 3 cycles: ``apb_pready`` must be low from the fall and at every edge until the
       APB logic has left reset. The whole run is repeated from a power-up with ``clk`` at 8 ns, the slowest that the
       specification allows, so that both handshakes are seen to complete after each reset alone at that clock, and
       once more at 10 ns, the period of ``apb_pclk``, beyond the bound
   * - backpressure
     - ``out_ready`` held low for thousands of cycles while input keeps arriving
   * - apb
     - every register and counter (in the final revision, ``CTRL`` bit 1 read back), error responses, ``ENABLE``
       cleared under traffic and under stray beats, a counter
       read in the cycle its lower half wraps
   * - passthru
     - random data on the soft-bit bus every cycle, two cycles of delay, also across a core reset
   * - early (final revision)
     - ``final/workload.txt`` back to back with ``EARLY_STOP_EN`` at 1, early stops between decodes, with the
       interval and the worst latency printed. Then ``final/early.txt`` with input gaps, ``out_ready`` high 80% of
       the time and counter reads in traffic: noise-only and wrong-RNTI codewords that stop, stops at the first CRC
       bit (p0) and at the last (p23) and at a payload bit, valid DCI codewords from A = 1 at N = 32 to A = 140 at
       N = 512 that decode as the base, PBCH codewords as the base, a list reordered before a CRC bit, and two
       passing slots of which the one of least metric is not the lowest. Counters against the file's totals
   * - early_control (final revision)
     - ``final/enable.txt`` three times: ``EARLY_STOP_EN`` changed between codewords, right after a last beat while
       the codeword decodes, and by two writes of which the second comes during the first's update.
       ``final/queue.txt`` with ``out_ready`` low until a header error, an early stop and a decoded result wait in
       order. ``final/resets.txt``: ``rst_n`` alone and ``apb_presetn`` alone while an early stop waits at
       ``out_valid``, with a beat and accesses in the first cycle after each reset

The ECO revision's bench
------------------------

The ``apb`` run expects ``ID`` to read 0x5044_4302. A monitor follows every ``STATUS`` read on the port, whoever
makes it. It counts the codewords that the core holds from the ports, from a first beat taken to a status word taken,
and notes each time the count leaves or reaches zero with the earliest and latest time at which a read may show it,
by the lags of the interface document, section ECO revision. A read whose ``BUSY`` no such change allows fails the
run, and so does a 1 read at the third or fourth ``apb_pclk`` edge after an APB reset's release, since the reset
clears both flops. The other checks of ``STATUS`` leave bit 2 to the monitor. Six runs then poll ``STATUS`` back to
back after their own traffic, and each step requires a least number of reads that only one value of ``BUSY`` could
pass.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - step
   * - distinct
     - one codeword with its beats 8 cycles apart: idle before, held while it loads and decodes, idle after. Then
       the held state's edges: a first beat timed so that an ``apb_pclk`` edge falls between the first and second
       ``clk`` edge after it, and a status word so that one falls between the second and third, each with a read
       registered exactly two ``apb_pclk`` cycles after that edge
   * - reorder
     - the whole file back to back, held throughout with no idle reading between codewords
   * - header_errors
     - stray beats alone, which are not held, then a header error whose status word waits at ``out_valid`` while
       more stray beats arrive, held until it is taken
   * - backpressure
     - a result held at ``out_valid`` for 3,000 cycles after decoding has ended
   * - passthru
     - a core reset in mid-decoding, read through the reset until the next codeword's first beat
   * - mix
     - an APB reset while a result waits, polled from the first cycle after it, and a result taken during an APB
       reset
   * - apb
     - ``ID`` read as 0x5044_4302

``make eco1-mutate-changes`` (``scripts/mutate_changes.py``) builds the bench on a copy of the ECO revision's sources
for each mutation of ``tests/cases/mutations/eco1.txt`` and runs it until a run fails. The mutations change the lines
that the ECO's RTL patch changed: the held state's terms and its reset, the synchronizer's reset, a bypass of its
stages, ``BUSY`` stuck low or inverted in the read data, and each of the two bits of ``ID`` that the ECO changed, set
back. The unchanged copy must first pass every run. The sign-off command draws its mutants at random and may miss
lines this few, so the check passes only when every mutation is caught. ``eco1-mutate-changes-fails`` gives it a
mutation that changes nothing (``tests/cases/mutations/eco1_noop.txt``), which must be reported as surviving with
exit 1.

The derivative's bench
----------------------

The derivative ``midge_pdec_l8`` runs the ECO revision's bench, its twelve runs with the checks of ``ID`` and
``BUSY`` and the ``STATUS`` monitor, on its own RTL at ``LIST_SIZE`` 8. Its testbench patch ``eco/l8_tb.patch``,
applied after the ECO revision's, makes three changes. The runs read the case files of ``tests/cases/l8/``, which
the reference model writes at list size 8 (``make model-check`` checks them), and the ``apb`` run expects ``ID`` to
read 0x5044_4382. The ``mix`` and ``distinct`` runs also decode their case files a second time with
``EARLY_STOP_EN`` set, where a DCI codeword that decodes must give the same result and one that fails its CRC must
stop early. The ``distinct`` run then decodes ``l8/last_slot.txt`` in the same way. The bench overrides no
parameter, so the list size is the RTL patch's default of 8. ``make l8-bench`` runs it with coverage and mutants, as
``make eco1-bench`` does for the ECO revision.

The latency does not depend on the list size, so the ``workload`` run must give the levels' figures at list size 6
exactly, and it does: a worst latency of 2,048 cycles and an interval of 2,043 cycles at N = 512, K = 164. The twelve
runs reach 100% of the lines and 99.8% of the branches (the sorter's saturation arm is the one left), in 8.5 s of
simulation. The mutant draw is caught 28 of 30 times over all modules and 18 of 20 times in control logic. Its
survivors are four of the ECO revision's, listed below. These figures are those of the derivative's bench run of
``make l8-bench`` on 21 December 2026, on 4 cores, which passed every check that it ran (lock, design, bench,
coverage, mutants) in 11 minutes. The figures of the derivative's sign-off runs are in the runs record "Derivative at
list size 8, first pass".

The parity register of each path in the final revision's ``pdec_parity`` has a clock gate of its own, enabled at the
preload and at a checked prune. Held open, the gate of path p loads the register in every cycle. Outside a prune the
copy select and the decisions are zero, so the register of any path but 0 is cleared in the cycle after each prune.
A path that stands in slot p after an information bit then hands an all-zero parity to its child at the next prune,
and it is dropped at every later CRC bit whose parity bit it held as 1. The traceback selects by the whole CRC, so
wrong flags show only by starting or preventing an early stop. To show them on a codeword that decodes, its sent
path must stand in slot p before a later CRC bit, and no other slot may stay alive. Paths 6 and 7 exist only at
L = 8. The sign-off draw's mutant of path 6, with ``checked & prune`` stuck at 1 in the gate's enable, is caught by
the second decoding of ``distinct``, whose first record stands in slot 6 from information bit 60 on. No other record
that the bench decodes with ``EARLY_STOP_EN`` set has its sent path in slot 6 or 7 before its last CRC bit, so the
same mutation on path 7 survived the bench until ``l8/last_slot.txt`` was added. It lies outside the draw and does
not affect the bars.

``l8/last_slot.txt`` holds one codeword that does, and the generator writes it at list size 8 alone
(``last_slot`` in ``model/gen_cases.py``). It searches the seeds of N = 128, A = 40 DCI codewords at Eb/N0 =
0.5 dB for one that the model decodes, with the same result when ``EARLY_STOP_EN`` is set, whose sent path stands in
slot 7 before the last CRC bit, and which the model stops early when slot 7's parity register is cleared outside a
prune. A check at a leaf that directly follows a prune may read the register before it is cleared, so a codeword in
which that reading would change a flag is not taken. The first found is seed 632, decoded from slot 0. Its sent
path stands in slot 7 after information bit 6 (payload bit c\ :sub:`13`, leaf 51), the cleared register drops it at
information bit 20 (CRC bit p\ :sub:`0`, leaf 78), and the decoding stops at information bit 41 (p\ :sub:`2`,
leaf 105).

``make l8-mutate-changes`` runs ``scripts/mutate_changes.py`` on the derivative's sources, on 4 cores, with the
mutations of ``tests/cases/mutations/l8.txt``: the parity clock gates of paths 6 and 7 held open outside a prune,
and the ``ID`` bit that gives the list size set back. In its run of 21 December 2026, which took 10 minutes, the
unchanged copy passed its twelve runs and 3 of 3 mutations were caught. The gate of path 6 was caught by the
``distinct`` run's second decoding of ``distinct.txt``, the gate of path 7 by its decoding of ``last_slot.txt``,
which stopped early where a decoded result was expected, and the ``ID`` bit by ``resets``. The mutation check of the
lines that the ECO changed (``eco1-mutate-changes``) is not run on the derivative.

``make ci`` runs the derivative's bench with coverage and mutants and its known-output check on the RTL, and not its
layout, which took it to 24 minutes against the 20 that it aims at (design review, case D3).

The bench of the derivative's functional ECO
--------------------------------------------

The level ``midge_pdec_l8_eco1`` runs the derivative's bench with its own patch, ``eco/l8_eco1_tb.patch``, applied
after the derivative's. The case reader takes the ``G`` lines of ``tests/cases/l8_eco1`` and writes ``GAP_LIMIT``,
waiting for the configuration update, before each record decodes with the limit it was computed with. A status word
with bit 2 and a code other than 1, or with bit 3, stops the reader. Every run first reads ``GAP_LIMIT`` at its reset
value and writes it to 1,023, so the derivative's case files give the derivative's results, and writes 1,023 again
after each APB reset. The sign-off command takes twelve runs at most, so the ``passthru`` steps now run after those
of ``resets``, and a new run, ``gap``, takes the twelfth place. The tests are these, in the ``apb`` run for the
register and its neighbours and in ``gap`` for the rest:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - step
     - what it checks
   * - register
     - the reset value 35, bits 9:0 written and read back, bits 31:10 read 0 and ignoring writes, and a write
       starting a configuration update as one to ``CTRL`` does
   * - neighbours
     - every address one bit from 0x00C ends with ``apb_pslverr`` and no effect, and 0x00C answers alone
   * - files
     - the five case files of ``tests/cases/l8_eco1``: near-RNTI codewords at 4 and 6 dB rejected with ``GAP`` at
       35 and decoded at 1,023, right results from slots other than the best, gaps equal to the limit and one above
       it, codes 2 and 3 with bit 2 clear, and back-to-back records; with counter reads where one configuration serves
       every record, and the latency of each N = 512, K = 164 result exact
   * - bits
     - from a record with a known gap g, each bit of the limit tried stuck at 0 and at 1: with bit b of g set,
       g - 2\ :sup:`b` must reject; with it clear, the next limit above g with it set must decode
   * - stale
     - rejected results, decoded results and early stops back to back, so that a ``GAP`` bit left from the result
       before shows. The early stops were added after the RTL patch was read: the traceback keeps the last
       codeword's selection state through an early stop, and no case file puts an early stop right after a ``GAP``
       result
   * - switches
     - ``GAP_LIMIT`` changed between codewords, while a codeword decodes, twice during one update, and while a result
       waits at the output; each codeword keeps the limit it started with
   * - resets
     - an APB reset while a codeword waits for its last beat, which is taken during the reset, so that the codeword
       decodes at 1,023 while the reset value reaches the core; core resets in mid-decoding, after which the core must
       get ``GAP_LIMIT`` again, written during the reset and not; an access in the first cycle after each reset ends

Each new test was seen to fail on the derivative's RTL, with a copy of the bench that tolerates the derivative's
answer at 0x00C. ``files``, ``bits``, ``stale``, ``switches`` and ``resets`` failed on the first status word that
the derivative reports ``DECODED`` where ``GAP`` is expected (for example ``got 008c9900, expected 008c9905``), and
the unchanged bench failed every run at its first read of 0x00C (``pslverr 1, expected 0``). In ``resets`` the
derivative's read of the reset value also gave 0. The neighbour accesses end with ``apb_pslverr`` on the derivative
too, so only a mutation shows that they work: the bench caught ``limit_upper_address_ignored`` with ``read of 10c:
pslverr 0, expected 1``. The bench's own checks were each seen to fail once on a bad input: the exact latency set to
2,049, one 1,023 write taken out before a codeword starts, and three bad case files.

``make l8-eco1-bench`` passed its 16 bench items, the twelve runs among them, with coverage of 100% of the lines and
99.8% of the branches, and mutants 28 of 30 and control 18 of 20, the derivative's figures, in 12 minutes on 4
cores; the latency is 2,048 cycles and the interval 2,043. ``make l8-eco1-mutate-changes`` runs the bench against
the 18 mutations of ``tests/cases/mutations/l8_eco1.txt``, which cover the register's decode, write, read and reset,
its update, the core's copy and the copy at a codeword's start, the smallest active metric, the limit sum and
comparison, the flag picked in ``CHOOSE`` and the status bit. It caught 18 of 18, with the unchanged copy passing
every run, in 113 minutes on 4 cores (22 December 2026, on the sources that commit b0d35f3 holds). The mutations
were written after the tests had run, from the RTL patch.

The faster grade's bench
------------------------

The level ``midge_pdec_final_1ghz`` runs the ECO revision's bench and case files unchanged, with the period of
1.0 ns that its design description gives, so every run, its checks and its cycle counts are the ECO revision's.
``make fast-bench`` runs the bench with coverage and mutants. In the grade's sign-off run of release 1.6 it
passed its 16 items, with the latency at 2,048 cycles and the interval at 2,043, coverage of 100% of the lines and
99.8% of the branches, and mutants 26 of 30 and control 18 of 20. Two of the survivors lie in the sorter (section
Sorter of the faster grade), and the others are among those of section Mutants that survive. The one branch that no run
takes is the saturation of a penalized metric at its ceiling in the sorter, since no case file drives a metric that
high; the sorter's unit bench below takes it.

``make fast-mutate-changes`` runs the bench against the 23 mutations of ``tests/cases/mutations/final_1ghz.txt``,
which were written from the grade's RTL patch: the port gates of ``in_ready`` and ``out_valid``, the registered
handshake of the result unit (the offered word, the held word and its refill, the spare word and the queue release
after ``accepted``, the counters' decode), the sorter's comparisons, floor, rank count and slot hits, and each copy
of the duplicated select drivers. It caught 20 of 23, with the unchanged copy passing every run, in 39 minutes on 4
cores, on the sources of commit 5c75ca2. Three mutations of the sorter survive, since the case files never reach
the values that they change:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutation
     - what it changes
   * - ``compare_good_bad_without_ceiling``
     - a path whose metric has saturated at its ceiling no longer loses to a bad candidate of another path
   * - ``compare_metric_sign_bit``
     - the order of two good candidates is read from bit W-1 of their difference in place of its sign, which
       differs only where the metrics stand at least 2\ :sup:`W-1` apart
   * - ``floor_ignores_activity``
     - the floor's order of two paths ignores which of them is active, which matters only where an inactive path
       orders before an active one

The testbench is locked, so it cannot gain a case for them. A unit testbench of the sorter catches the second and the
third, and the first is equivalent to the patch's RTL (section Sorter of the faster grade).

Figures
-------

From the bench checks of the base's fourth whole sign-off run and the final revision's first (runs, their
records): interval 2,043 cycles and worst latency 2,048 cycles in both revisions, against 2,300. Coverage 100% of
lines and 99.8% of branches in both. The mutant draw was caught 27 of 30 times over all modules and 17 of 20 times in
control logic in the base (bars 26 and 14), and 27 of 30 (one more set aside by the sign-off command) and 18 of 20
in the final revision. One survivor of the final revision's draw, the test-mode bypass of the APB reset's
synchronizer into the core held off, was then caught by a new step of the resets run. The release run's draws are
in its record. In the release runs of release 1.6 the draws were caught 28 of 30 and 17 of 20 in the base and the
final revision, and 28 of 30 and 18 of 20 in the ECO revision, whose survivors are those of section Mutants that
survive (run record "APB reset mend at every level"). The derivative's figures are in section The derivative's
bench.

The ECO revision's own checks below were run by their make targets on the routed final and ECO revisions of release
1.6, and ``check-scripts`` on its cases in CI (run record "APB reset mend at every level").

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - result
   * - ``check-scripts``
     - pass in ``make ci`` of commit 4fc2a5e: every case with its expected exit and verdict
   * - ``eco1-check-spares``
     - pass: 35 clusters, 560 spare cells, 15 used (5 in ``r3c1``, 8 in ``apb1``, 1 each in ``apb0`` and ``apb2``),
       every point of the core within 22.5 um of a cluster
   * - ``eco1-match``
     - pass: 10 of 10 identities hold, each for every value of its 1 to 28 inputs
   * - ``eco1-masks``
     - pass: 13 of 44 layers changed, M1 to M7 and V1 to V6, none of the 16 fixed layers, and no cell's contents.
       M1 changed only by the M1 shapes of the 116 V1 vias added and the 98 removed
   * - ``eco1-mutate-changes``
     - pass: the unchanged copy passed its twelve runs, and 11 of 11 mutations were caught, 6 by ``mix``, 3 by
       ``resets``, 1 by ``header_errors`` and 1 by ``distinct``
   * - ``eco1-mutate-changes-fails``
     - pass: the no-op mutation survived every run and the script exited 1

``held_from_loading_only``, which drops the first beat from the held state's next state, makes the held state rise
one ``clk`` cycle later for a codeword with a good header, since ``loading`` follows the first beat by one edge. It
survived the bench until the ``distinct`` run gained a step that takes a first beat so that an ``apb_pclk`` edge
falls between the first and the second ``clk`` edge after it, and registers a ``STATUS`` read exactly two
``apb_pclk`` cycles after that edge, which must show ``BUSY`` at 1. The step does the same for the fall, with the
status word taken so that the edge falls between the second and the third ``clk`` edge after it, and a read that
must show 0. On the final revision's RTL, in a scratch copy of the bench with the step moved ahead of the run's
other checks, the step fails with ``first beat taken 1 clk before an apb_pclk edge:
STATUS read registered at 3295.370 ns shows BUSY 0, expected 1``, and with a held state forced to fall one edge late
it fails in the same way at the fall. No mutation of the list makes the fall late, so that half of the step rests
on the forced run alone.

Sorter of the faster grade
--------------------------

The faster grade's RTL patch rebuilds the sorter's comparisons, its floor, its rank count and its select drivers, and
the block's bench did not catch three mutations of that logic in the run of ``make fast-mutate-changes``. A unit
testbench in ``tests/sorter/`` therefore runs the grade's ``pdec_sorter`` beside the ECO revision's, which is copied
into the build folder and renamed ``pdec_sorter_eco1``, at ``LIST_SIZE`` 6 and ``METRIC_WIDTH`` 10. Both take the same
inputs in the order in which the sequencer issues them, with the descent before each leaf pair, a prune after each
information leaf, the leaves that still run after an early stop, and core resets inside a codeword. Every output is
compared in every cycle, and each of the grade's copies of the selects and decisions is compared with the ECO
revision's single one. Directed codewords put metrics at the ceiling and one below it, give penalties that reach it
exactly or pass it, set differences of 511 to 1,023 between paths of equal activity, put inactive paths below the best
active one, and try every pattern of parity bits at a checked prune of a full list. Random codewords follow, whose
leaf LLRs are small, large, shared by every path, spread between two groups of paths, or chosen from the current
metrics to land on a tie or on the ceiling. The bench counts each of these cases and fails when one is never reached.
It reports the first ten mismatching cycles with ``$error`` and then stops.

``make fast-sorter-test`` runs it with seed 1, and ``SORTER_SEED`` gives another. It compared 2,177,736 cycles with
every output equal in 8 s. ``make fast-sorter-test-mutants`` first runs the bench on an unchanged copy of the grade's
sources and then on each mutation of ``rtl/pdec_sorter.v`` in ``tests/cases/mutations/final_1ghz.txt``, four at a
time. It exits 1 when a mutation survives and 2 when one cannot be run. Its run took 13 s and caught 11 of the 12
mutations, each within the first 1,800 cycles, so it exits 1.

The survivor, ``compare_good_bad_without_ceiling``, is equivalent to the patch's RTL, and no stimulus can catch it. It
drops ``saturates[other]`` from the order of the zero-penalty candidate of path p and the penalized candidate of path
q, which is taken from the sign of the metric of q plus its penalty minus the metric of p, on W + 2 bits. The term is
1 only when the metric of q plus its penalty reaches 2\ :sup:`W` - 1, and the metric of p never exceeds 2\ :sup:`W` -
1, so the margin whose sign the order takes is never negative while the term is 1. An equivalence proof of the mutated
and the unchanged module at these parameters, which the project does not keep, found them equal, and the same proof
fails on ``compare_metric_sign_bit``. The term is therefore redundant in the RTL, and the mutation stays in the list as
a listed miss of both mutation targets.

The draw of the grade's sign-off run of release 1.6 left two survivors in the sorter, which
``tests/cases/mutations/final_1ghz_draw.txt`` writes as mutations of the grade's source. The first holds bit W of
``ahead`` at 1 where the penalized candidate of path 4 is ordered against the good candidate of path 5. That bit
equals the sign of the metric difference, so where the metric of path 5 is at least that of path 4 but below it plus
the leaf magnitude of path 4, the penalized candidate is put first, which can drop the good one from the list. The
second holds bit 121 of ``count_tree`` at 0 in a sum of the rank count. The bit is the order of candidates 9 and 11,
and four sums in the counts of those two candidates read it. The report does not say which of them was changed, so the
list holds each, and each leaves candidate 9 or 11 without a slot for one pattern of the order among candidates 9, 10
and 11. An equivalence run, which the project does not keep, found each mutation equal to its stuck bit in the RTL as
the draw reads it. ``make fast-sorter-test-draw`` runs the unit bench on the list as ``fast-sorter-test-mutants``
does. On the sources of commit 9577ba7 it caught all five in directed codewords, within the first 1,450 cycles, with
the unchanged copy passing, in 5 s on two cores, so the bench needed no new stimulus. Both survivors change only
candidates of paths 4 and 5, which hold the two largest metrics after a prune, so the block's decoded results seldom
depend on them.

Mutants that survive
--------------------

Each changes nothing that can be seen at the ports, for the reason given. The same mutants survive in the final
revision's draws, where the early stop leaves each reason standing: a stopped codeword skips the traceback's choice
and reports slot 0, and the first descent writes every stage pointer before an early stop can come.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - reason
   * - channel buffer read enable stuck at 1
     - the extra reads are of words that nothing captures
   * - stage-pointer reset at the start of a codeword removed
     - the first descent of every codeword writes each bank stage's pointer before that stage is read
   * - traceback comparison registers enabled outside the walk
     - the final metrics do not change from the end of decoding until the next start, which waits for the result
   * - sequencer ``idle`` held at 1 on a start
     - the input buffer starts the engine only when it is idle, traceback included
   * - traceback start condition inverted for the payload length copy
     - the length only changes on a last beat, which is held until the previous result is delivered

Several slots that pass the CRC, with the passing slot of least metric not the lowest passing slot, are built from
two valid codewords whose channel LLRs are strong where they agree and weak where they differ, with a frozen tail
whose penalties reorder the slots (the last record of ``reorder.txt``, and one of ``final/early.txt``).

The block's own checks
----------------------

The sign-off command does not trace scan chains or judge the targets below, so short scripts in ``scripts/`` do.
Each prints one verdict line, exits 1 on a miss and 2 when it cannot run, and is seen to fail on the bad inputs in
``tests/cases/checks/`` by ``make check-scripts`` (``scripts/test_checks.py``). A check of a routed level has a twin
of the same name for the final and ECO revisions and for the derivative at list size 8, with the prefix ``final-``,
``eco1-`` or ``l8-``. The derivative's twins read its own settings. ``l8-check-floorplan`` holds its netlist to 48%
of its own core, ``l8-check-spares`` takes the cluster grid of ``flow/spare_plan_l8.tcl``, and ``l8-check-pins``
checks the edges and bus order alone, since its outline differs from the base's. The sign-off command's ``frozen``
check then compares its ports and pin order with the base revision's routed layout. ``make l8-signoff`` runs the
twins of the routed checks after the derivative's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - make target
     - check
   * - ``check-scan``
     - a shift simulation of the netlist through every chain, with every scan flop on exactly one chain
   * - ``check-known-rtl``, ``check-known-netlist``
     - a four-state simulation from unknown state in which no control output is unknown after reset
   * - ``check-slvt``
     - SLVT cells at most 35% of the standard cells
   * - ``check-passthru``
     - every pass-through bit through exactly two flops of its own, scan flops after the swap, with nothing else
       between or after them
   * - ``check-pins``
     - pin edges and bus order, and the same pins and outline in two layouts
   * - ``check-clock``
     - skew and insertion delay of ``clk`` at SS, flops and macro clock pins apart
   * - ``check-floorplan``
     - netlist utilization, halos, pin sides, macro orientation, routing layers and the pass-through regions
   * - ``check-models``
     - the timing models against the routed netlist and its SPEF, each as the instance of a generated parent: no
       port group's worst slack more than 5 ps optimistic or 25 ps pessimistic, setup at SS and hold at FF, in
       ``func`` and ``shift``. ``check-models-fails`` cuts one group's arcs by 20 ps and requires the check to fail
       on that group alone. Both need a routed level, so CI runs only the comparison's written cases
   * - ``check-spares``
     - the spare cells of the DEF against the plan: count and mix of every cluster, fixed placement, each input on its
       own cluster's tie net and each output open, no spare on a clock net or a scan chain or in a macro's keep-out,
       every cluster within the search distance of its place, and every point of the standard-cell area within
       25 um of a cluster. The spares named by ``SPARES_USED`` must instead have a connected output, and a used
       spare flop both scan pins tied or both connected. ``eco1-check-spares`` names every spare of the ECO's table.
       The cases: a good layout, a used spare listed and not listed, a spare flop chained and half chained, tie nets
       crossed between clusters, a spare on a clock net, on a chain and in a keep-out, a cluster short of a cell, a
       cluster missing, and no layout
   * - ``eco1-match``
     - every net that the ECO's table takes from the final revision's netlist is equal to the function that the
       terms file gives it (``eco/final_eco1_terms.txt``), and each XOR that stands for an OR or an AND NOT is
       equal to it, proved over all values of the cone's inputs after a random search (``scripts/match_nets.py``).
       The cases: a target found and an identity that holds, an identity that does not, a target that no net
       carries, and no netlist
   * - ``eco1-masks``
     - the shapes that the ECO revision's GDS adds to and removes from the final revision's, layer by layer, with no
       change allowed on the cells' own layers below M1 (``scripts/gds_layers.py``, ``--fixed base``). The cases:
       a change in metal alone, a change on a base layer, and a file cut short
   * - ``eco1-mutate-changes``
     - the bench against mutations of the lines that the ECO changed (section The ECO revision's bench), every
       one caught. ``eco1-mutate-changes-fails`` requires a mutation that changes nothing to survive
   * - ``l8-mutate-changes``
     - the derivative's bench against mutations of what it adds at list size 8 (section The derivative's bench),
       every one caught
   * - ``scripts/same_gds.py``, no target
     - two GDS files the same record by record but for the dates of the library and its structures, which the
       writer sets at each write; used to compare a rebuilt layout with a release's

The simulations use the kit's RVT cell models for every threshold flavour. Flat timing across a hierarchy does not
apply to a one-level block.
