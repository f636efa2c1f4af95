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
(2.222 ns), asynchronous to ``clk``. ``clk`` runs at up to 900 MHz, and
``hclk`` at any frequency up to that of ``clk``. Both clocks run at 100 MHz
in the scan shift mode.

The number of SCL engines is the parameter ``NUM_ENGINES``, which may be 3
or 4 and is 3 in this design (section 5.1). The ports, formats, registers
and reset behaviour are given in the interface specification, and the
ports and handshakes of each unit in the unit interface specification.

2 Function
==========

The block's result is defined bit-exactly by the algorithm of this section.
The reference model implements it, and every result that the testbench
checks comes from that model.

2.1 Numbers
-----------

The following table gives the number formats.

============================  ===========================================
Quantity                      Format
============================  ===========================================
LLR                           8-bit two's complement, saturated to
                              [-127, +127]. An input of -128 is taken
                              as -127. Positive values favour bit 0.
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

Parity-check bits. With CRC6, n\ :sub:`PC` = 3, and n\ :sub:`PC`\ :sup:`wm`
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
  positions,
* when n\ :sub:`PC`\ :sup:`wm` = 1, the position of minimum row weight
  2\ :sup:`popcount(i)` among the first K picks is also a parity-check
  position, and of several such positions the earliest pick is taken,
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

* Frozen bit. u = 0 and the metric adds the penalty.
* Parity-check bit. u = y0 of the slot and the metric adds the penalty.
* Information bit. Sixteen candidates are formed. Candidate c < 8 extends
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
in the interface specification, section 4.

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
SCL engine      pdec_engine    32 f/g units, partial sums, path metrics,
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
``pdec_sync``. The top level holds the core reset register, the clock gate
of each engine and the gating of the handshake outputs during a core reset.

3.1 Intake
----------

The intake registers the descriptor at the port and checks the registered
copy, in the order given in the interface specification, section 2. It
accepts the descriptor when the job table has a free entry and, for a job
that passes the checks, when the channel pool holds all of the job's
pages. A refused descriptor needs an entry only. The decision is taken a
cycle ahead from the entries and pages that will be free in the next
cycle, so ``job_ready`` comes from a register and is high in the transfer
cycle alone.

The job's channel pages are granted one a cycle, starting in the transfer
cycle, and the next descriptor is not taken before the last of them is
granted. Because a new descriptor is registered before it is checked,
descriptors are taken at most every third cycle, and after a job of four
channel pages every fourth cycle.

Accepted jobs wait for their beats in a queue kept in descriptor order. The
tag of each beat taken is compared with that of the job at the head of the
queue. A beat that matches is labelled with that job and its beat index and
enters a buffer of two beats, from which a good job's beats are written one
a cycle. An LLR of -128 becomes -127 on entry. Beat b of a good job is
written as row b mod 32 of the job's channel page number b / 32, through
the crossbar, where the intake comes first on the channel memories.

A beat whose tag does not match is a stray beat. It is taken but moves
neither the beat index nor the buffer, and it is counted for DROPPED_BEATS
in a 16-bit register that saturates at 0xFFFF. Because ``llr_tag`` arrives
500 ps into the cycle (section 6.8), the compare only steers the buffer
pointer, the beat index and the queue, and selects between two values of
``llr_ready`` formed ahead. A stray beat is still written into the free
slot of the buffer, so the buffer's enable does not wait for the compare,
and the count is taken from a register one cycle later.

The beats of a refused job are taken from the buffer and dropped. A dropped
beat leaves the buffer only while no write is pending, so that two jobs
never complete in one cycle. A refused job's beat taken right after a good
job's last beat therefore waits a cycle, which can hold ``llr_ready`` low
for one cycle (interface specification, section 3). When the last beat of a
job has been written, or dropped, the intake reports the job complete to
the scheduler.

3.2 Scheduler
-------------

The job table holds 16 entries. A descriptor takes the lowest free entry in
its transfer cycle, and the entry is freed in the cycle after the job's
last result word is taken. Each entry keeps the descriptor fields, the
error code, the channel pages, a ready flag and the job's urgency. The
urgency is loaded with the deadline minus NOW and counts down with NOW, so
it is always the deadline minus NOW as a signed 24-bit number. A job
becomes ready when all its beats are written and no error was found. A
refused job is handed to the result unit directly (a drain) and is never
dispatched.

The earliest-deadline search takes two pipeline stages. The first
compares the 16 entries in four groups of four and registers the four
winners, and the second registers the overall winner, by lowest urgency
and then lowest entry. A third register holds the winner's descriptor
fields and page needs, so a dispatch decision in cycle t rests on the
table as it stood in cycle t - 3. A dispatch clears the three stages.

The head job is dispatched to the lowest-numbered engine that is idle and
whose pages are free, following section 4.4, and only after the previous
job has passed from the allocator to the builder. While the head job
cannot be dispatched, nothing is dispatched.

A dispatch pulses ``disp_valid`` to the chosen engine and asks the
allocator for the job's pages. When the allocator is done and the builder
is free, the job passes to the builder, and the allocator can take the next
dispatch. The engine's ``start`` pulse comes in the cycle after the builder
has written the last mask row. In the workload run an N = 256, K = 60 job
took 208 cycles from dispatch to start, most of them in the builder's walk.

3.3 Page allocator
------------------

The allocator keeps three pools. The channel pool has 16 pages in two banks
of eight (u_chan0 and u_chan1), the internal pool 40 pages in five banks
(u_llr0 to u_llr3 for LLR pages 0 to 31, and u_llr4 for the partial-sum
pages 32 to 35 on the west side and 36 to 39 on the east side), and the
decision pool 16 pages in two banks (u_dec0 and u_dec1).

Each pool has a free vector with one bank a memory. A grant takes the
lowest free page of the first bank that the job may use and has a free
page, and clears it in the same cycle, after the banked select-and-update
loop of Gray and Smith, Towards an Area-Efficient Implementation of a High
ILP EDGE Soft Processor, section III.D. Each pool grants at most one page a
cycle, back to back, and a page freed in one cycle can be granted in the
next.

Channel pages are requested by the intake and granted in the same cycle.
The internal and decision pages of a dispatched job are granted in two
sequences that run side by side. The internal sequence grants the LLR
pages, then the partial-sum pages, then for N = 1024 the mask page. The
decision sequence grants the mask page (N <= 512) and then the record
pages. Each grant is written into the engine's page table in the next
cycle, and the allocator reports the job done, with the mask page, a cycle
after the last grant of both sequences.

Channel and decision pages are owned by the job's table entry, and
internal pages by the engine. All pages of an owner are freed in one cycle:
the internal pages on the engine's ``int_free`` pulse, and the channel and
decision pages when the result unit ends the job. For the dispatch checks
the allocator registers the number of free pages in each bank.

3.4 Frozen-set builder
----------------------

The builder makes one mask at a time from the job's n, K, CRC type and E
and the location of its mask page. In its first cycle it works out the
parity-check counts, the rate-matching mode and the puncturing bound T of
section 2.2.

The walk then reads the reliability memory u_rel one row of four entries a
cycle, from row 255 down, which is the sequence from the most reliable
entry down. An entry is a candidate when it is below N and not
pre-frozen, which is tested through the inverse of the sub-block pattern.
Rows that hold a candidate enter a queue of four rows, and one candidate
is picked a cycle, the most reliable first, until K + n\ :sub:`PC` are
picked. An information pick sets its bit in a local 1,024-bit bitmap. The
last picks fill three parity-position registers. Among the first K picks
the builder keeps the one of least row weight, the earliest winning a tie.
When n\ :sub:`PC`\ :sup:`wm` = 1, that pick is cleared from the bitmap and
becomes the third parity-check position once the walk ends.

The mask rows are written from the bitmap and the parity registers. For
N <= 512 they are N / 32 rows of 32 codes in the decision page, and for
N = 1024 eight rows of 128 codes in the mask's internal page. The builder
reports the mask done when the last row is granted. A row written from the
control port takes u_rel before the walk and holds the walk for that cycle.

3.5 SCL engine
--------------

An engine holds eight path slots and 32 f/g units, which process four LLRs
of each slot in a cycle. Engine 0 decodes every size up to N = 1024, and
the other engines decode up to N = 256, which keeps their page tables and
pointer sets small. Inside the engine LLRs are sign and magnitude, with
zero always positive. Channel LLRs are converted as they are read, -128
becoming -127, so f is a compare of magnitudes and g an addition or
subtraction of magnitudes that saturates at 127.

Each slot keeps in registers its path metric, CRC register, parity
register, leaf LLR, the two LLRs of level 1 (L1), the four LLRs of level 2
(L2) and the partial sums of levels 0 to 4 (31 bits). Levels 3 to n - 1 of
the LLR tree and the partial sums of levels 5 to n - 1 stand in the
engine's internal pages, where level l holds the inputs of the node of
size 2\ :sup:`l` that is being decoded at that level. A row holds four
LLRs or 32 partial sums of each of the eight slots. The layout of the
logical rows is given in the following table.

=====================  ===================  ==============  ============
Contents               First logical row    Rows            Page table
                                                            entries
=====================  ===================  ==============  ============
LLR level l,           2\ :sup:`l-2` - 2    2\ :sup:`l-2`   0 to 31
3 <= l <= n - 1
Partial-sum level l,   2\ :sup:`l-5` - 1    2\ :sup:`l-5`   32 to 35
5 <= l <= n - 1
Mask (N = 1024)        0                    8               36
=====================  ===================  ==============  ============

Logical row r of the LLR levels lies in row r mod 8 of the page in entry
r / 8, and logical row r of the partial sums in row r mod 8 of the page in
entry 32 + r / 8. The LLR levels take N / 4 - 2 rows and the partial-sum
levels N / 32 - 1 rows.

An operation at level l reads rows r and r + 2\ :sup:`l-3` of level l and
writes row r of level l - 1, for r from 0 to 2\ :sup:`l-3` - 1. Bit 0
starts at the root with f operations. Any other bit i starts with a g at
level t + 1, where t is the number of trailing zeros of i, and f
operations follow down to level 3, whose results load L2 instead of
memory. L1 is taken from L2 and the leaf LLR from L1, in the same way. The
operation at the root reads the channel rows of the job in pairs (rows p
and p + N / 16) instead of a memory level and writes two rows of level
n - 1 for each pair. A g at level l takes the left child's partial sums
from the registers for l <= 5 and from the partial-sum rows of level l - 1
above that. Before such a g with t >= 5, the partial sums of the node of
size 2\ :sup:`t` that bit i - 1 completed are written to memory. For
t = 5 the 32 sums formed in the registers go to level 5, and for larger t
they are combined with the stored rows of levels 5 to t - 1 into the rows
of level t.

Path copies are lazy. For each level pair every slot has a 3-bit pointer
to the slot whose rows it uses, and a read picks, for each slot, the 32-bit
lane of the slot that its pointer names. When the survivors are applied,
each slot takes its parent's registers and pointers, and no memory row is
copied. When an operation writes a level, that level's pointers point to
their own slots again. LLR level l and partial-sum level l - 1 share a
pointer, because a sort never finds both of them live. L1 is not carried
to the survivors but taken again from L2.

The engine issues at most one internal-memory request a cycle. Results
wait in a two-entry write queue and go to memory ahead of reads. A read
waits only until the row it needs has been written, so an operation starts
reading while the one before it is still writing, and reads stream without
waiting for each other. The mask codes of each window of 32 bits are read
from the mask page when the bit index enters the window, and each pair of
decision records is written to the decision memory once both are known.

At a frozen or parity-check bit the slots decide at once and add their
penalties in the next cycle. At an information bit the engine registers
its 16 candidate metrics, requests a sorter, and applies the survivors
(section 3.6). After the last bit the engine waits until its record writes
and reads in flight are done. It then raises ``fin_valid`` and pulses
``int_free`` in the same cycle, so the allocator frees its internal pages
at once. ``fin_valid`` stays high until the result unit takes the job with
``fin_ack``, and the engine is idle from the next cycle. An N = 256,
K = 60 job takes 2,426 cycles from start to ``fin_valid`` when no other
engine contends for its memories.

Each engine runs on its own clock gate, which passes the clock while the
engine is busy, while it is being dispatched, and during a core reset.

3.6 Sorter
----------

A sorter takes the 16 candidate metrics of one engine in a cycle and
returns the indices of the 8 survivors in ascending order. It contains an
input register and four pipeline stages. The first three stages hold two
8-input odd-even merge sorting networks, one for the 8 hard-decision
candidates and one for the 8 flip candidates, with two compare-exchange
levels a stage. Ties go to the lower slot. The fourth stage merges the two
sorted halves, where hard candidate i meets flip candidate 7 - i and wins
a tie, and puts the survivors in ascending candidate index. A request taken
in cycle t returns in cycle t + 5.

The sorter arbiter grants up to two engine requests a cycle, one to each
sorter, in round-robin order from the engine after the last one served,
and returns each result to its engine five cycles after the grant. An
engine raises its request in the cycle after it registers its candidates
and applies the survivors in the cycle after they return. The round trip
that SORT_TRIP_MAX measures, from the first cycle of the request to the
cycle the survivors are applied, both counted, is therefore 7 cycles
without contention.

3.7 Crossbar
------------

A client of the crossbar holds a request (memory, row, write, data) in
registers until it is granted. The crossbar grants at most one request a
memory a cycle, registers the winner in the slice beside the memory, and
returns read data in a register beside the memory. Read data is valid at
the client in the third cycle after the grant (grant in cycle t, memory
access in cycle t + 1, data in cycle t + 3, flagged by ``rvalid``). A read
granted after a write to the same row returns the new data.

On one memory, the intake, the frozen-set builder and the result unit, in
that order, come before the engines, and the engines that reach the memory
are served in round-robin order. An engine reaches only the memories that
its pages can lie in (unit interface specification, section 8.2), and only
those paths are built. Each reader has its own three-cycle delay line for
its ``rvalid``, so the return to a client is a single AND-OR of the return
registers.

3.8 Result unit
---------------

The result unit keeps the order in which jobs finish in a queue of 16
places. A drained job enters it when the scheduler hands it over, and a
decoded job when its engine raises ``fin_valid``. Of two in one cycle, the
drained job goes first, and of two engines the lower one.

For a decoded job the unit copies the engine's fields and pulses
``fin_ack``, which frees the engine. It then scans the eight slots in
eight cycles for the lowest key (failed CRC, metric), the lower slot
winning a tie, and sends the status word as soon as the port is free. The
traceback makes two passes over the decision records, two records a row.
The first pass follows the path from record K - 1 down to record 0 and
keeps the path's slot at the top record of each 32-bit payload word. Each
word is then traced again from its own top record down to its first, and
sent. The words thus leave in order without a buffer for the whole
payload. When the last word is taken the unit ends the job, which frees
the table entry and the channel and decision pages.

A drained job is answered with its status word alone, sent in the cycle
after the unit takes it.

3.9 Control unit
----------------

The control unit is an AHB-Lite slave on ``hclk``. An access to a mapped
register holds its register number, direction and write data in ``hclk``
registers without reset and raises a request level, which crosses into the
core through a two-stage synchronizer. The core performs the access, with
the read data in a ``clk`` register, and raises an acknowledge level,
which crosses back through a two-stage synchronizer and ends the access.
The request then falls, and the acknowledge follows it. A new request is
raised only after the acknowledge has read low for four ``hclk`` cycles,
which clears an acknowledge left over from an access that a fabric reset
cut short. The registers, the counters and the pairing of reliability
entries into u_rel rows are on the core side. The timing of an access is
given in the interface specification, section 5.

The bus logic learns of a core reset from the fabric's core-reset flag
(section 7.1), which it reads only as the output of two ``hclk`` stages, so
that an assertion of ``rst_n`` never reaches its state register, its
request or its response outputs without a clock. Because the flag comes
two to three cycles late, the bus logic can raise a request after
``rst_n`` has fallen, and a short core reset can end before that request
arrives. The core therefore holds its acknowledge high from the start of
its reset until it has seen the flag, brought to ``clk`` through a further
two-stage synchronizer, set and then clear again. By then the bus logic
has answered the access with ERROR and dropped the request. The request
synchronizer into the core has no reset, so that the core sees the real
request level as it leaves reset.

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
                                     for each               sums, pages
                                     of the 8               8m to 8m+7 in
                                     slots                  u_llr<m>
u_dec0, u_dec1     fakeram_256x64    32 mask    32 rows     Masks and
                                     codes or               decision
                                     2 records              records, pages
                                                            0-7 and 8-15
u_rel              fakeram_256x64    4 entries  not paged   Reliability
                                                            sequence
=================  ================  =========  ==========  ================

A page p of a pool lies in memory p / 8 of that pool at rows
(p mod 8) x R to (p mod 8) x R + R - 1, where R is the page's row count.
In an internal row, slot j owns bits 32j + 31 to 32j. An LLR row holds the
slot's four LLRs at bits 32j + 8k + 7 to 32j + 8k for k = 0 to 3. Row r of
u_rel holds entry 4r + k of the sequence at bits 16k + 9 to 16k. u_rel is
written only from the control port and keeps its contents over a core
reset, so the sequence must be loaded once after power-up before the first
descriptor.

4.2 Pages of a job
------------------

The pages that a job needs are given in the following table, with the
workload job (N = 256, K = 60) and the largest job (N = 1024, K = 1011) as
examples.

==========  ====================================  ===========  ==========
Pool        Pages                                 N = 256,     N = 1024,
                                                  K = 60       K = 1011
==========  ====================================  ===========  ==========
Channel     max(1, N / 256)                       1            4
Internal    ceil((N - 8) / 32) LLR pages,         8 + 1        32 + 4 + 1
            ceil((N - 8) / 256) partial-sum
            pages, and for N = 1024 the mask
            page
Decision    1 mask page for N <= 512, and         1 + 1        16
            ceil(K / 64) record pages
==========  ====================================  ===========  ==========

Because an N = 1024 job keeps its mask in an internal page, all 16
decision pages can hold its records.

4.3 Mask and decision records
-----------------------------

Mask. Position i has the code at bits 2(i mod 32) + 1 to 2(i mod 32) of
row i / 32 of the mask page, or, for N = 1024, at bits 2(i mod 128) + 1 to
2(i mod 128) of row i / 128 of the mask's internal page. Code 0 is frozen,
1 information and 2 parity-check.

Decision record. Information bit number r (0 to K - 1) writes a 32-bit
record. Bit j holds the decided bit of slot j and bits 8 + 3j + 2 to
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
Job             LLR pages                Partial-sum      Decision pages
                                         pages, mask
==============  =======================  ===============  ================
N <= 256 on     home memory              own side of      own side's
engine e                                 u_llr4           memory
N = 512,        u_llr0, then u_llr1      west side of     u_dec0, then
engine 0 only                            u_llr4           u_dec1
N = 1024,       u_llr0 to u_llr3         west side of     u_dec0, then
engine 0 only                            u_llr4, mask     u_dec1
                                         in east side
==============  =======================  ===============  ================

An N = 512 job is dispatched only when u_llr0 and u_llr1 are wholly free,
so it waits for engine 1 to finish, and an N = 1024 job waits until
u_llr0 to u_llr3 are free and runs alone. With three engines, u_llr3
serves only engine 0's N = 1024 jobs.

5 Sizes and margins
===================

5.1 Size and engine count
-------------------------

An N = 256 job takes 9 of the 40 internal pages (8 LLR pages and one
partial-sum page). Four such jobs take 36 pages and a fifth does not fit,
so at most four engines can be busy on the sustained workload. The
requirement asks for at least three engines, so ``NUM_ENGINES`` is 3 or 4.

The first estimate of the architecture plan (section 8) put an engine at
9,000 cells and the block at 53,000 to 57,000 placed cells with three
engines, and the engine count was to bring the block nearest 50,000. The
first synthesis gave about 23,500 cells an engine, as the following table
shows, so ``NUM_ENGINES`` is 3, the minimum.

================================================  ============
Netlist                                           Cells
================================================  ============
Four engines                                      141,305
Three engines                                     116,640
Three engines, register enables as clock gates    106,658
================================================  ============

The planned size is the size as built, and the estimate is kept only for
comparison. The following table gives the cells of each unit in the
synthesized netlist and in the layout of release 1.1 (run r19), beside the
first estimate. It is written by ``make unit-cells``. Most synthesized cells carry no
hierarchical name, and each of them is counted with the unit that holds
the registers most of its loads reach, so the read-data selects of the
crossbar count with the engines that register the data. Synthesized cells
that the repairs removed are missing from the placed column, and the
gates that the repairs rebuilt are counted apart.

=======================================  ================  ==========  =========  =======
Unit                                     First estimate    Flip-flops  Synthesis  Placed
=======================================  ================  ==========  =========  =======
Engine 0 (u_engine0)                     9,000             3,562       22,720     22,115
Engine 1 (u_engine1)                     9,000             3,282       23,344     22,732
Engine 2 (u_engine2)                     9,000             3,282       21,482     20,794
Sorters and arbiter (u_sort_arb)         6,000             1,856       9,068      8,642
Crossbar (u_xbar)                        6,000             3,233       9,256      9,127
Intake (u_intake)                                          424         1,631      1,574
Scheduler (u_sched)                                        1,619       5,357      5,105
Page allocator (u_palloc)                                  513         2,083      2,025
Frozen-set builder (u_fsb)                                 1,426       6,383      5,971
Result unit (u_result)                                     607         2,530      2,493
Control port and resets (u_ctl)                            214         799        792
Control units together                   10,000            4,803       18,783     17,960
Clock gates                                                0           1,887      1,887
Scan output buffers                                        0           0          6
Tie cells                                                  0           0          48
Clock tree buffers (clkbuf)                                0           0          934
Hold buffers and delay cells (hold)                        0           0          4,510
Clock tree and hold cells together       5,000 to 9,000    0           0          5,444
Repair buffers and inverters (rebuffer)                    0           0          15,221
Gates rebuilt by the repair (remap)                        0           0          3,124
Slew and load buffers (load_slew, wire)                    0           0          6,620
Port buffers (input, output)                               0           0          228
Other                                                      0           0          10
Logic cells                              53,000 to 57,000  20,018      106,540    133,958
Tap and end cap cells                                      0           0          6,121
Filler cells                                               0           0          82,123
Decap cells                                                0           0          117,216
Memories                                 10                0           10         10
=======================================  ================  ==========  =========  =======

The large differences have the following causes.

- Engines. Each engine holds 3,282 to 3,562 flip-flops. The kit's
  flip-flop has only a QN output, so an inverter follows most of them, and
  the survivor permutation (an 8-way select of every slot's state) and the
  lane selects by pointer make most of the remaining logic (run r01).
- Sorters. The input register and the four pipeline stages of each sorter
  (section 3.6) hold 1,856 flip-flops in all, which the estimate did not
  count.
- Crossbar. The 3,233 flip-flops of the slices match the estimate's 3,200,
  but an inverter follows most of them, and the arbitration and the return
  AND-OR take about 6,000 cells against the 2,800 estimated.
- Control units. The frozen-set builder keeps its 1,024-bit bitmap of
  picks in flip-flops and selects the mask rows out of it (section 3.4).
  The scheduler holds a 16-entry job table with a 24-bit urgency counter
  for each entry and a two-stage earliest-deadline search (section 3.2).
- Clock gates. The estimate had none. The 1,884 gates of synthesis took
  about 10,000 enable multiplexers out of the netlist (table above), and
  the RTL adds one for each engine.
- Clock tree and hold cells. The tree holds 934 buffers (2,353 in
  release 1.0), and each memory has a clock buffer of its own (section
  6.6, counted under other). The hold repairs inserted 210 cells at
  placement, 2,358 after the tree, 908 on the global routes and 1,044 in
  the ECO (r19 logs), of which 4,510 remain. In r15 they were 15,630, most
  of them plain buffers on the global routes (section 6.5).
- Repair cells. The estimate left out the setup, slew and load repairs.
  Timing-driven global placement keeps the buffers and inverters that it
  adds on its way (about 12,000, named rebuffer), many of them splitting
  the loads of the netlist's high-fanout selects and enables: synthesis
  drives 724 nets of more than 32 loads from single cells. The slew and
  load buffers include the buffer trees of ``scan_en`` and ``scan_mode``
  and the buffers of wires over 150 µm (section 6.6). Run r19 gives the
  cells that each step adds.

Taps, end caps, fillers and decaps fill the rows of the core at its 46%
utilization (section 6.1) and are counted apart from the logic.

5.2 Cycle budget
----------------

Under the sustained workload (N = 256, K = 60, CRC11, E = 256), each
engine must complete a codeword in at most 4,096 of its cycles, so the pool
must deliver one codeword every 4,096 / ``NUM_ENGINES`` cycles. An engine takes 2,426
cycles from start to finish for such a job when no other engine contends
for its memories. Including the 208 cycles from dispatch to start and the
hand-over to the result unit, each engine of the workload run takes a new
job every 2,638 cycles in steady state.

The workload run of the testbench measures 856.47 cycles between
codewords with three engines, taken over its results from the fourth to the
63rd. That is 2,569 engine cycles a codeword against 4,096, a margin of
37%. The three engines are not spread evenly over the 2,638-cycle period,
so this window averages slightly below the steady-state figure of 879
cycles a codeword (2,638 engine cycles, a margin of 36%).

5.3 Sorter round trip
---------------------

The sorter round trip is budgeted at 10 cycles without contention. The
design returns the survivors five cycles after the grant and applies them
one cycle later, so the round trip is 7 cycles (section 3.6), which is also
the value that the sorter run of the testbench reads from SORT_TRIP_MAX.

5.4 Page allocation
-------------------

Each pool is budgeted at one page a cycle while pages are due, and a page
freed in one cycle must be grantable in the next. The allocation run of the
testbench reads ALLOC_CYCLES / ALLOC_PAGES = 1.00 and FREE_TO_GRANT = 1.

6 Floorplan and clocking
========================

6.1 Outline
-----------

The outline is the block's boundary, the rectangle that the chip places in
the channel between the demapper row and the report buffer, so the die is
4:1 with its long edges north and south. Its area is fixed by the
synthesized area at RTL freeze. The core holds the synthesized cells and
memories at 46% utilization, and the margin between core and die edge takes
the supply ring, so the core is somewhat flatter than 4:1. The core rows
are cut a halo of 2 µm away from each memory, and row pieces narrower or
lower than 14 µm are dropped because they could not hold a tap. Tap cells
stand at most 25 µm apart.

The RTL is frozen at commit 69160ac. Its synthesis gives 106,550 cells with
26,582 µm² of cell and memory area, which at 46% needs 57,787 µm² of core.
The outline that follows is given in the following table. The core is a
whole number of sites (9,256) and rows (428), 6.48 µm from the west edge
and 6.21 µm (23 rows) from the south edge, which leaves 6.21 µm to 6.50 µm
for the 5.4 µm ring on every side. A later change of the RTL needs a reason
from a report, a review or a failing test.

=================  ==========================  ===========  ======
Outline            Width x height              Area         Aspect
=================  ==========================  ===========  ======
Die                512.800 µm x 128.200 µm     65,741 µm²   4.00:1
Core               499.824 µm x 115.560 µm     57,760 µm²   4.33:1
=================  ==========================  ===========  ======

6.2 Memories
------------

The memories stand in columns that follow the data flow, every one against
the north or the south core edge, with pins facing the logic that uses
them. The fakeram pins lie on the west edge of the macro in R0, and the
MY orientation turns them east. The placement from west to east is given
in the following table.

=========  ==============================  ======  ======  ===========
Memory     Column                          Edge    Orient  Pins face
=========  ==============================  ======  ======  ===========
u_rel      West, after a 20 µm control     South   MY      East
           strip
u_dec0     West                            North   MY      East
u_llr0     West inner, after a 24 µm       South   MY      East
           channel
u_llr1     West inner                      North   MY      East
u_chan0    Against the center line, east   North   R0      West
u_chan1    East of u_chan0, a halo apart   North   MY      East
u_dec1     East of u_chan1, after a 24 µm  North   MY      East
           channel
u_llr4     East inner                      South   R0      West
u_llr2     East edge, after a 24 µm        South   R0      West
           channel
u_llr3     East edge                       North   R0      West
=========  ==============================  ======  ======  ===========

The control strip is kept free of memories for the control unit, next to
the AHB-Lite pins. u_rel and u_dec0 stand in the far west next to it, and
u_llr0 and u_llr1 face the west engines in the middle of their half,
because the other way round the pins of u_llr0 and u_llr1 would face the
pinless backs of u_rel and u_dec0. The 24 µm channels carry the pins of
the outer memories past the inner ones. The two channel memories stand
just east of the center line, 4 µm from it, back to back a halo apart,
because a fakeram is not a whole number of sites wide, and u_dec1 stands
next to them, facing the east engines. u_llr4, which both halves use,
stands alone in the east inner column against the south edge. The pins of
u_llr2 and u_llr3 face the channel between the east columns, so their
traffic passes the east inner column to reach the engines. With u_dec1 above
u_llr4, all of it crossed the 24 µm gap between the two, and the global
route was tightest there (119% of what detailed routing can fill). With
u_dec1 in the middle it passes north of u_llr4 over 68 µm (run r16). A memory
blocks M1 to M4, and the traffic between the two halves crosses the middle
of the die on the horizontal layers. With u_llr4 against the center line as
well, M2 and M4 were blocked over more than a third of the height across
80 µm of the middle, and the global route overflowed there (runs r08, r09). Every memory is fixed on the site and
track grid before global placement, and a hard blockage of 2 µm around it
keeps cells off its pins.

6.3 Pins
--------

The pins are placed by interface, as shown in the following table. Pins on
the north and south edges are on M5 and those on the west edge on M4, and
every pin keeps at least 7.48 µm from the die corners.

==============================  ======  ==================================
Ports                           Edge    Place
==============================  ======  ==================================
clk, rst_n                      North   Within 1 µm of the center line
llr_*                           North   2 µm to 24 µm west of the center
job_*                           North   26 µm to 48 µm west of the center
res_*                           South   1 µm to 21 µm east of the center
scan_*                          South   60% to 80% of the die width from
                                        the west edge
ahb_*, hclk, hresetn            West    Anywhere along the edge
==============================  ======  ==================================

The LLR and descriptor ports enter over the intake, which sits west of
the channel memories, and the result port leaves just east of the center line.

The pin placer keeps only connected pins out of the corners, and puts the
20 west-edge inputs that the design leaves unread (``ahb_hburst``,
``ahb_hprot``, ``ahb_htrans[0]``, ``ahb_hwdata[15:10]`` and
``ahb_hwdata[31:26]``) within 3 µm of the corners (run r14). The pin step
of the floorplan therefore finds them by query and places them on every
second M4 track from 0.96 µm above the highest connected west-edge pin.
Global placement then lets the other pins float along their edges, and on
the layout of run r16 it took 20 connected AHB-Lite pins to 4.1 to 7.4 µm
from the south-west corner. With the pins fixed after the pin step, the
global route overflowed twice as much (15,938) and detailed routing ended
with 60 violations, so the pins float and the 20 stand as an open item.

6.4 Power grid
--------------

Signals are routed on M2 to M7 and the supply stands on M8 and M9 alone.
The supply grid contains the following parts:

* M1 rails along the cell rows, doubled on M2 because M1 alone is too
  resistive to hold the drop between straps to the budget,
* M9 straps north to south, 1.6 µm wide at a pitch of 7.2 µm, which run
  over the memories,
* a ring of 1.6 µm on M8 (north and south sides) and M9 (west and east
  sides), in the core margin 1.2 µm from the core edge, on which the straps
  end and which joins the columns of rows that the memories cut apart,
* via stacks from M2 to M9 with one cut a level, so that each stack takes
  only a track or two of the signal layers,
* the memories' M4 supply pins joined to the M9 straps over them.

M8 carries no straps over the rows, because the grid builder cannot close
the rows that lie between parallel M8 straps. The static drop budget is 3%
of the supply on each net. The drop analysis takes 5 mW for each
fakeram7_64x256 and 2 mW for each fakeram_256x64.

6.5 Placement
-------------

Global placement runs timing-driven and routability-driven at a target
density of 0.50. At a density of 0.60 the placer packed the engines and
the crossbar into the middle of the die, where the global route overflowed
on a fifth of the die (run r06). At 0.50 the overflow fell to about a
quarter (run r07). The placer's own routing estimate still ended with its
busiest 5% of horizontal edges above its target, so it aims at 0.75 of the
capacity rather than 1.0 (run r16).

Every stage times the layout with the platform's extraction rules read, so
that the estimates on the placement and on the global routes foretell the
extracted parasitics. With the plain wire values alone, the estimate on
the global routes priced the double-width clock trunks at single width. It
put the mean clock arrival at 583 ps, against 465 ps with the rules and
486 ps once extracted, and the hold repair on the global routes then added
some 5,500 cells for misses that the extracted layout did not have (run r16).

6.6 Clock tree
--------------

``clk`` reaches 19,946 flip-flops and the ten memories, 12,659 of the
flip-flops through a clock gate, and ``hclk`` the 72 flip-flops of the
fabric side of the control unit. The three engine gates stand in front of
whole engines, and the 1,884 gates that synthesis inferred each in front of
6 to 13 registers. Each clock gets its own tree of buffers on M4 and above.
The tree for the 4:1 die has the levels given in the following table
(release 1.1; arrivals at the slow corner from the tree step's estimate).

=============  ====================  =========================================  ==========
Level          Cells                 Place                                      Arrival
=============  ====================  =========================================  ==========
Root           BUFx16f               45 µm south of the ``clk`` pin, which      29 ps
                                     stands on the north edge at the center
                                     line
Trunk          BUFx12f to BUFx24,    along the long axis, 70 to 105 µm east     85 to
               two levels            and west of the root, then 160 to 180 µm   165 ps
Engine gates   ICGx3                 at the trunk's first level, each in front  85 ps
                                     of its engine's own tree
Branches       BUFx12f to BUFx24,    across the 128 µm height of the die        160 to
               two or three levels                                              265 ps
Leaves         BUFx6f, BUFx12f       at most 64 pins each, within the slew      240 to
                                     aim                                        295 ps
Inferred       ICGx1 to ICGx8        beside their registers, where the placer   about
gates                                puts them                                  290 ps
Registers                                                                       300 to
                                                                                337 ps
=============  ====================  =========================================  ==========

A register is reached through six or seven buffers and at most two gates,
each stage 35 to 60 ps at the slow corner. The tree thus gives 300 to
337 ps of latency on the estimate, and a mean of 360.4 ps once routed and
extracted, against the aim of 400 ps. The branch and leaf buffers are LVT cells of x6f to x24: with RVT
cells the same tree was 60 ps later, and the builder's smaller buffers
(x2 to x4) drove long wires at 55 to 65 ps a level. The leaves aim at a
register clock slew of 56 ps at the slow corner, four fifths of 70 ps,
which the sign-off clocks check reads as 49.8 ps at the typical corner
against the limit of 60 ps. A leaf then drives up to 64 pins. The tree's
skew is bounded at 60 ps with the builder's reserve for routing. The port
registers lie within 30 ps of their mean arrival at the slow corner once
routed (the flow's extraction), and the sign-off clocks check reads a
port skew of 23.7 ps at SS against the limit of 55.55 ps, so the budget keeps
at least 10 ps in hand.

The inferred gates are clocked a median of 36 ps before their registers,
which is the gate's own delay, because each drives its registers directly
or through a single leaf. At sign-off on the layout of release 1.1 the
worst end is a sorter's output register (+32.0 ps at SS), and the next two
are gate enables (+35.1 and +35.7 ps), both from the frozen-set builder's
register ``job_n[1]``; in release 1.0 the enables were the worst ends. The
engine gates are clocked up to 250 ps before the last of their
registers, and their enables keep 249 to 345 ps of slack on the flow's
extraction.

The memories are clocked ahead of the slice registers of the crossbar. The
tree builder first balances each memory clock pin like a register. Each
memory then gets a BUFx8 of its own at its clock pin, whose input is moved
up the tree, one level at a time, until the memory's late arrival lies at
least 30 ps before the mean late arrival at the flip-flops. Tree buffers
left without loads are removed. The read path from a memory gains that
time, and the hold time of 50 ps at the memory inputs is met without delay
cells on about 1,600 inputs. The buffer keeps the memory's clock pin, 25 fF,
and its wire off the upper levels of the tree. Moved up without it, the
pins slowed the registers below those levels by up to 550 ps and spread the
register arrivals over 200 ps (run r15).

The trunk and buffer levels of the tree are routed with twice the width
and twice the spacing on M4 to M7, and the leaf nets to the registers with
the default rule. After the tree the constraints are read again, so that
the port budgets count from the mean arrival at the registers. Nets of
over 150 µm and the nets of ``scan_en`` and ``scan_mode``, with their case
analysis released, are buffered, and the timing is repaired at the slow
and the fast corner together. Setup is repaired to its limit, and no
stage before the ECO takes a new SLVT cell. The hold repair
that follows may use the delay cells HB1xp67 to HB4xp67, which stay barred
as buffers in every other step, so that a short scan link between
neighbouring flip-flops takes one delay cell rather than a string of
buffers. Every hold repair of the flow pads only the ends that miss its
margin of 10 ps.

Release 1.0 built its tree with a skew bound of 40 ps and the builder's own
choice of cells. Its levels above the leaves aimed at a slew of 37.5 ps,
it padded branches to the bound and took BUFx2 to BUFx4 for a third of its
2,363 buffers, which gave a latency of about 500 ps once extracted and
12.5 mW on the workload. Run r19 gives the figures of both trees and of
the trials between them.

6.7 Routing and fill
--------------------

Global routing runs with the platform's reduction of 25% on every layer
and up to 100 rounds of rip-up. Against that reduction it still leaves an
overflow in the middle band of the die, on M6 most, with free tracks on
every overflowing gcell edge, and detailed routing clears it, so the flow
goes on past the global route, and the overflow stays an open item. Setup, then
hold, are repaired again on the global routes, and then the slew of every
net with the test controls released from their case analysis, because the
timing repair takes buffers out of their untimed nets. Filler and decap
cells fill every gap before detailed routing, so that no decap cell is
added next to a routed wire. The ASAP7 technology has no antenna rules.

The last timing misses are repaired by a scripted ECO on the routed and
filled database. It reads the extracted parasitics at both corners,
repairs slew with the test controls released from their case analysis,
then setup to 20 ps, the guard band for the memories' typical-only models,
with the logic of failing cones free to be rebuilt, then hold
at a margin of 10 ps with the delay cells, moves
only the new cells, routes the touched nets again and gives the layout
that sign-off reads. The ECO pads only the ends that miss the margin. With
the repair's default, which also keeps slack in hand at ends that meet it,
it put 2,408 cells on 8 failing ends (run r16). At a margin of 4 ps, the
ends it padded lay up to 2.3 ps short of sign-off's hold once routed, so
the margin is 10 ps.

6.8 Clocks and constraints
--------------------------

The clocks of the two modes are given in the following table.

======  ======  ========  ===============  ==============
Mode    Clock   Period    Setup            Hold
                          uncertainty      uncertainty
======  ======  ========  ===============  ==============
Func    clk     1.111 ns  33.3 ps          8 ps
Func    hclk    2.222 ns  66.7 ps          8 ps
Shift   clk     10 ns     300 ps           8 ps
Shift   hclk    10 ns     300 ps           8 ps
======  ======  ========  ===============  ==============

In mission mode ``scan_en`` and ``scan_mode`` are held at 0, and in shift
mode both at 1, so that every scan flop shifts, every clock gate is open
and ``rst_n`` reaches the core without its synchronizer. The port budgets
are the same in both modes and are given in the following table. Each is
the share of the clock period taken outside the block, counted from the
mean arrival of the clock at the block's registers, so the clock tree's
latency does not eat into it.

=============================  ======  ===============  ===============
Ports                          Clock   Input delay      Output delay
                                       (max)            (max)
=============================  ======  ===============  ===============
llr_*, job_*                   clk     500 ps           500 ps
res_*                          clk     445 ps           445 ps
scan_in, scan_out bits 0-14    clk     500 ps           500 ps
ahb_*, hresetn                 hclk    1,220 ps         1,220 ps
scan_in, scan_out bit 15       hclk    1,220 ps         1,220 ps
scan_en, scan_mode             both    500 ps           None
=============================  ======  ===============  ===============

Every minimum delay is 0. Every input is driven by a BUFx4 cell, and every
output drives 5 fF, or 10 fF on the AHB-Lite outputs.

On-chip variation is covered by derates of 5% early and late on cell and
net delays, and of 10% on the memories, whose timing view is typical only.

``clk`` and ``hclk`` are asynchronous and meet only in the control unit.
Each direction between them is bounded by a maximum delay of 1.111 ns
without clock latency, so that a held word settles before its synchronized
strobe, and hold is not checked between them. ``rst_n`` is bounded in the
same way, with no hold check, because it is asserted without a clock.

7 Resets and test
=================

7.1 Resets
----------

The core and fabric domains meet only in ``pdec_ctl``. The reset
behaviour of each domain is part of the interface specification, section
7.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer of the kit's asynchronous-set-and-reset flip-flops, followed
by one more register, whose output is the core's synchronous reset. The
same ``rst_n`` directly sets a second such synchronizer on ``hclk``, which
catches a pulse of one ``clk`` cycle. Its output passes through two more
``hclk`` stages, without reset, to give the fabric's core-reset flag, so
that the fabric's live logic sees only a synchronous flag. Every other
flip-flop has a synchronous reset or none. ``hresetn`` is used as
delivered, released on an ``hclk`` edge, and timed as an ``hclk`` input.
It resets the fabric side of the control unit only, and the registers that
hold an access for the core have no reset.

7.2 Scan
--------

Full scan uses 16 chains, 15 on ``clk`` and one on ``hclk``. The scan
ports stand in the RTL, with the outputs tied low until the chains are
stitched. After the floorplan, every flip-flop is swapped for the scan
flip-flop of the same drive and threshold voltage, with its scan input on
its D net, and its scan enable on ``scan_en``. Only the four stages of the
two reset synchronizers, which use the kit's asynchronous flip-flop, stay
out of scan.

The chains are stitched by location after global placement. Each ``clk``
chain takes an equal share of the ``clk`` flip-flops in a vertical band of
the core, climbs the west half of the band and comes down its east half in
rows of 5 µm, so that both of its ends lie near the scan pins on the south
edge. A chain never ends on a flip-flop whose D input comes from the
other clock or from a port, such as the first stage of a synchronizer.
``scan_mode`` bypasses both reset synchronizers, so that ``rst_n`` is
controllable during test.

7.3 Clock gating
----------------

Every clock gate is the kit's ICG cell with its test enable on
``scan_en``, so that the clock runs through every gate during shift. Each
engine has its own gate in the RTL (section 3.5), and synthesis turns
register enables into further gates, about 1,900 of them, which took some
10,000 cells out of the netlist (section 5.1). Synthesis leaves the test
enable of the gates that it adds tied low, and it is moved to ``scan_en``
together with the scan swap after the floorplan.

8 Functional ECO of release 1.2
===============================

Release 1.2 adds the register JOBS_FAILED (interface specification,
section 5.1) to the signed-off layout of release 1.1 as a functional ECO.
The RTL, the testbench and the scripts of release 1.1 stay as they are, so
that ``make`` still rebuilds its layout. The RTL change and the
testbench change are patches that ``make`` applies to a copy of the
sources, and a scripted stage carries the change into the final database of
release 1.1.

8.1 Change by unit
------------------

The change touches three units, as the following table gives.

=============  =============================================================
Unit           Change
=============  =============================================================
Result unit    A 32-bit counter of results sent with error code 0 and the
               pass bit 0. It counts in the cycle of ``end_valid``, as
               JOBS_DONE does, when the job was decoded and the best path's
               key holds a failed CRC, and it is cleared by the core's
               synchronous reset ``rst``
Control unit   Register number 13 selects the counter in the read
               multiplexer of ``read_core``, and the mapped range of the
               bus decode ends at register 13 in place of 12
Top            The counter's bus from the result unit to the control unit
=============  =============================================================

8.2 Cells
---------

Synthesis of the patched RTL with the synthesis script of release 1.1
gives 32 flip-flops, one clock gate for every six or seven of them, and
the incrementer and enable of the counter. The read multiplexer of the 32
``read_core`` bits gains one input each, and the bus decode of the mapped
range changes the next state of the bus state machine and the enable of
the registers that hold an access. Synthesis maps the whole design again
and names its gates afresh, so its netlist is matched to the layout by
register names alone. The registers whose logic changed are found by
elaborating both RTL versions without optimisation and comparing each
register's logic, which the patch leaves alone outside its own lines, and
by random simulation of both netlists. Each changed register input then
gets its cone from the new netlist, down to the first nets that the layout
already holds with the same structure.

The cells of the change in run r20 are given in the following table.

=================================  =====  ====================================
Cells                              Count  Source
=================================  =====  ====================================
Flip-flops of JOBS_FAILED          32     New registers, as scan flip-flops
Clock gates                        5      One for each group of the counter
Gates of the new cones             278    Counter, read multiplexer, decode
Cells of the repairs               77     Buffers, hold cells, resized gates
Gates removed                      189    Old cones left without a load
=================================  =====  ====================================

Of the 43 register inputs that changed (32 ``read_core`` bits, four
``hold_index`` bits, ``hold_write``, two ``bus_state`` bits,
``data_phase``, ``ahb_hreadyout``, ``ahb_hresp`` and the enable of the gate
of the held access), every one gets a new cone.

8.3 Steps
---------

The stage starts from the final database of release 1.1 and runs the
following steps in one session of the router:

1. The edits are read and made: new cells and nets, new connections of the
   changed register inputs, and the old inputs released.
2. Gates left without a load are removed, repeatedly, together with their
   nets.
3. The filler cells are removed and every cell of the start database is
   locked. Each new flip-flop starts at the mean of the start cells that
   its cones reach, each clock gate among its flip-flops, and each gate at
   the mean of its placed neighbours. The new cells then settle where the
   pull of their nets balances, each net weighted by the inverse of its
   pin count, and are legalised into the gaps that the fillers leave.
   Placed at the mean of their neighbours alone, the counter's
   incrementer spread over 55 um and missed setup by 2.8 ns after routing
   (run r20).
4. The new clock gates take their clock from the ``clk`` tree net that
   feeds the start database's clock gate nearest to them. The tree
   balanced those nets for gated registers, so the new flip-flops, one
   gate below such a net like every gated register, see the latency of
   the others, and all five gates share one net, which leaves no skew
   inside the counter. A leaf net of ungated flip-flops put the new
   flip-flops about 70 ps after their neighbours (run r20). Each gate
   stands at the mean of its flip-flops: drawn by its enable net, a gate
   had moved 45 um away and its gated net reached 78 ps of slew at TT
   against the limit of 60 ps. The new gates' test enables and the
   flip-flops' scan enables go to ``scan_en``.
5. The new flip-flops join the ``clk`` chains. Each ``clk`` chain holds a
   vertical band of the core (section 7.2) and the counter lies at its
   west end, so an even share of the new flip-flops would cross the die:
   in run r20 that added about 6.6 mm of scan wire and loaded the
   counter's outputs. Each new flip-flop therefore goes to the link where
   it adds the least wire, among the chains that are at most 8 flip-flops
   longer than the shortest, so that no chain ends more than 9 flip-flops
   longer than the shortest and no chain end changes. In run r20 chains 0
   to 3 took them, with 225 um of new scan wire.
6. The nets on new or removed cells and the changed links are routed again
   globally and in detail, with every other wire left in place.
7. The routed result is extracted, and repairs run with every cell of the
   start database held (dont_touch), so that only the change's own
   violations are repaired and only new cells are sized or added. Rounds
   of repair, routing and extraction go on while the setup slack is below
   half the ECO's setup margin or a hold end misses.
8. Fill is placed again, and the final report and GDS steps of the flow
   run on the result.
9. The final netlist is proved equal to the patched RTL with ``scan_en``
   at 0, which also settles every net that the edits took from the layout
   by its structure.

8.4 Hazards
-----------

The hazards that the change must not bring, and how each is avoided, are
given in the following table.

================  ===========================================================
Hazard            Handling
================  ===========================================================
Reset             The counter has the synchronous core reset of the other
                  counters, so it is zero from the first cycle after the core
                  leaves reset and is untouched by ``hresetn``
AHB crossing      No new crossing. The register number is held on ``hclk``
                  and read on ``clk`` as before, and the counter reaches the
                  bus only through ``read_core``
Mapped range      Register 13 (0x034) is mapped and 14 and 15 (0x038,
                  0x03C) are not. Size, alignment and address bits 15:6
                  decode as before
Scan              The new flip-flops are scan flip-flops on ``scan_en``, and
                  the new clock gates pass the clock during shift. The chain
                  ends stay, so no chain ends on a synchronizer's first
                  stage. Four chains grow by 6 to 9 flip-flops
Clock             The new gates hang on a tree net that feeds other clock
                  gates, so their flip-flops see the latency of the other
                  gated registers. No tree buffer and no clock pin of a port
                  register changes, which keeps the port skew of release 1.1
Ports             Where the new cones read an input port, they take the
                  output of the port's input buffer, so that the port keeps
                  its load and the hand-off timing arcs of release 1.1
Timing            The read multiplexer is one level deeper, and the
                  counter's incrementer is some 24 gates deep. Placed in a
                  cluster and repaired, it meets the setup margin of the
                  ECO (run r20)
================  ===========================================================
