Midge-PDEC specification
========================

Midge-PDEC is a CRC-aided successive-cancellation list (SCL) polar decoder for 5G NR PDCCH and PBCH candidates in
ASAP7 at 0.8 GHz. It decodes code lengths N = 32 to 512 with up to K = 164 information bits (A payload bits and 24
CRC bits) and keeps a list of ``LIST_SIZE`` paths, planned at 8 and accepted from 6 to 8. The decoder follows the
semi-parallel SC decoder of *Polar Code Decoder Hardware Design for 5G Implemented on FPGA/ASIC* (Sections 2.3 and
3.2 to 3.6), with P = 4 sign-magnitude min-sum processing elements (PEs) a path, and runs all paths through one
schedule in lockstep. The block is implemented flat. Three released levels at ``LIST_SIZE`` = 6 share one outline and
one pin placement. The base revision checks the CRC after the last bit, and the final revision adds per-path checks
of the distributed CRC bits with early termination. The ECO revision is the final revision after its first
metal-only ECO, which adds a busy flag to the status register. A fourth level, the derivative at list size 8, has
the ECO revision's function at ``LIST_SIZE`` = 8 in an outline of its own, with the same pins on the same edges
(section Derivative at list size 8). A fifth level is the derivative after its first functional ECO, which adds a
check of the selected slot's metric gap and is made in the derivative's routed layout with every cell in its place
(section Functional ECO of the derivative). A sixth level is a faster speed grade of the ECO revision at 1.0 GHz,
placed and routed afresh in the block's outline with the block's pins (section Faster grade at 1.0 GHz).

What is seen at the ports and registers is specified in the interface document (Midge-PDEC interface).

.. list-table:: Names
   :header-rows: 1
   :widths: 35 65

   * - item
     - name
   * - top module
     - ``midge_pdec``
   * - sign-off levels
     - ``midge_pdec`` (base), ``midge_pdec_final`` (final revision), ``midge_pdec_final_eco1`` (ECO revision),
       ``midge_pdec_l8`` (derivative at list size 8), ``midge_pdec_l8_eco1`` (the derivative after its functional
       ECO)
   * - cell name in the hand-off views
     - ``midge_pdec``, and ``midge_pdec_l8`` and ``midge_pdec_l8_eco1`` for the derivative's two levels
   * - clocks
     - ``clk`` (core), ``apb_pclk`` (APB)
   * - resets
     - ``rst_n`` (core), ``apb_presetn`` (APB)
   * - modes
     - ``func``, ``shift``
   * - parameters
     - ``LIST_SIZE`` (6 to 8, default 6 in the three released levels and 8 in the derivative), ``METRIC_WIDTH``
       (default 10)

Decoding
--------

The reference model (``model/``) implements this section exactly, and the RTL must match it bit for bit, including
the metrics and decisions of inactive slots.

Data formats
~~~~~~~~~~~~

A channel LLR v is a 6-bit two's complement number from -32 to 31, positive for bit 0. It is converted once to the
internal 8-bit sign-magnitude format with sign s = (v < 0) and magnitude m = \|v\| (0 to 32). Internal magnitudes
have 7 bits (0 to 127). The two node functions are these, where a' is a with its sign inverted when the partial sum
bit u is 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - function
     - result
   * - f(a, b)
     - s = s\ :sub:`a` xor s\ :sub:`b`, m = min(m\ :sub:`a`, m\ :sub:`b`)
   * - g(a, b, u), s\ :sub:`a'` = s\ :sub:`b`
     - m = min(m\ :sub:`a` + m\ :sub:`b`, 127), s = s\ :sub:`b`
   * - g(a, b, u), signs differ, m\ :sub:`b` >= m\ :sub:`a`
     - m = m\ :sub:`b` - m\ :sub:`a`, s = s\ :sub:`b`
   * - g(a, b, u), signs differ, m\ :sub:`b` < m\ :sub:`a`
     - m = m\ :sub:`a` - m\ :sub:`b`, s = s\ :sub:`a'`

A zero magnitude can carry sign 1. Its sign never changes a magnitude, a decision or a metric.

Code and recursion
~~~~~~~~~~~~~~~~~~

The code is x = u F\ :sup:`⊗n` with F = [[1, 0], [1, 1]] and no bit reversal, so the decoder works on positions in
natural order. A node of size 2\ :sup:`l` with input LLRs L[0 .. 2\ :sup:`l` - 1] computes its left child's inputs
as f(L[i], L[i + 2\ :sup:`l-1`]) and, once the left child has returned its partial sums β\ :sub:`left`, its right
child's inputs as g(L[i], L[i + 2\ :sup:`l-1`], β\ :sub:`left`\ [i]), for i < 2\ :sup:`l-1`. It returns
β[i] = β\ :sub:`left`\ [i] xor β\ :sub:`right`\ [i] and β[i + 2\ :sup:`l-1`] = β\ :sub:`right`\ [i]. The root's
inputs are the channel LLRs in position order. Stage l holds the LLRs of a node of size 2\ :sup:`l`, so stage n is
the channel and stage 0 the leaves.

Leaves and path metrics
~~~~~~~~~~~~~~~~~~~~~~~

A leaf with LLR (s, m) and decision u has the penalty m when u differs from s, and 0 otherwise. Path metrics are
unsigned numbers of ``METRIC_WIDTH`` bits (W), and adding a penalty saturates at 2\ :sup:`W` - 1. At the start of a
codeword every metric is 0, and only slot 0 is active.

At a frozen leaf every slot decides u = 0 and adds its penalty. There is no prune and no renormalization.

At an information leaf each slot r gives two candidates c = 2r + u (u = 0, 1) with the metric
sat(metric[r] + penalty(u)) and the active flag of slot r, so there are 2L candidates for L = ``LIST_SIZE``. All
candidates are ranked in ascending order of the key (not active, metric, c), which is strict, so the ranks form a
permutation. Survivor slot r (r = 0 to L - 1) takes the candidate of rank r. Its parent is c >> 1, its decision
c & 1, its active flag that of the candidate, and its metric the candidate's metric minus that of rank 0, in W-bit
arithmetic. Rank 0 is always active, so an active survivor's metric never wraps, while an inactive survivor's may.
Each survivor copies its parent's LLR stages, partial sums and stage pointers and then applies its decision.

Frozen penalties leave the slots in no particular order at the next information leaf, which is why every candidate
is ranked. Because only slot 0 is active at the start and inactive candidates rank last, the list holds distinct
paths after log\ :sub:`2` L information bits.

Traceback, CRC and selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Information bit k (k = 0 to K - 1, in decoding order) writes word k of the traceback memory, with the parent of
survivor r in bits [4r+3:4r+1] and its decision in bit [4r]. Bits of unused slots are 0.

The CRC is CRC24C, g(D) = D\ :sup:`24` + D\ :sup:`23` + D\ :sup:`21` + D\ :sup:`20` + D\ :sup:`17` +
D\ :sup:`15` + D\ :sup:`13` + D\ :sup:`12` + D\ :sup:`8` + D\ :sup:`4` + D\ :sup:`2` + D + 1 (TS 38.212 Section
5.1). The sequence c\ :sub:`0` .. c\ :sub:`K-1` is a\ :sub:`0` .. a\ :sub:`A-1` followed by the parity bits
p\ :sub:`0` .. p\ :sub:`23`, and c\ :sub:`j` has the exponent K - 1 - j. For DCI the parity is computed over 24 ones
followed by the payload, and c\ :sub:`A+8+i` (i = 0 to 15) is inverted where bit i of the RNTI is 1, bit 0 being the
most significant bit of ``in_rnti`` (TS 38.212 Section 7.3.2). PBCH has a plain CRC over the payload.

The interleaver of TS 38.212 Section 5.3.1.1 (Table 5.3.1.1-1, K\ :sub:`max` = 164) is always applied. Walking the
table T in order, each entry T[m] >= 164 - K gives the next information bit in decoding order, and information bit k
carries c\ :sub:`Π(k)` with Π(k) = T[m] - (164 - K). Its exponent is 163 - T[m] whatever K is. Information bits take
the unfrozen positions in ascending order.

After the last leaf the traceback walks m from 163 down to 0, one table entry a cycle, and reads a memory word for
each valid entry. It follows every slot's parent pointer at once and adds x\ :sup:`163 - T[m]` mod g(x) into the
slot's 24-bit syndrome for each bit that is 1. For DCI it then adds the constant of the 24 ones, (x\ :sup:`23` + ...
+ 1) x\ :sup:`K` mod g(x), and the RNTI as a polynomial whose most significant bit has the exponent 15. A slot
passes when it is active and its syndrome is 0. The selected slot is the passing slot with the smallest metric,
ties going to the lower slot, and the status is ``DECODED``. With no passing slot, the active slot with the
smallest metric is selected in the same way, and the status is ``CRC_FAIL``. The payload words come from the
selected slot.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - unit
     - module
     - function
   * - input buffer
     - ``pdec_in_buf``
     - frames codewords by ``in_first``, checks the header, writes the channel buffer, holds the last beat until
       the decoder can start, and keeps the result queue
   * - sequencer
     - ``pdec_seq``
     - steps the SC schedule, issues memory addresses, controls leaves and prunes
   * - PE array
     - ``pdec_pe_array``, ``pdec_pe``
     - L paths of 4 PEs, f and g with saturation
   * - LLR store
     - ``pdec_llr_store``
     - L LLR banks, stage pointers, read crossbar, register stages 1 to 3
   * - partial sums
     - ``pdec_psum``
     - 511 bits a path, update logic, copy on every prune
   * - sorter
     - ``pdec_sorter``
     - path metrics, 2L candidates, L survivors, traceback word
   * - traceback
     - ``pdec_traceback``
     - traceback memory, syndromes with RNTI descrambling, selection, payload de-interleaving
   * - result output
     - ``pdec_out``
     - payload words and status word, sequence number
   * - registers
     - ``pdec_apb``
     - APB registers, counters and their clock-domain crossings
   * - pass-through
     - ``pdec_passthru``
     - two pipeline stages of the 257-bit soft-bit bus

The sequencer, PE array, LLR store, partial sums and sorter form the decoding engine ``pdec_engine``.

Besides the four PEs of the array, each path has two f/g elements of its own in the LLR store for the stage-2 step,
which also form the leaf LLRs for both values of the partial sum one cycle before the leaf. The leaf cycle then only
selects, and no bank read path reaches the metric adders. Sharing PE 0 between the bank path and the leaf loop missed
the period by 110 to 185 ps in the first synthesis. SRAMs, clock
gates and synchronizers stand behind wrappers (``pdec_sram_64x64``, ``pdec_sram_128x64``, ``pdec_sram_256x32``,
``pdec_clock_gate`` on ICGx1, ``pdec_sync`` and ``pdec_reset_sync``).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 24 14 44

   * - instance
     - macro
     - size (um)
     - contents
   * - ``u_llr_bank[0..L-1]``
     - fakeregfile_64x64, 1R1W
     - 8.36 x 28.0
     - stages 4 to 8 of one path, 62 words at N = 512
   * - ``u_chan_buf``
     - fakeregfile_128x64, 1R1W
     - 8.36 x 33.6
     - two codewords of 64 words, one beat a word
   * - ``u_tb_mem``
     - fakeram7_256x32, single port
     - 8.36 x 42.0
     - one word per information bit

All three read on a clock edge and give registered read data. The macros' timing views are typical only, so the
macro figures in timing reports are estimates. Reading and writing one address of a 1R1W macro in one cycle returns
the old word, and the design never relies on it.

Channel buffer
~~~~~~~~~~~~~~

Word 64h + b holds beat b of the codeword in half h as ``{8'b0, frozen[7:0], llr[47:0]}``, with lane i in bits
[6i+5:6i]. A codeword is written into the half it was given and never past it. The root step reads the pairs
(i, i + N/2) from words b and b + N/16 and keeps one of them in a register, so that the root still gives each PE one
operation a cycle. The frozen flags of the next leaves are read ahead while the read port is free.

LLR banks and lazy copy
~~~~~~~~~~~~~~~~~~~~~~~

A bank word holds eight 8-bit LLRs. Stage s (4 to 8) has 2\ :sup:`s` LLRs in 2\ :sup:`s-3` words from the base
address 64 - 2\ :sup:`s-2` (stage 8 at 0, 7 at 32, 6 at 48, 5 at 56, 4 at 60). Word w of stage s holds LLRs 4w to
4w + 3 in its low half and LLRs 2\ :sup:`s-1` + 4w to 2\ :sup:`s-1` + 4w + 3 in its high half, so one read gives
the four PEs their four operand pairs. A step computing stage s - 1 gives four LLRs a cycle, which fill one half
word under the write mask. The five stages take 32 + 16 + 8 + 4 + 2 = 62 words. Stages 1 to 3 (2 + 4 + 8 = 14 LLRs a
path) are held in registers, since a memory round trip on those short steps would cost more cycles than the latency
budget holds.

Each path has a 3-bit stage pointer for each of stages 4 to 8. A path computing stage s - 1 reads stage s from the
bank that its pointer names, writes stage s - 1 into its own bank and points stage s - 1 at its own bank. All paths
run in lockstep, so every bank sees one common read address a cycle, and the crossbar is L multiplexers of 64 bits,
8 to 1. On a prune, survivor slot r takes its parent's pointers, register stages, partial sums and metric. This
gives the same LLRs as a full copy of the parent's banks. Stage 9, the channel, is shared and read from the channel
buffer.

Traceback memory
~~~~~~~~~~~~~~~~

Word k holds the survivors of information bit k in the layout of the Decoding section. The engine writes it during
decoding, and the traceback reads it after the last leaf. The next codeword's decoding starts only after the
traceback has finished with the memory.

Schedule and latency
--------------------

A step at stage l computes the 2\ :sup:`l-1` LLRs of stage l - 1 with P = 4 PEs a path and takes
max(1, 2\ :sup:`l-1`/4) cycles. Stage l has N/2\ :sup:`l` nodes, each with an f step and a g step, so stage 1 takes N
cycles, stage 2 takes N/2, and every stage from 3 to n takes N/4. The SC schedule is therefore
N + N/2 + (n - 2) N/4 = 2N + (N/P) log\ :sub:`2`\ (N/4P) cycles, 1,664 at N = 512. Outside a prune the leaf loop
takes one cycle, because the decision of bit 2i feeds the partial sum that the g step of bit 2i + 1 uses in the next
cycle. Each information bit adds one prune cycle after its leaf cycle.

An f step that reads a bank stage just written must wait for the write, the macro's registered read and the crossbar
register. The stages 4 to 8 are read by 32 + 16 + 8 + 4 + 2 = 62 such f steps at N = 512, with at most 3 stall cycles
each. The traceback walks all 164 table entries and has a pipeline of 6 cycles. Selection takes 4 cycles, and then
each payload word and the status word take a cycle.

.. list-table:: Latency at N = 512, K = 164
   :header-rows: 1
   :widths: 70 30

   * - phase
     - cycles
   * - start after the last input beat
     - 3
   * - SC steps
     - 1,664
   * - step dependences (62 f steps, 3 cycles each)
     - 186
   * - prunes
     - 164
   * - traceback (164 table entries and 6 of pipeline)
     - 170
   * - selection, 5 payload words and status word
     - 10
   * - total
     - 2,197
   * - bound
     - 2,300

The budget counts up to the edge that offers the status word, one cycle fewer than the latency as the interface
counts it, up to the first edge at which the status word can be taken (Midge-PDEC interface, section Results). In
the interface's count the total is 2,198 cycles, and the margin is 102 cycles (4.4%).
``python3 model/pdec_model.py cycles --log2n N --payload A`` prints this budget for any size, with the latency in the
interface's count and its margin. A second prune cycle for each information bit would take the total to 2,361 and
break the bound, so the prune must fit one cycle. The latency does not depend on ``LIST_SIZE``.

The budget of other sizes counts every stall at its longest, as above, so each figure, counted up to the edge that
offers the status word, one cycle fewer than the latency as the interface counts it, is a bound that every codeword
of that size and payload meets with the early stop off.

.. list-table:: Budget of other sizes
   :header-rows: 1
   :widths: 40 20

   * - code
     - cycles
   * - N = 32, A = 8
     - 289
   * - N = 64, A = 40
     - 422
   * - N = 128, A = 104
     - 704
   * - N = 256, A = 140
     - 1,205
   * - N = 512, A = 32 (PBCH)
     - 2,085

The decoding of one codeword, traceback included, ends before the next one starts. The next codeword loads into the
other half of the channel buffer meanwhile, but the input buffer holds its last beat until the decoder is idle. The
bound is then met from every last beat whatever the traffic, and back-to-back codewords follow each other at the
decoding time.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - clock
     - period in ``func``
     - period in ``shift``
     - contents
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - everything but the APB registers
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - APB registers and the APB side of the crossings

The two clocks are asynchronous. The configuration crosses to the core under a request and acknowledge handshake,
and the counters cross back as snapshots under a second one. In the ECO revision the core's busy flag crosses to the
APB side as a level. Every crossing is a single bit through ``pdec_sync``
(two flops) or a data bus that is held stable while its request crosses. Each reset is asserted asynchronously and
released through ``pdec_reset_sync`` in its own domain. All other flops reset synchronously, since ASAP7 scan flops
have no asynchronous reset. Each reset is also synchronized into the other domain, so that either side knows when
the other is in reset. ``in_ready`` and ``out_valid`` are flops ANDed with the core reset as it is asserted, and
``apb_pready`` a flop ANDed with the APB reset, so that no beat, word or access is taken at the edge where a reset
arrives. The pass-through flops have no reset.

In ``func`` the ``clk`` period must be at most four fifths of the ``apb_pclk`` period, 8 ns against 10 ns. The receiver
of either handshake ignores a request that is already up when it leaves reset, since its sender may be about to
abandon it, so the core must leave reset before the APB side raises its first request. After a core reset the APB
side raises it at the fifth ``apb_pclk`` edge after ``rst_n`` rises, and the core's receiver first samples the request
at the third ``clk`` edge, or the fourth where the reset synchronizer's first flop goes metastable. The configuration therefore
deadlocks only with ``clk`` slower than 13.3 ns, or 10 ns in that case. After an APB reset the requests wait four
more ``apb_pclk`` edges, so that the core has seen the reset end and no acknowledge from before it is still up.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. The clock gates (ICGx1 with SE on ``scan_en``) are then
transparent, and ``test_mode`` hands both resets to their pins. There are 16 scan chains, each in one clock domain,
stitched by placement.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 30 35 35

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

In ``shift`` every port has half the 10 ns period. Minimum delays are zero. Setup is signed off at SS (0.63 V,
100 C) with 5% OCV and 30 ps of uncertainty, and hold at SS and FF with 8 ps.

The ``clk`` tree starts at the ``clk`` pin and runs its trunk down the middle band to a root buffer at the core
centre. The macros' clock pins are taken off the tree builder's net and driven from a branch of their own, one stage
shorter than the paths to most flops, which eases their 50 ps hold at the cost of write-side setup. The tree is held to these limits
at SS, on the routed block with its parasitics. The latency limit leaves room for the final revision's extra logic.

.. list-table:: Clock tree limits of ``clk`` at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - base revision
     - final revision
   * - skew among flop clock pins
     - 50 ps
     - 32.3 ps
     - 23.2 ps
   * - skew among macro clock pins
     - 50 ps
     - 16.2 ps
     - 16.1 ps
   * - largest insertion delay
     - 350 ps
     - 304.9 ps
     - 288.1 ps

The figures come from ``make check-clock`` and ``make final-check-clock`` on the routed blocks of the fourth whole
sign-off run of the base and the first of the final revision. The macros hang on a branch of their own from the
clock root, three buffers deep: a branch buffer, one buffer for each column of abutting macros at one distance from
it, and one buffer beside each clock pin. Their arrivals therefore follow the floorplan, which both revisions share,
and not the placement of the registers (runs, macro clock skew record).

Floorplan
---------

The outline is a rectangle twice as tall (north to south) as it is wide. The pass-through then crosses the short
side, the decode flow runs down the long side from the input on the north edge to the results on the south, and the
tall macros stack in columns. This section gives the floorplan of the three levels at ``LIST_SIZE`` = 6. The
derivative has the same floorplan at L = 8 in its own outline (section Derivative at list size 8).

The outline follows from the netlist. The plan's estimate at L = 8 was about 9,600 um² of cells and macros, for a
core of about 104 x 208 um at 44%. At ``LIST_SIZE`` = 6 the synthesized netlist of the frozen RTL, with its flops counted as the
SDFHx1 scan flops (0.36 um²) that replace them, holds 7,192 um² of cells, and the eight macros add
6 x 234.1 + 280.9 + 351.1 = 2,036 um², for 9,229 um² in all. At 44% the core is 20,975 um². The floorplan solves for a die
exactly twice as tall as wide with a 2.16 um margin at the west and east sides, which gives a core of
101.358 x 207.090 um in a die of 105.678 x 211.356 um (22,336 um²), at 43.97% of the netlist. The rows start 1.89 um
above the south edge, the largest multiple of the row height within half the vertical margin, which leaves
2.376 um at the north. These numbers were fixed at RTL freeze and are the
outline of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - band
     - contents
   * - north, about 45 um
     - channel buffer upright (33.6 um tall), its pin edge facing the input buffer beside it, APB registers in the
       north-east corner
   * - middle, about 118 um
     - LLR banks 0 to 2 in a column flush with the west core edge (mirrored, pins facing east) and banks 3 to 5 flush
       with the east edge (pins facing west), each column of three banks 84 um tall. Between them are the PE array
       and crossbar next to the banks, the partial-sum and register-stage copy array in the center and the sorter at
       its middle.
   * - south, about 45 um
     - traceback memory upright at the center (42 um tall), its pin edge facing the traceback and result logic, and
       the pass-through stages near the west and east edges

The bank columns leave 101.4 - 2 x 8.36 = 84.6 um of width for the logic between them. Macros are placed R0 or MY only.
All their signal pins lie on one vertical M4 edge, and their supply pins are horizontal M4 bars that the M5 straps
must cross, so a quarter turn would leave them unconnected. The partial-sum array is bit-sliced, with the copies of
one bit from all paths placed together, so the 8:1 copy stays local and only the per-path select and decision wires
cross the array.

The pass-through pins lie in the south band, below the bank columns, so the 257-bit bus crosses the sparse south band
and never the copy array. The traceback memory blocks M1 to M4 across 42 of the band's 45 um, so the bus crosses it on
M6. At the M6 pitch of 64 nm the macro's height gives 656 tracks, of which about 560 are left beside the M6 straps,
and the bus takes 257 of them. The first stage sits within 20 um of the west edge and the second within 20 um of the
east edge, and the hop between them has a full cycle.

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has the cells' M1 and M2 rails, vertical straps on
M5 (5.4 um pitch) and M7 (10.8 um), horizontal straps on M6 (5.4 um) and M8 (10.8 um), and vertical M9 straps at a
10.8 um pitch that are the block's supply pins. At 21.6 um the east bank column had no M9 strap of either rail above
it, and the static drop there was 2.1% on VDD and 2.4% on VSS (runs, first sign-off record). Each macro gets M5
straps onto its M4 supply pins. Static IR drop stays within 2% per rail, with 2 mW for each 64x64 macro, 3 mW for the
128x64 and 1.5 mW for the 256x32. The core clock tree starts at the ``clk`` pin and runs its trunk down the middle
band on M5 to M7 with double spacing. The plan asked for double width too, but the kit's width tables list no double
width on these layers (M5 steps from 0.024 to 0.12 um), and the router drops a rule whose width is not listed, so
the trunk keeps the least width. The macro clock pins are on the same tree and are clocked early, to ease their
50 ps hold at the cost of write-side setup.

Timing
------

At 1.25 ns, after 30 ps of uncertainty, about 25 ps of setup and 5% OCV on a path of about 1.1 ns, about 1.14 ns is
left for logic. The macros' typical-only views get 10% derate in place of OCV. Three paths are expected to bind.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - path
     - estimate at SS
   * - candidate metric registers, ranking of 16 candidates (120 comparisons and a 15-input count), survivor
       slots, copy-select fan-out to about 650 flops a path, 8:1 copy multiplexer
     - 1.14 ns
   * - bank read (218 ps plus derate), crossbar, PE, write register
     - 0.65 ns
   * - stage-1 registers, g with the previous decision, metric update, partial-sum update
     - 0.70 ns

The prune path has no slack as one cycle of logic, and a second prune cycle would break the latency bound, so it is
split over the leaf and prune cycles. The comparisons move into the leaf cycle, where the penalized metrics are
formed. The 28 comparisons among the zero-penalty candidates of different slots are comparisons of path metrics and
need no leaf result, and the other 92 follow the metric adders. Their results are registered. The prune cycle then
holds the count of each candidate's rank, the slot assignment, the fan-out and the copy multiplexer. The 650 flops a
path are the 511 partial sums, 112 register-stage bits, 15 pointer bits, the metric and the active flag. Flops and
clock buffers are LVT. SLVT goes onto the prune and leaf paths only, within the 35% limit.

Size
----

.. list-table:: Estimate at L = 8
   :header-rows: 1
   :widths: 50 20 30

   * - unit
     - flops
     - cells
   * - partial sums and copy
     - 4,100
     - 28,600
   * - register stages and copy
     - 900
     - 5,400
   * - PE array and crossbar
     - 800
     - 11,000
   * - sorter and metrics
     - 300
     - 4,000
   * - traceback, CRC, payload capture
     - 1,500
     - 3,500
   * - input buffer and sequencer
     - 300
     - 2,000
   * - APB and counters
     - 450
     - 1,500
   * - pass-through
     - 514
     - 600
   * - hold buffers, repair and clock tree
     -
     - 4,000
   * - total
     - 8,900
     - 60,600

ASAP7 has no multiplexer cell, so each copied bit costs about seven cells (the scan flop, an 8:1 AND-OR multiplexer
of four cells and the update gate). At L = 8 the block comes to about 60,000 cells against the 48,000 planned for the
base revision (52,000 less the final revision's 8%). The copy network scales with L, so ``LIST_SIZE`` is set after
the first synthesis to the value, from 6 to 8, whose placed cell count comes nearest 48,000 in the base revision.
The bank count follows it.

The first synthesis of the whole RTL gave 46,507 cells at ``LIST_SIZE`` = 6, 54,535 at 7 and 66,549 at 8, before
scan and layout (runs, list size record). The partial sums and their copy take about 9.5 cells a bit rather than 7.
``LIST_SIZE`` is therefore 6 in the three released levels, with six LLR banks, and the placed count comes to about
52,000 to 55,000 cells once the clock tree, hold and repair buffers are in. The derivative sets it to 8, with eight
banks, in a larger outline of its own (section Derivative at list size 8).

Utilization is the cell area of the netlist (registers kept, scan flops in, before placement) plus the macro area,
over the core area. The outline is fixed at 44% of the base netlist at RTL freeze, and the final netlist must stay at
or below 48% on the same basis. Placement, hold and clock buffers then add several points, which the placed design's
own bound allows for.

Final revision
--------------

The final revision checks the distributed CRC bits of a DCI codeword while it is decoded, as each one is decoded.
A path whose CRC bit disagrees with its parity is pruned from the paths that survive, and the decoding stops when no
path survives. Its ports, registers and result formats are the base's. The checks apply to a codeword when
``in_dci`` is 1 and ``CTRL.EARLY_STOP_EN`` was 1 in the core's copy of the configuration when its decoding started.
Every other codeword, PBCH among them, decodes as in the base, with the same results and the same cycle counts.

Parity registers
~~~~~~~~~~~~~~~~

Each slot has a 24-bit parity register. The expected syndrome of the traceback, (x\ :sup:`23` + ... + 1)
x\ :sup:`K` mod g(x) plus the RNTI polynomial, is formed in the first cycles of a checked codeword's decoding, four
steps of x a cycle, at most 44 cycles. It is then loaded into slot 0, and the other slots are cleared in the same
cycle. The sequencer holds the first information leaf until then, so only slot 0 is active at that point, and the
load needs no path into every slot.
Information bit k carries c\ :sub:`Π(k)`, whose weight w\ :sub:`k` = x\ :sup:`163 - T[m]` mod g(x) is the term
that the traceback adds for it.

* For a payload bit (Π(k) < A), every survivor of the prune takes its parent's parity, plus w\ :sub:`k` where its
  decision is 1.
* For a CRC bit p\ :sub:`j` (Π(k) = A + j), w\ :sub:`k` is x\ :sup:`e` with e = 23 - j. The survivor's CRC bit
  agrees when its decision equals bit e of its parent's parity. Every survivor takes its parent's parity unchanged.

The interleaver places each CRC bit after every payload bit whose weight has a 1 at the CRC bit's exponent, so bit e
of a parity register is complete when CRC bit p\ :sub:`j` is decoded (``model/pdec_model.py check`` tests this for
every K). A path whose 24 CRC bits all agree has a zero syndrome at the end, and a path with a zero syndrome agrees
at every CRC bit.

Alive flags and early stop
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot has an alive flag besides its active flag. When the expected syndrome is loaded only slot 0 is alive, as only
slot 0 is active. At every prune the survivors are chosen and ranked exactly as in the base, on their metrics and
their parents' active flags, and each survivor takes its parent's alive flag. At a CRC bit the flag is then cleared
where the survivor's CRC bit disagrees. The alive flags take no part in the ranking, so the list of a checked
codeword is the base's list, slot for slot.

When a prune leaves no slot both active and alive, the decoding of that codeword ends. Its remaining leaves and its
traceback are skipped, and its result is the status word alone, with code 2 (``EARLY_STOP``), slot 0 and
``out_last``, counted in ``CNT_EARLY_STOP``. The result joins the result queue as any other result, and results
leave in arrival order. The stop is decided from the registered flags in the cycle after the prune, and the work
that the engine issued in that cycle is dropped. The stop also ends the walk of the interleaver table, and the
next codeword's last beat can be taken one ``clk`` cycle after the edge at which the early stop's status word is
offered, unless the result queue holds it back.

A slot that is active and alive after the last information bit has agreed at all 24 CRC bits, so it passes the
traceback's CRC. A checked codeword that is not stopped therefore ends ``DECODED``, with the base's payload and slot,
and a codeword that the base ends with ``CRC_FAIL`` stops early in the final revision, at the latest at the last
information bit, which is always p\ :sub:`23`. The checks change no ``DECODED`` result of the base, and the
missed-detection rate is the base's.

The plan first ranked the slots with a cleared flag after every alive one, so that they were pruned from the list
and never parents. Once at most L/2 slots are alive, both children of each then survive and the agreeing one always
stays, so a checked bit acts as a frozen bit set to its parity and detects nothing. The model showed 117 of 200
noise-only codewords ``DECODED`` at N = 512, A = 140. Keeping the alive flags out of the ranking avoids that.

Weights and timing
~~~~~~~~~~~~~~~~~~

The weights come from a forward walk of the interleaver table, which starts when the expected syndrome is loaded,
reads one entry a cycle and skips the entries T[m] < 164 - K. The walk and the traceback never run at once, so the
walk borrows the traceback's table lookups, which take three cycles. The walk keeps the weights of the next
information bits in a queue of four entries, from which each information bit's prune takes one, so that
consecutive information leaves find their entries ready. The sequencer waits at the leaf of an information bit until
the queue holds that bit's weight.

At K = 164 no entry is skipped, and a checked codeword that is not stopped takes the base's cycles. At N = 512 a
smaller K saves one prune cycle for each missing information bit, and the waits never exceed the number of skipped
entries, so the latency stays below that of K = 164. At small N the decoding is short and the walk can make it wait
for skipped entries: at N = 32 a checked codeword can take up to about 120 cycles more than in the base (the model's
``cycles --final`` gives the figures), still far below the 2,300-cycle bound, which therefore holds for every N and
K.

The parity update and the flag update are on the prune path. Their inputs are prepared in the leaf cycle: for each
of the 2L candidates, whether its CRC bit agrees. The prune cycle then only selects, through the same parent select
as the partial sums.

The final netlist has 47,435 cells against the base's 45,511, and takes 45.34% of the frozen core against the
limit of 48% (Midge-PDEC implementation note, section What the drop added).

ECO revision
------------

The ECO revision changes the final revision's routed layout in metal alone, with spare cells for the new logic, so
the change reads only registers and ports that the final revision already has. It adds ``STATUS`` bit 2
(``BUSY``), and ``ID`` becomes 0x5044_4302. The interface document (Midge-PDEC interface, section ECO revision)
gives what a read returns and when.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - register
     - clock
     - next state
   * - ``u_in_buf.holding``
     - ``clk``
     - ``taken & taken_first | loading | (reserved != 0)``, cleared by the core reset
   * - ``u_apb.u_busy_sync.first_stage``
     - ``apb_pclk``
     - ``holding``, cleared by the APB reset
   * - ``u_apb.u_busy_sync.second_stage``
     - ``apb_pclk``
     - ``first_stage``, cleared by the APB reset, read as ``STATUS`` bit 2

The three terms cover a codeword from its first beat to its status word. ``taken`` and ``taken_first`` hold a first
beat in the cycle after it is taken, ``loading`` takes over from the next edge until the last beat, and an entry of
the result queue stays reserved from the last beat, or from a header error's failing beat, until the edge after
``queue_free``. ``pdec_out`` registers ``queue_free`` at the edge where the status word is taken, so the flag falls two
``clk`` edges after that. A stray beat has ``taken`` without ``taken_first`` while nothing loads, and sets nothing.
``holding`` resets synchronously like its neighbours in ``pdec_in_buf``, and ``u_busy_sync`` is a ``pdec_sync``
beside the acknowledge synchronizers of ``pdec_apb``.

The change costs three flops and a few gates: a 5-input OR for the next state, one more term in the read data
multiplexer, and the changed ``ID`` bits 0 and 1.

Derivative at list size 8
-------------------------

The derivative ``midge_pdec_l8`` is the ECO revision at ``LIST_SIZE`` = 8, for a grade that needs the error rate of
the larger list. Its function is the ECO revision's: the base decoder, the final revision's early stop under
``CTRL.EARLY_STOP_EN``, and ``STATUS.BUSY``, here with eight paths and eight LLR banks. ``METRIC_WIDTH`` stays 10.
``ID`` reads 0x5044_4382. Its bits 7:4 give the list size, 8, and read 0 in the three levels at list size 6, and bits
3:0 give the function's revision, 2 as in the ECO revision (Midge-PDEC interface, section Derivative at list size
8). The derivative is a sign-off level of its own, placed and routed in its own outline with the block's ports on
the same edges and in the same order.

The schedule does not depend on L, so the derivative must give the cycle counts of the levels at list size 6:
a worst latency of 2,048 cycles and an interval of 2,043 cycles at N = 512, K = 164. The prune and the leaf loop
stay one cycle each. A second prune cycle would take the latency to 2,212 cycles and make it depend on the list
size.

Sources
~~~~~~~

The derivative's RTL and testbench are the ECO revision's with two patches of their own. ``make l8-src`` applies
``eco/final_rtl.patch``, ``eco/final_tb.patch``, ``eco/final_eco1_rtl.patch`` and ``eco/final_eco1_tb.patch``, and
then ``eco/l8_rtl.patch`` and ``eco/l8_tb.patch``, to a copy in ``build/midge_pdec_l8/src``. The RTL patch sets the
default of ``LIST_SIZE`` to 8, because the testbench overrides no parameter, and sets the ID. Any change that timing
at L = 8 needs goes into the same patch. The testbench patch points the testbench at the case files in
``tests/cases/l8/``, which the model writes at L = 8, and expects the new ID. ``rtl/``, ``tb/``, the case files at
L = 6 and the released patches are not changed, so the released levels rebuild from the same sources.

Memories and size
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - instance
     - macro
     - count
     - area (um²)
   * - ``u_llr_bank[0..7]``
     - fakeregfile_64x64, 1R1W
     - 8
     - 8 x 234.1 = 1,872.6
   * - ``u_chan_buf``
     - fakeregfile_128x64, 1R1W
     - 1
     - 280.9
   * - ``u_tb_mem``
     - fakeram7_256x32, single port
     - 1
     - 351.1
   * - total
     -
     - 10
     - 2,504.7

The first synthesis of the base RTL at L = 8 gave 66,549 cells with the macros and 9,274 registers, 43% more than at
L = 6 (run record "List size from the first synthesis"). Scaled by the base revision's ratio of placed to synthesized
cells (54,588 to 46,507) and by about 3% for the final revision's drop, that comes to about 80,000 placed cells, the
derivative's estimate. Its sign-off limits allow twice that, 160,000.

Outline
~~~~~~~

The outline is a 2:1 rectangle of its own, sized as in section Floorplan but from the derivative's own netlist. Its
netlist utilization, as defined in section Size (netlist cells with scan flops, plus the macros, over the core), is
44% at the derivative's RTL freeze and must stay at or below 48% after any later change. The estimate of about 13,200
um² of cells and macros gives a core of about 121 x 247 um. The floorplan stage reads the derivative's settings from
``flow/setup_l8.tcl`` on top of ``flow/setup.tcl``, and until the freeze it sizes the core from the netlist with the
block's margins. The outline was fixed at the derivative's RTL freeze from the floorplan stage's report
(``reports/outline.rpt``), and ``flow/setup_l8.tcl`` now gives the core's size.

.. list-table:: Outline of the derivative, fixed at its RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - netlist cells, flops counted as scan flops
     - 10,609.9 um²
   * - macros
     - 2,504.7 um²
   * - core
     - 121.014 x 246.510 um
   * - die
     - 125.334 x 250.668 um
   * - netlist utilization
     - 43.96%

The pins are the block's, with the same shapes and layers, on the same edges and in the same order on each edge.
Their positions follow the longer edges: each group on the north and south edges is centred on the same share of the
width as in the block, and the pass-through pins stay in the south band. The sign-off command's ``frozen`` check
keeps the ports and the pin order equal to those of the base revision's routed layout.

Floorplan
~~~~~~~~~

The floorplan is the block's at L = 8. ``flow/macros.tcl`` puts the first half of the banks, in the order found, in
the west column from the top down, and the second half in the east column.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - band
     - contents
   * - north
     - channel buffer upright against the north core edge, its pin edge facing the input buffer beside it, APB
       registers in the north-east corner
   * - middle
     - LLR banks 0 to 3 in a column flush with the west core edge (mirrored, pins facing east), bank 0 at the top,
       and banks 4 to 7 flush with the east edge (pins facing west), bank 4 at the top. Each column holds four banks
       at a pitch of 28.08 um, 112.3 um in all, centred on the core. Between them are the PE array and crossbar next
       to the banks, the copy array in the center and the sorter at its middle.
   * - south, 45 um
     - traceback memory upright at the center, its pin edge facing the traceback and result logic, the pass-through
       stages near the west and east edges, and the pass-through pins below the bank columns

The bank columns leave 121.0 - 2 x 8.36 = 104.3 um of width for the logic between them. The bit-sliced copy array now
holds an 8:1 copy of every bit for eight paths. It is the congestion risk that the requirements name, and its wiring
grows faster than its cells. Congestion is judged at the first global route against the released levels' busiest
tiles in the copy network, 61.4% in the base and 62.2% in the final revision (Midge-PDEC implementation note,
section Utilization and congestion). The pass-through crosses the south band and the traceback memory on M6, as in
the block. The macros draw 8 x 2 + 3 + 1.5 = 20.5 mW by the requirements' assumption, against 16.5 mW at L = 6, and
the logic is about 43% larger, on a die about 40% larger. The power grid has the block's layers, and its M7 and M9
straps are placed from the derivative's own core and macros. Macros whose spans overlap in x form a column (the two
bank columns, and the channel buffer above the traceback memory). A VSS and a VDD strap pair on M7 and on M9 is
centred over the span that each column's macros share, and the pairs between two columns are spread evenly at no
more than the block's 10.8 um pitch, 13 pairs in all. M8 keeps the block's 10.8 um pitch, which puts at least two
pairs of each rail over every macro. Sign-off takes each macro's current in at its centre, so a pair of each rail
straight above that point keeps the path to M9 short. Sign-off judges the static drop on the routed layout, and
``make l8-ir-place`` gives an estimate of the placed grid before routing on sign-off's basis (Midge-PDEC
implementation note, section The derivative at list size 8).

Timing
~~~~~~

Clocks, modes, port budgets and corners are the block's. At L = 8 the ranking grows from 12 to 16 candidates (66 to
120 comparisons, and an 11-input to a 15-input count), the copy select from 6 to 8 slots and the crossbar from 6:1 to
8:1. This costs the prune path about 100 ps, against the +95.1 ps that it kept at L = 6 with the flow's extraction
(run record "First build and sign-off of the final revision"). The prune stays one cycle. The plan was to close it
with SLVT on the count, the select tree and the copy multiplexer, duplicated select drivers for each slice of the
copy array and any restructuring of the RTL in ``eco/l8_rtl.patch``. The first placed database needed none of these:
the 120 comparisons are registered in the leaf cycle, synthesis put the count's adders and the select's drivers in
SLVT, and at SS the prune's copy into the partial sums kept +138.2 ps and its metric update +103.4 ps, against +53.9
ps for the worst path of the block (run record "Derivative at list size 8, first pass").

Scan and spares
~~~~~~~~~~~~~~~

The scan ports are the block's, so the derivative has the same 16 chains, chain 0 in the ``apb_pclk`` domain and
chains 1 to 15 in the ``clk`` domain, stitched by placement. They are longer, about 600 flops by the estimate.

The spare cells follow the block's plan on a grid computed from the derivative's core. ``flow/spare_plan_l8.tcl``
sets 4 x 8 grid points on top of ``flow/spare_plan.tcl``, so each grid cell is about 30.3 x 30.8 um and every point
of the core lies within about 21.7 um of a cluster, against the limit of 25 um. The released grid of 3 x 7 would
leave the corners 26.9 um away. With the 14 clusters around the control units this gives 46 clusters. Each holds
the block's 14 spares, and every tied input has a tie cell of its own (``spare_tie_loads`` 1), since the layout
tool's repair flags a tie cell that an input shares with others whose constant does not fix their output. That
makes 644 spares, 0.8% of the placed cells, and 1,564 tie cells. The released levels' clusters are not changed.

Hand-off and sign-off
~~~~~~~~~~~~~~~~~~~~~

The derivative's LEF, Liberty of each mode and corner and SDC of each mode, with its GDS, netlist and SPEF, are
copied into ``build/midge_pdec_l8/handoff`` with the cell, module and library renamed ``midge_pdec_l8``, so that one
library can hold both list sizes (Midge-PDEC integration notes, section Views). The checks read the views under the
block's name.

A sign-off run of the derivative is expected to need about 26 GB, more than the machine can give it beside another
level's run, so it runs alone on at most 8 cores with the memory in use read every 30 s. ``make signoff`` runs the
three released levels two at a time and then the derivative alone.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - what it does
   * - ``make l8-src``, ``l8-synth``
     - the derivative's sources and its synthesized netlist
   * - ``make l8-place``, ``l8-final``
     - the placed and the routed derivative in ``build/midge_pdec_l8``
   * - ``make l8-views``
     - its views, and the hand-off copies under the name ``midge_pdec_l8``
   * - ``make l8-bench``
     - its testbench with coverage and mutants
   * - ``make l8-signoff``
     - the sign-off command on the derivative alone, then the block's own checks on its routed layout
   * - ``make l8-release``
     - the sign-off command with the release bars on the derivative alone

The figures of the derivative's first pass (sign-off verdicts, placed and routed slack, peak memory of the sign-off
runs, congestion, static drop and the bench's figures) are in the runs record "Derivative at list size 8, first
pass". The model's block error rate and false-alarm rate at L = 6 and L = 8 on the same channel points (DCI at
N = 512, A = 140, and PBCH at N = 512, A = 32), with their sample counts, give the reason for the derivative, and
are in the runs record "Error rate at list size 6 and 8". L = 8 gains about 0.07 to 0.10 dB at a block error rate
of 0.1 to 0.01 at both sizes, and has more false alarms.

Functional ECO of the derivative
-------------------------------

At high Eb/N0 a DCI codeword sent for an RNTI that differs from the receiver's in bits 2:0 alone is often reported
``DECODED`` at every level. The RNTI masks the last 16 CRC bits, so the list holds paths that differ from the sent
one in those bits alone, and one of them passes at the receiver's RNTI. Such a path's metric stands far above the
best slot's, and a right result from another slot stands close to it (run record "Metric-gap limit at list size 8").
The level ``midge_pdec_l8_eco1`` adds a check on that gap to the derivative, which is not yet taped out, as a late
functional change made in its released, routed layout. ``ID`` reads 0x5044_4383, with the function's revision 3.
The three levels at list size 6 keep their function.

Gap check
~~~~~~~~~

The gap of a slot is its metric minus the smallest metric among the active slots, on the 10-bit metrics, which
saturate at 1,023. After the selection of section Traceback, CRC and selection, a result whose selected slot passed
the CRC with a gap above ``GAP_LIMIT`` ends with code 1 and status word bit 2 (``GAP``), and keeps that slot and its
payload. A gap equal to the limit passes, and ``GAP_LIMIT`` = 1,023 gives the derivative's function. The check
applies to DCI and PBCH codewords with ``EARLY_STOP_EN`` at 0 or 1. With ``EARLY_STOP_EN`` a dead slot keeps its place
in the list and stays active, so the smallest active metric is the same and the near-RNTI path is still caught. An early stop and a header error are not
checked (Midge-PDEC interface, section Derivative after its functional ECO).

The check adds no cycle. The final metrics and the active flags are fixed when the traceback walk starts, and the walk
lasts at least 164 cycles, so the smallest active metric and each slot's gap-over-limit flag are formed and registered
during the walk, as the slot order is. In ``CHOOSE`` the selection picks the chosen slot's flag together with the
slot, and the result registers take it with the code. No path runs from the ranking of the sorter, or from the walk's
comparisons, into the result registers in one cycle, and the check stays off the leaf loop and the prune. The latency
for N = 512 and K = 164 stays 2,048 cycles and the interval 2,043.

``GAP_LIMIT`` is an APB register that crosses to the core with ``CTRL`` in the configuration update, whose value
widens from 2 to 12 bits under the same qualified crossing. The core keeps the limit that a codeword started decoding
with, because the next codeword can start decoding while the traceback of the last one finishes.

The reset value of ``GAP_LIMIT``, 35, comes from the model's study in the run record "Metric-gap limit at list size
8". It is the smallest limit that costs at most 0.02 dB at a block error rate of 0.01 for the DCI size (N = 512,
A = 140) and the PBCH size (N = 512, A = 32), and it rejects every near-RNTI false detection of that study.

Sources
~~~~~~~

The level's RTL and testbench are the derivative's with two patches of their own. ``make l8-eco1-src`` applies the
derivative's patches and then ``eco/l8_eco1_rtl.patch`` and ``eco/l8_eco1_tb.patch`` to a copy in
``build/midge_pdec_l8_eco1/src``. ``rtl/``, ``tb/``, the released case files and patches and ``eco/l8_rtl.patch``
are not changed, so the four released levels rebuild from the same sources. The model has the gap rule with the
limit as an option, and writes the level's own case files in ``tests/cases/l8_eco1/``, where a ``G`` line sets the
limit of the records that follow it. The testbench also runs the derivative's case files with ``GAP_LIMIT`` at 1,023
and expects the derivative's results.

Layout
~~~~~~

The change is made in the derivative's routed database of release 1.3 by a scripted stage, ``make l8-eco1``. No tool
computes a functional patch, so the stage finds one from two synthesized netlists, the derivative's and the changed
RTL's, which the same script gives and whose registers keep their RTL names.

1. ``scripts/eco_cones.py`` simulates both netlists on 16,384 vectors of values at the registers' outputs, the
   macros' outputs and the input ports, each leaf with the same values in both. Most vectors take each bit at
   random, and in a quarter every bus takes one small value, so that the decode of one address is met. Every
   register input, clock gate enable, macro input and output port whose values differ, or that a new register
   reaches through gates, is a changed endpoint. The patch is the changed RTL's fan-in cone of each changed
   endpoint, down to registers, macros and ports, with its leaves named as the layout names them, and the new
   registers.
2. The connect stage (``flow/func_eco.tcl``) takes the fill out, adds the cones as new cells, connects the changed
   endpoints to them and sweeps the gates of the old cones that then drive nothing. A cone reads each register or
   macro output through a buffer of its own at the driver, and each input port after the port's buffer, so that the
   layout's nets gain one pin each. Each new cell starts at the mean place of the cells that share its nets, and the
   legalizer places the new cells, each with a site of padding on either side, with every start cell locked.
3. Each new register is the scan twin of its synthesized flop. It takes the net that synthesis gives its clock pin
   (the ``apb_pclk`` tree, ungated ``clk`` or a clock gate's output), at the leaf of that net's tree with the
   register nearest to it, among the leaves that clock no macro and whose registers are clocked within 8 ps of the
   tree's mean, three new registers a leaf at most. It joins the scan chain of the nearest scan register of its own
   clock domain, after that register, and takes its scan enable net, so the ``apb_pclk`` registers join chain 0 and
   no chain mixes domains. The chain lengths are reported, not balanced.
4. The changed nets are routed again globally and then in detail, and every other wire stays
   (``flow/func_eco_route.tcl``). Timing and hold are repaired on the routed database, on the change's own cells and
   nets first, with every other one held, and then on the rest of the block only where it misses
   (``flow/func_eco_repair.tcl``).
5. The finish stage (``flow/func_eco_finish.tcl``) puts back every start filler that no cell overlaps, under its own
   name, and fills the rest of the gaps with new fillers. It writes the level's database, netlist, parasitics and GDS.

The simulation can take an endpoint whose function changed under rare values alone for an unchanged one. Sign-off's
``equiv`` then fails on it against the changed RTL's netlist, so the comparison at sign-off covers the patch.
The swept gates are listed under ``[frozen] except`` of the level's sign-off configuration, and the fillers that gave
way are counted in its comment, since the placement check compares no fill.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - what it does
   * - ``make l8-eco1-src``, ``l8-eco1-synth``
     - the level's sources and the changed RTL's synthesized netlist
   * - ``make l8-eco1``
     - the patch and the ECO stages in ``build/midge_pdec_l8_eco1``
   * - ``make l8-eco1-bench``
     - the level's testbench with coverage and mutants

Faster grade at 1.0 GHz
-----------------------

The level ``midge_pdec_final_1ghz`` is a faster speed grade of the ECO revision for a modem whose baseband clock runs
at 1.0 GHz. Its function is the ECO revision's, bit for bit and cycle for cycle at the ports: ``LIST_SIZE`` = 6, the
final revision's early stop under ``CTRL.EARLY_STOP_EN``, ``STATUS.BUSY`` and ``ID`` 0x5044_4302 (Midge-PDEC
interface, section Faster grade at 1.0 GHz). It must give the same cycle counts, a worst latency of 2,048 cycles and
an interval of 2,043 cycles at N = 512, K = 164, within the specification's 2,300 cycles for both. The prune and the
leaf loop stay one cycle each. The grade is synthesized at 1.0 ns and placed and routed afresh in the block's
outline with the block's pins, as the final revision is, and is judged by the ECO revision's testbench at the
1.0 ns period.

Sources
~~~~~~~

``make fast-src`` applies the ECO revision's patches and then ``eco/final_1ghz_rtl.patch`` to a copy in
``build/midge_pdec_final_1ghz/src``. The grade's patch holds the RTL changes that its timing needs and nothing else.
It changes no testbench file, so the grade runs the ECO revision's testbench and case files unchanged. ``rtl/``,
``tb/``, the case files and the released patches are not changed, so the five released levels rebuild from the same
sources. ``flow/setup_1ghz.tcl`` sets the period (``CORE_PERIOD``, which the block's constraints read in ``func``)
and the grade's settings on top of the block's.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` has a 1.000 ns period in ``func``, with 30 ps of setup and 8 ps of hold uncertainty and 5% OCV, and
``apb_pclk`` stays at 10 ns and asynchronous. Both are 10 ns in ``shift``. The port budgets are the block's: 500 ps
on ``in_*``, 625 ps on ``out_*``, 650 ps on ``pt_*`` in and out and 5 ns on the APB ports, and half the shift period
at every port in ``shift``. They leave the block 500, 375 and 350 ps of the cycle. The scan ports, which have no
budget in ``func``, are timed at half the period there, as in shift. The bounds on the resets and the crossings
follow the period.

At 1.25 ns ``in_ready`` took about 580 ps inside the block, from the core reset synchronizer through the input
buffer's state, and ``out_ready`` about 630 ps into the result unit's state. In the grade ``in_ready`` and
``out_valid`` are each the AND of two flops next to the pin, one of them the output of a second core reset
synchronizer, and ``out_ready`` goes only into the output register's select and into one flop, with the same
behaviour at the ports in every cycle. Inside the block the sorter forms each comparison from one metric difference,
takes the floor from the path order and drives each group of copied registers from a select register of its own
(Midge-PDEC implementation note, section The faster grade at 1.0 GHz).

Vt, power and grid
~~~~~~~~~~~~~~~~~~

SLVT may take at most 35% of the cells, as at 0.8 GHz, and LVT is unrestricted. SLVT may also go onto the launch
flops of the worst paths.

The macros' power is taken as proportional to the clock: 2.5 mW for each 64x64 bank, 3.75 mW for the 128x64
channel buffer and 1.875 mW for the 256x32 traceback memory. The logic's power is that of the workload run at
1.0 ns. M8 and the M9 straps, which are the block's supply pins, are the block's, so a parent wired for the block
takes the grade. Below them the grid is strengthened over the macros (``flow/grid_1ghz.tcl``): an M7 pair of VSS and
VDD over the centre of each macro column beside the block's pairs, M5 straps over each macro at 1.08 um in place of
2.16 um, and M6 straps at 2.7 um over each macro. The static drop must stay within 2% on each rail.

Hand-off and sign-off
~~~~~~~~~~~~~~~~~~~~~

The grade's LEF, Liberty of each mode and corner and SDC of each mode, with its GDS, netlist and SPEF, name the cell,
the module and the libraries ``midge_pdec_final_1ghz``. Its sign-off configuration
(``signoff/midge_pdec_final_1ghz.toml``) includes the grade's limits, which are the final revision's with ``clk`` at
1.0 ns and the macros' power at 1.0 GHz, and keeps ports, pins, pin order and outline against the base's routed
layout under ``[frozen]``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - what it does
   * - ``make fast-src``, ``fast-synth``
     - the grade's sources and its netlist at 1.0 ns
   * - ``make fast-place``, ``fast-final``
     - the layout to placement, and to the finished block, in ``build/midge_pdec_final_1ghz``
   * - ``make fast-place-report``
     - the worst setup path of each class at placement, with its cells by threshold voltage
   * - ``make fast-ir-place``
     - the static drop estimate of the placed grid
   * - ``make fast-bench``
     - the testbench at 1.0 ns with coverage and mutants
   * - ``make fast-mutate-changes``
     - the testbench against mutations of the lines that the grade's patch changed
   * - ``make fast-sorter-test``, ``fast-sorter-test-mutants``, ``fast-sorter-test-draw``
     - the grade's sorter beside the ECO revision's, every output compared in every cycle, and against the sorter's
       mutations and the sorter's survivors of the sign-off draw
   * - ``make fast-signoff``, ``fast-release``
     - the sign-off command on the grade with the block's own checks, and the release bars

Reference model
---------------

The model in ``model/`` is written in Python with NumPy. It computes everything in the Decoding section for
``LIST_SIZE`` 6 to 8 and any ``METRIC_WIDTH``, together with the input framing and header checks, the result and
status words, the traceback memory contents and the cycle budget. It also has a floating-point decoder for comparison.
The final revision's checks and early stop are modelled under their own switch (``--final``).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - function
   * - ``python3 model/pdec_model.py check``
     - checks that the interleaver table is a permutation of 0 to 163 (and rejects a broken copy), that every
       noiseless codeword of each size decodes with its payload, and that a codeword for RNTI 0x2222 fails its CRC at
       a receiver of 0x1111. It does not hold for every other RNTI: at high Eb/N0 a codeword for an RNTI that
       differs in bits 2:0 alone is often reported decoded (run record "Error rate at list size 6 and 8").
       For the final revision it checks that every CRC bit comes after the payload bits its parity depends on, for
       every K (and rejects a broken table), and that on 200 DCI and PBCH codewords the checked results equal the
       base's except that every CRC failure of a DCI codeword becomes an early stop
   * - ``python3 model/pdec_model.py cycles``
     - prints the cycle budget of one codeword against the bound; ``--final --summary`` gives the latency of checked
       codewords with the walk's waits and early stops for every N
   * - ``python3 model/pdec_model.py trace ... --out DIR``
     - writes a channel buffer image, the expected traceback words, the final metrics, syndromes and results, and
       every leaf's LLRs and metrics, for unit tests of the engine and the traceback
   * - ``python3 model/pdec_model.py fer``
     - measures the frame error rate behind the choice of metric width
   * - ``python3 model/gen_cases.py``
     - writes the testbench's case files in ``tests/cases/`` (``--check`` compares them instead). With
       ``--list-size 8 --out tests/cases/l8`` it writes the derivative's

Code construction and channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes its frozen flags from the input, so the construction is the test's choice and not part of the
design. The model uses the polarization weight construction. Position i with bits b\ :sub:`j` has the weight
Σ b\ :sub:`j` β\ :sup:`j` with β = 2\ :sup:`1/4`, and the K positions of largest weight carry information. The test
codewords use BPSK (bit 0 sent as +1) over an AWGN channel. Eb/N0 counts the CRC bits as information, so the noise
variance is σ² = N / (2 K Eb/N0). The channel LLR 2y/σ² is multiplied by 4, rounded to the nearest integer and
clipped to -32 to 31. At the DCI operating point (N = 512, K = 164, 1 dB) the scaled LLRs have a mean of 6.5 and a
standard deviation of 7.2, so the range covers 3.4 standard deviations above the mean and clips 0.04% of the
values. A noiseless codeword has the LLRs 31 and -32, and a noise-only codeword has the noise alone.

Metric width
~~~~~~~~~~~~

The frame error rate of the fixed-point decoder at ``LIST_SIZE`` = 6 was measured for ``METRIC_WIDTH`` 8, 10 and
12 and compared with a floating-point decoder of the same list size, which takes the unquantized LLRs and has no
saturation. The table comes from ``python3 model/pdec_model.py fer``, which runs in 4 processes for about 5 minutes.
A frame error is a result other than ``DECODED`` with the sent payload.

.. list-table:: Frame error rate at L = 6
   :header-rows: 1
   :widths: 22 10 10 10 10 12 14 12

   * - code
     - Eb/N0 (dB)
     - W = 8
     - W = 10
     - W = 12
     - floating point
     - results unlike W = 10 (W = 8, W = 12)
     - codewords with a saturated active metric (W = 8, W = 10)
   * - DCI, N = 512, A = 140
     - -0.5
     - 0.713
     - 0.713
     - 0.713
     - 0.700
     - 0, 0
     - 0, 0
   * - DCI, N = 512, A = 140
     - 0.0
     - 0.372
     - 0.372
     - 0.372
     - 0.370
     - 0, 0
     - 0, 0
   * - DCI, N = 512, A = 140
     - 0.5
     - 0.177
     - 0.177
     - 0.177
     - 0.182
     - 0, 0
     - 0, 0
   * - DCI, N = 512, A = 140
     - 1.0
     - 0.052
     - 0.052
     - 0.052
     - 0.048
     - 0, 0
     - 0, 0
   * - DCI, N = 512, A = 140
     - 2.0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0, 0
     - 5, 0
   * - PBCH, N = 512, A = 32
     - -1.5
     - 0.578
     - 0.578
     - 0.578
     - 0.568
     - 0, 0
     - 0, 0
   * - PBCH, N = 512, A = 32
     - -1.0
     - 0.357
     - 0.357
     - 0.357
     - 0.330
     - 0, 0
     - 0, 0
   * - PBCH, N = 512, A = 32
     - -0.5
     - 0.223
     - 0.223
     - 0.223
     - 0.225
     - 0, 0
     - 0, 0
   * - PBCH, N = 512, A = 32
     - 0.0
     - 0.113
     - 0.113
     - 0.113
     - 0.095
     - 0, 0
     - 0, 0
   * - PBCH, N = 512, A = 32
     - 1.0
     - 0.022
     - 0.018
     - 0.018
     - 0.025
     - 3, 0
     - 12, 0

Each point has 400 codewords. A penalty reaches 127, so 8 bits hold only two maximal penalties between the best
and the worst survivor. At the higher Eb/N0 points the channel LLRs grow, and 8-bit metrics saturate on active paths
(in 12 of 400 PBCH codewords at 1 dB), which changed three results there. With 10 bits no active metric saturated in
any of the 4,000 codewords, and 12 bits changed no result. The fixed-point decoder stays within the statistical
spread of the floating-point one at every point. ``METRIC_WIDTH`` is therefore 10. Each further bit would add flops to
every path's metric and candidate registers and lengthen the adders and comparisons on the prune path.
