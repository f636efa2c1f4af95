.. ==========================================================================
.. plan.rst : Arica-PDEC block specification
.. ==========================================================================

=====================================
Arica-PDEC polar decoder pool (pdec)
=====================================

1 Design
========

``pdec`` is the uplink control polar decoder pool of a 5G NR base-station
baseband chip. It decodes PUCCH and UCI-on-PUSCH polar codewords as defined
in 3GPP TS 38.212, clause 5.3.1, from rate-recovered LLRs, with CRC-aided
successive cancellation list (SCL) decoding at list size L = 8. Codewords
run from N = 32 to N = 1024 and carry either CRC6 with three parity-check
bits or CRC11. There is no input interleaving.

The block is a flat ASAP7 block. The core runs on ``clk`` at 900 MHz
(period 1.111 ns) and the AHB-Lite control port on ``hclk`` at 450 MHz
(2.222 ns), asynchronous to ``clk``. Both clocks run at 100 MHz in the scan
shift mode.

The number of SCL engines is the parameter ``NUM_ENGINES`` (3 or 4, see
section 4.4). The ports, formats and registers are given in the interface
specification (doc/interface.rst).

2 Function
==========

The block's result is defined bit-exactly by the algorithm of this section.
The reference model (model/) implements it, and every result that the
testbench checks comes from that model.

2.1 Numbers
-----------

The following table gives the number formats.

============================  ===========================================
Quantity                      Format
============================  ===========================================
LLR                           8-bit two's complement, saturated to
                              [-127, +127]; an input of -128 is taken as
                              -127; positive favours bit 0
Path metric                   12-bit unsigned, saturated at 4095
Hard decision hd(x)           1 when x < 0, otherwise 0
Penalty of a decision u       \|x\| when u differs from hd(x), otherwise 0
============================  ===========================================

The node functions on two LLRs a and b are:

* f(a, b) = sign(a) sign(b) min(\|a\|, \|b\|) (min-sum), exact in the range.
* g(a, b, u) = sat(b + a) when u = 0 and sat(b - a) when u = 1, where sat
  clips to [-127, +127].

2.2 Code construction
---------------------

The descriptor gives n = log2 N, K (payload plus CRC bits), the CRC type
and the rate-matched length E. The CRC length L\ :sub:`crc` is 6 or 11 and
the payload length is A = K - L\ :sub:`crc`.

Parity-check bits: with CRC6, n\ :sub:`PC` = 3, and n\ :sub:`PC`\ :sup:`wm`
= 1 when E - K + 3 > 192, otherwise 0. With CRC11, n\ :sub:`PC` = 0.

Pre-frozen set. J(m) = P(floor(32 m / N)) (N / 32) + (m mod N / 32) is the
sub-block interleaver of TS 38.212 clause 5.4.1.1, with the pattern P of
its table 5.4.1.1-1:

  0 1 2 4 3 5 6 7 8 16 9 17 10 18 11 19 12 20 13 21 14 22 15 23 24 25 26
  28 27 29 30 31

When E >= N, no position is pre-frozen. When E < N and K / E <= 7/16
(puncturing), the positions J(m) for m = 0 to N - E - 1 are pre-frozen,
and so are the positions 0 to T - 1, with T = ceil(3N/4 - E/2) when
E >= 3N/4 and T = ceil(9N/16 - E/4) otherwise. When E < N and
K / E > 7/16 (shortening), the positions J(m) for m = E to N - 1 are
pre-frozen.

Information set. The reliability sequence Q (TS 38.212 table 5.3.1.2-1,
1024 entries, least reliable first) is restricted to entries below N. Taking
its entries from the most reliable down and skipping pre-frozen positions,
the first K + n\ :sub:`PC` positions are picked. Of these:

* the last n\ :sub:`PC` - n\ :sub:`PC`\ :sup:`wm` picks are parity-check
  positions;
* when n\ :sub:`PC`\ :sup:`wm` = 1, the position of minimum row weight
  2\ :sup:`popcount(i)` among the first K picks is also a parity-check
  position, and of several such positions the earliest pick is taken;
* the remaining K picks are information positions.

Every other position is frozen.

2.3 Successive cancellation order
---------------------------------

The codeword is x = u F\ :sup:`n` with F = [[1, 0], [1, 1]] and no
bit-reversal permutation. A node of size s with input LLRs a[0 .. s-1] gives
its left child f(a[i], a[i + s/2]) and, once the left child's partial sums
b\ :sub:`L` are known, its right child g(a[i], a[i + s/2], b\ :sub:`L`\ [i])
for i < s/2. Its partial sums are b[i] = b\ :sub:`L`\ [i] xor
b\ :sub:`R`\ [i] and b[i + s/2] = b\ :sub:`R`\ [i]. The leaves are the bits
u(0) to u(N - 1), decided in that order. The root's input is the N channel
LLRs in the order received.

2.4 List decoding
-----------------

The list has eight path slots, numbered 0 to 7. Each slot holds a path
metric, its own copy of the tree's LLRs and partial sums, a CRC register and
a 5-bit parity register y0 to y4. Decoding starts with slot 0 at metric 0
and slots 1 to 7 at metric 4095, all with the channel LLRs, all registers
zero.

At each bit index i, every slot first rotates its parity register
(y0 <- y1, y1 <- y2, y2 <- y3, y3 <- y4, y4 <- old y0). Then, with x the
slot's leaf LLR:

* Frozen bit: u = 0 and the metric adds the penalty.
* Parity-check bit: u = y0 of the slot and the metric adds the penalty.
* Information bit: sixteen candidates are formed. Candidate c < 8 extends
  slot c with u = hd(x) at its metric. Candidate c >= 8 extends slot c - 8
  with u = 1 - hd(x) at sat(metric + \|x\|). The eight best candidates
  survive, where a candidate is better than another when its metric is
  lower, or equal with a lower candidate index. The survivors, in ascending
  candidate index, take slots 0 to 7. A slot takes its parent's LLRs,
  partial sums and registers, then y0 <- y0 xor u, and the CRC register
  shifts in u.

The CRC register r (L\ :sub:`crc` bits, zero at the start) takes bit u as
r <- (r << 1) xor (g if msb(r) xor u), where g is the generator without its
leading term: D\ :sup:`6` + D\ :sup:`5` + 1 for CRC6 and D\ :sup:`11` +
D\ :sup:`10` + D\ :sup:`9` + D\ :sup:`5` + 1 for CRC11. A path passes its
CRC when r is zero after the K information bits.

2.5 Result
----------

After bit N - 1, the decoded path is the passing slot with the lowest
metric, or of several equal ones the lowest slot. When no slot passes, it is
the slot with the lowest metric, or the lowest such slot, and the result is
flagged as failed. The payload is the path's first A information bits
c(0) to c(A - 1), in decoding order. The status and payload word formats are
in the interface specification.

3 Units and data flow
=====================

A descriptor takes an entry of the 16-entry job table and channel pages for
its LLRs. Its beats are written into those pages as they arrive. Once all
beats are in, the job is ready. The scheduler picks the ready job with the
earliest deadline and dispatches it when an engine that may take it is
idle and the allocator can cover its internal and decision pages. The
allocator grants those pages one a cycle into the engine's page tables, the
frozen-set builder then writes the job's mask, and the engine decodes. At
each information bit the engine sends its 16 candidate metrics to a sorter
and applies the 8 survivors that come back. When the last bit is decided
the engine frees its internal pages and hands the job to the result unit,
which picks the path, traces its decisions back and sends the status word
and payload. The job's channel and decision pages and its table entry are
then freed.

The units are listed in the following table.

==============  =============  =============================================
Unit            Module         Function
==============  =============  =============================================
Intake          pdec_intake    Descriptor checks, LLR beats into channel
                               pages, drain of refused jobs
Scheduler       pdec_sched     Job table, earliest-deadline dispatch
Page allocator  pdec_palloc    Free vectors, one grant a cycle per pool,
                               page ownership
Frozen-set      pdec_fsb       Mask of each job from the reliability
builder                        sequence
SCL engine      pdec_engine    Eight f/g lanes, partial sums, path metrics,
                               lazy path copy, CRC and parity registers
Sorter          pdec_sorter    Best 8 of 16 candidates, two instances
Sorter arbiter  pdec_sort_arb  Engine requests onto the two sorters
Crossbar        pdec_xbar      Per-memory arbitration and register slices
Result unit     pdec_result    Path selection, traceback, result port
Control         pdec_ctl       AHB-Lite slave on hclk, clock crossing,
                               registers and counters
==============  =============  =============================================

The SRAMs, clock gates and synchronizers stand behind the wrappers
``pdec_sram_256x64``, ``pdec_sram_64x256``, ``pdec_clock_gate`` and
``pdec_sync``.

4 Memories and pages
====================

4.1 Memory complement
---------------------

Every memory is single-port with a one-cycle read and no write mask, so
every write is of a whole row. The memories are shown in the following
table.

=================  ================  =========  ==========  ================
Instances          Macro             Row        Page        Contents
=================  ================  =========  ==========  ================
u_chan0, u_chan1   fakeram_256x64    8 LLRs     32 rows     Channel LLRs,
                                                            pages 0-7 and
                                                            8-15
u_llr0 .. u_llr4   fakeram7_64x256   4 LLRs or  8 rows      Internal LLRs
                                     32 bits                and partial
                                     for each                sums, pages
                                     of the 8               8m to 8m+7 in
                                     slots                  u_llr<m>
u_dec0, u_dec1     fakeram_256x64    32 mask    32 rows     Masks and
                                     codes or                decision
                                     2 records              records, pages
                                                            0-7 and 8-15
u_rel              fakeram_256x64    4 entries  not paged   Reliability
                                                            sequence
=================  ================  =========  ==========  ================

A page p of a pool lies in memory p / 8 of that pool at rows
(p mod 8) x R to (p mod 8) x R + R - 1, where R is the page's row count.
In an internal row, slot j owns bits 32j + 31 to 32j; an LLR row holds the
slot's four LLRs at bits 32j + 8k + 7 to 32j + 8k for k = 0 to 3.

4.2 Pages of a job
------------------

The pages that a job needs are given in the following table.

==========  ====================================  ===========  =========
Pool        Pages                                 N = 256      N = 1024
==========  ====================================  ===========  =========
Channel     max(1, N / 256)                       1            4
Internal    ceil((N - 8) / 32) LLR pages and      8 + 1        32 + 4,
            ceil((N - 8) / 256) partial-sum                    + 1 mask
            pages
Decision    1 mask page and ceil(K / 64) record   1 + 1        16
            pages; at N = 1024 the mask takes an               records
            internal page and all 16 decision
            pages may hold records
==========  ====================================  ===========  =========

4.3 Mask and decision records
-----------------------------

Mask. Position i has the code at bits 2(i mod 32) + 1 to 2(i mod 32) of
row i / 32 of the mask page, or, for N = 1024, at bits 2(i mod 128) + 1 to
2(i mod 128) of row i / 128 of the mask's internal page. Code 0 is frozen,
1 information and 2 parity-check.

Decision record. Information bit number r (0 to K - 1) writes a 32-bit
record: bit j holds the decided bit of slot j and bits 8 + 3j + 2 to
8 + 3j hold the slot's parent. Record r lies in record page r / 64 (the
engine's decision page table entry 1 + r / 64), row (r mod 64) / 2, bits
31 to 0 for even r and 63 to 32 for odd r. The engine writes a row once
both records are known, and the last one alone with zero upper half when K
is odd.

4.4 Binding of memories to engines
----------------------------------

Each engine has a home memory, u_llr<e>, and a side. Engines 0 and 1 are
on the west side with u_dec0 and partial-sum pages 32 to 35 of u_llr4,
engines 2 and 3 on the east side with u_dec1 and pages 36 to 39. The
allocator takes pages as in the following table.

==============  =======================  ===============  ================
Job             LLR pages                Partial-sum       Decision pages
                                         pages, mask
==============  =======================  ===============  ================
N <= 256 on     home memory              own side of       own side's
engine e                                 u_llr4            memory
N = 512,        u_llr0, then u_llr1      west side of      u_dec0, then
engine 0 only                            u_llr4            u_dec1
N = 1024,       u_llr0 to u_llr3         west side of      u_dec0, then
engine 0 only                            u_llr4; mask in   u_dec1
                                         east side
==============  =======================  ===============  ================

Four N = 256 jobs take 36 of the 40 internal pages, so at most four
engines can be busy on the sustained workload, and ``NUM_ENGINES`` is 3 or
4. With three engines, u_llr3 serves only engine 0's large jobs.

5 Timing of the engine loop
===========================

5.1 Memory access
-----------------

A client of the crossbar holds a request (memory, row, write, data) in
registers until it is granted. The crossbar grants at most one request a
memory a cycle, registers the winner in the slice beside the memory, and
returns read data in a register beside the memory. Read data is valid at
the client in the third cycle after the grant (grant in cycle t, data in
cycle t + 3, flagged by rvalid). A read granted after a write to the same
row returns the new data.

On one memory, the intake, the frozen-set builder and the result unit, in
that order, come before the engines, and the engines are served in
round-robin order.

5.2 Sorter
----------

A sorter takes the 16 candidate metrics of one engine in a cycle and
returns the indices of the 8 survivors, in ascending order, four cycles
later. It compares the 8 hard-decision candidates and the 8 flip candidates
in two 8-input sorting networks of 6 levels each and keeps the best 8 in
one merge level. The sorter arbiter grants up to two engine requests a
cycle, one to each sorter, by round-robin priority. The round trip, from
the cycle the candidates leave the engine's register to the cycle the
survivors are applied, is at most 10 cycles without contention.

5.3 Page allocator
------------------

Each pool keeps a free vector with one bank a memory. A bank selects its
lowest free page and clears it in the same cycle, after the banked
select-and-update loop of Gray and Smith, Towards an Area-Efficient
Implementation of a High ILP EDGE Soft Processor, section III.D. Each pool
grants at most one page a cycle, back to back, and a page freed in one
cycle can be granted in the next.

6 Clocks, resets and test
=========================

The core and fabric domains meet only in ``pdec_ctl``. The reset
behaviour of each domain is part of the interface specification.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer of asynchronous-reset flip-flops. Every other flip-flop has a
synchronous reset. ``hresetn`` is used as delivered, released on an
``hclk`` edge, and timed as an ``hclk`` input.

Full scan uses 16 chains, 15 on ``clk`` and one on ``hclk``, stitched by
location after global placement. Clock gates are the kit's ICG cells with
the test enable on ``scan_en``. ``scan_mode`` bypasses the reset
synchronizer. The scan ports stand in the RTL, with outputs tied low until
the chains are stitched.
