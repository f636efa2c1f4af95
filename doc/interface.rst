.. ==========================================================================
.. interface.rst : pdec ports, formats and registers
.. ==========================================================================

==============================
Arica-PDEC interface (pdec)
==============================

1 Ports
=======

Every port of ``pdec`` is listed in the following table. Inputs on ``clk``
are sampled and outputs launched on its rising edge, and likewise for
``hclk``.

================  ===  =====  =====  ======  =================================
Port              Dir  Width  Clock  Edge    Function
================  ===  =====  =====  ======  =================================
clk               in   1             North   Core clock, 900 MHz
rst_n             in   1             North   Core reset, active low,
                                             asynchronous assertion
llr_valid         in   1      clk    North   LLR beat valid
llr_ready         out  1      clk    North   LLR beat accepted
llr_data          in   64     clk    North   Eight LLRs
llr_tag           in   8      clk    North   Tag of the job the beat belongs to
job_valid         in   1      clk    North   Descriptor valid
job_ready         out  1      clk    North   Descriptor accepted
job_data          in   64     clk    North   Descriptor
res_valid         out  1      clk    South   Result word valid
res_ready         in   1      clk    South   Result word accepted
res_data          out  32     clk    South   Status or payload word
res_last          out  1      clk    South   Last word of a result
hclk              in   1             West    Fabric clock, 450 MHz
hresetn           in   1      hclk   West    Fabric reset, active low,
                                             synchronous
ahb_hsel          in   1      hclk   West    AHB-Lite slave select
ahb_haddr         in   16     hclk   West    Address
ahb_htrans        in   2      hclk   West    Transfer type
ahb_hwrite        in   1      hclk   West    Write
ahb_hsize         in   3      hclk   West    Size, 32-bit only
ahb_hburst        in   3      hclk   West    Burst, not used
ahb_hprot         in   4      hclk   West    Protection, not used
ahb_hwdata        in   32     hclk   West    Write data
ahb_hready        in   1      hclk   West    Previous transfer done
ahb_hreadyout     out  1      hclk   West    Transfer done
ahb_hrdata        out  32     hclk   West    Read data
ahb_hresp         out  1      hclk   West    Error response
scan_en           in   1      both   South   Scan shift enable
scan_mode         in   1      both   South   Test mode, bypasses the reset
                                             synchronizers
scan_in           in   16     both   South   Chain inputs, 0 to 14 on clk
                                             and 15 on hclk
scan_out          out  16     both   South   Chain outputs
================  ===  =====  =====  ======  =================================

A transfer on a valid/ready port takes place in a cycle in which both
signals are high. A source keeps valid and its data until the transfer.
``llr_ready``, ``job_ready``, ``res_valid``, ``res_data`` and ``res_last``
come from registers. ``job_ready`` is high only in the cycle in which a
descriptor is taken, which is at the earliest the second cycle after
``job_valid`` rises.

A transfer of type NONSEQ or SEQ with ``ahb_hsel`` and ``ahb_hready`` high
is served, and IDLE and BUSY transfers are ignored. The scan chains are
stitched in the layout, and in the RTL ``scan_in`` is not read and
``scan_out`` is tied low.

2 Descriptors
=============

The descriptor fields are given in the following table.

==========  ======  ========================================================
Bits        Field   Meaning
==========  ======  ========================================================
7:0         tag     Job tag, returned in the status word. The job's LLR
                    beats carry it.
11:8        n       log2 N, legal from 5 to 10
21:12       K       Payload plus CRC bits
22          crc11   0 for CRC6 with parity-check bits, 1 for CRC11
23          --      Ignored
37:24       E       Rate-matched length
39:38       --      Ignored
63:40       dline   Deadline, a count of clk cycles modulo 2^24
==========  ======  ========================================================

The intake checks a descriptor while it is presented. The first failing
check gives the error code, as shown in the following table.

=====  ====================================================================
Code   Condition
=====  ====================================================================
0      Accepted
1      n < 5 or n > 10
2      K outside 18 to 25 for CRC6, or outside 31 to 1023 for CRC11
3      K + n\ :sub:`PC` > N
4      E < N and K + n\ :sub:`PC` > E
5      Reserved, never produced
=====  ====================================================================

Here n\ :sub:`PC` is 3 for CRC6 and 0 for CRC11. A refused job still takes
its beats, max(1, 2^n / 8) of them, and discards them. It is answered with
a status word alone, code 1 to 4, once its last beat is in. When no other
result is waiting or leaving, its status word is presented 5 or 6 cycles
after its last beat is taken.

A descriptor is accepted when a job table entry is free and, for a job that
passes the checks, when all its channel pages are free. A refused
descriptor takes an entry but no page. ``job_ready`` is high in the first
cycle in which both are available, and at the earliest in the second cycle
after ``job_valid`` rises, so a descriptor that waited for pages or an
entry is taken in the cycle after the free. A result frees its entry and
channel pages in the cycle after its last word is taken. Descriptors are
taken at most every third cycle, and after a job of P channel pages the
next one is taken P cycles later at the earliest.

3 LLR beats
===========

A job's beats follow its descriptor, and the jobs' beats come in the order
of their descriptors. Beat b carries LLRs 8b to 8b + 7 at bits 8k + 7 to 8k
for LLR 8b + k. An LLR of -128 is taken as -127. ``llr_ready`` is low while
no accepted job is waiting for beats, so a job's first beat is taken at
the earliest in the cycle after its descriptor.

While a job is waiting for beats, every beat presented is taken, with one
exception. When the first beat of a refused job is taken in the cycle
after a good job's last beat, and a beat that is not a stray is taken in
the next cycle, ``llr_ready`` is low in the cycle after that. A beat
whose tag equals the tag of the oldest job still waiting for beats is that
job's next beat. A beat with any other tag is dropped and counted in
DROPPED_BEATS (section 5.1), and it does not change any job's beat count,
so the job is decoded from its own beats. Such stray beats arise when the
source still holds beats of a job that a core reset abandoned (section
7.1).

The source must not reuse the tag of a job that a core reset abandoned
until all of that job's beats have been sent. Beats that the source
discards itself at the reset count as sent. A stale beat of the old job
would otherwise be taken as a beat of the new one.

4 Results
=========

A result is a status word followed by ceil(A / 32) payload words, with
``res_last`` high on its last word. A status word alone has ``res_last``
high. Results leave in the order in which their jobs finish decoding or
draining, and of two jobs that finish in one cycle the one on the lower
engine comes first, and a drained job before a decoded one.

The status word is given in the following table.

=======  =========  =========================================================
Bits     Field      Meaning
=======  =========  =========================================================
31:24    tag        The descriptor's tag
23:20    error      Error code of section 2
19       pass       1 when the decoded path passed its CRC
18:12    --         Zero
11:0     metric     Path metric of the decoded path, zero for an error
=======  =========  =========================================================

Payload word w holds the payload bits c(32w) to c(32w + 31), c(32w) at
bit 31. Bits beyond c(A - 1) are zero.

5 Registers
===========

5.1 Register map
----------------

The registers are 32 bits wide and are mapped at offsets 0x000 to 0x034.
JOBS_FAILED, at 0x034, is present from release 1.2 on. In earlier releases
the map ends at 0x030, so software tells the releases apart by a read of
0x034, which has wait states from release 1.2 on and none before. In the
Type column, RO is read-only, RW read-write, WO write-only with
reads returning zero, and WC a read-only value that a write of any value
clears. Unused bits read zero, and counters count on ``clk`` and wrap
unless the table gives a saturation. The register map is given in the
following table.

======  =============  ====  ===============================================
Offset  Name           Type  Function
======  =============  ====  ===============================================
0x000   ID             RO    0x5044_4543 ("PDEC")
0x004   ENGINES        RO    NUM_ENGINES in bits 3:0, 3 in this design
0x008   STATUS         RO    Bit 0: a job is in the table. Bit 1: the
                             frozen-set builder is busy
0x00C   REL_INDEX      RW    Bits 9:0, index of the next reliability entry
                             written. Bit 0 is always 0. Increments by 2
                             on each REL_DATA write, from 1022 to 0
0x010   REL_DATA       WO    Entry REL_INDEX in bits 9:0 and entry
                             REL_INDEX + 1 in bits 25:16. The memory row
                             (4 entries) is written on the write with
                             REL_INDEX bit 1 set
0x014   NOW            RO    Deadline counter, bits 23:0
0x018   JOBS_DONE      RO    Results sent
0x01C   JOBS_REFUSED   RO    Results sent with a non-zero error code
0x020   SORT_TRIP_MAX  WC    Bits 4:0, longest sorter round trip in cycles
                             since the last write
0x024   ALLOC_PAGES    WC    Pages granted, all pools
0x028   ALLOC_CYCLES   WC    Sum over the pools of the cycles in which the
                             pool had pages still to grant
0x02C   FREE_TO_GRANT  RO    Cycles from the last free of channel pages
                             that met a waiting descriptor (presented
                             since the cycle before, passing its
                             checks, needing more pages than are
                             free) to the next channel grant
0x030   DROPPED_BEATS  RO    Bits 15:0, LLR beats dropped because their tag
                             was not that of the oldest job waiting for
                             beats (section 3). Saturates at 0xFFFF
0x034   JOBS_FAILED    RO    Results sent with error code 0 and pass = 0
======  =============  ====  ===============================================

A job is in the table from the cycle after its descriptor is taken until
the cycle after its last result word is taken. JOBS_DONE, JOBS_REFUSED
and JOBS_FAILED count a result whose last word is taken in cycle T at the
end of cycle T + 1, all three in the same cycle. A read that the core
performs in cycle T or T + 1 therefore returns the value before the count,
and a read from cycle T + 2 on includes it. At the ports, a read includes
every result whose last word was taken before the rising edge of ``hclk``
that samples its address phase, and none whose last word is taken after
the edge that ends its data phase. A result with a non-zero error code is
counted in JOBS_REFUSED and never in JOBS_FAILED. With no result leaving
between the reads (STATUS = 0, for example), JOBS_DONE equals JOBS_REFUSED
plus JOBS_FAILED plus the results that passed their CRC, modulo 2^32.
The round trip of
SORT_TRIP_MAX runs from the first cycle of an engine's sorter request to
the cycle in which the engine applies the survivors, both counted, and
saturates at 31. FREE_TO_GRANT is 1 when the channel page is granted in
the cycle after the free, and zero until the first such free after a core
reset. A dropped beat is counted in the second cycle after the one in
which it is taken. DROPPED_BEATS is cleared by the core reset alone.

5.2 Access
----------

An access is mapped when ``ahb_hsize`` = 2 (32-bit), the address is
word-aligned, bits 15:6 of the address are zero and the offset is at most
0x034 (0x030 before release 1.2). Every other access is answered OKAY at
once, with no wait state. Its read data is zero and a write has no effect,
also during a core reset.

A mapped access crosses into the core domain and back, so its data phase
has wait states. An access that follows another mapped access waits until
the acknowledge of the one before has read low for four ``hclk`` cycles. At
the rated clocks a mapped access has 4 or 5 wait states when its address
phase is sampled 5 or more ``hclk`` cycles after the edge that ended the
previous mapped access, and 9 - g or 10 - g when it is sampled g < 5 cycles
after it. The core reads the register in the cycle in which it performs the
access. A write to an RO register and a read of REL_DATA have no effect and
take the time of any other mapped access. Only bits 9:0 and 25:16 of the
write data are used. A mapped access that meets a core reset ends with the
two-cycle ERROR response of AHB-Lite (section 7.1).

5.3 Reliability sequence
------------------------

The reliability memory is not cleared by any reset and must be loaded
after power-up before the first descriptor, with STATUS = 0. It is loaded
by writing REL_INDEX = 0 and then the 1,024 entries of the sequence, least
reliable first, two in each of 512 REL_DATA writes. Every second write
writes a memory row from the pair that it carries and the pair of the
write before it, so the two writes of a row must follow one another.
REL_INDEX reads 0 again after the 512th write. Any permutation of 0 to
1,023 can be loaded, and the mask is then built with it in place of Q
(plan, section 2.2). Other contents are forbidden.

5.4 Deadline counter
--------------------

The deadline counter NOW is zero in the first cycle after the core leaves
reset, which is the cycle after the third rising edge of ``clk`` after
``rst_n`` rises, and increments every ``clk`` cycle. A job's urgency is its
deadline minus NOW, taken as a signed 24-bit number, and the scheduler's
earliest deadline is the smallest urgency. A job whose deadline has passed
has a negative urgency, so it stays ahead of every job whose deadline is
still to come and is never overtaken by one.

The deadline of every job in the table must lie within 2^23 - 1 cycles of
NOW, before or after it, until the job is dispatched. That is less than
half the counter range, and the order is correct only under this rule. A
deadline further away is taken as lying on the other side of NOW.

The following table gives examples of ready jobs A and B and the job
dispatched first.

===========  ===========  ===========  =========  =========  ============
NOW          Deadline A   Deadline B   Urgency A  Urgency B  First
===========  ===========  ===========  =========  =========  ============
1,001        1,000        5,000        -1         3,999      A
16,777,210   16,777,200   100          -10        106        A
5            16,777,200   3            -21        -2         A
16,777,210   4            16,777,215   10         5          B
===========  ===========  ===========  =========  =========  ============

6 Where requests meet
=====================

The outcome of requests that meet on one resource is given in the following
table.

==================================  ========================================
Case                                Outcome
==================================  ========================================
Two ready jobs with one deadline    The lower job table entry first
A late job and a job not yet due    The late job first (section 5.4)
Earliest job cannot be dispatched   Nothing is dispatched until it can be,
                                    and no later job overtakes it
A job becomes ready just before a   The dispatch decision sees the table
dispatch                            as it stood three cycles earlier. A job
                                    that became ready in those three cycles
                                    can be passed by a job with a later
                                    deadline that was ready before it.
Two engines on one memory           Round-robin. The order is free to the
                                    ports and has no effect on results.
Two engines finish in one cycle     Lower engine's result first
Engines on the sorters              Up to two grants a cycle, round-robin.
                                    The order is free and has no effect on
                                    results.
Pages of several jobs               The allocator serves one descriptor's
                                    channel pages and one dispatched job's
                                    internal and decision pages at a time,
                                    one grant a cycle in each pool
Result port held not ready          The result waits. An engine that
                                    finishes meanwhile keeps its job, with
                                    its channel and decision pages, until
                                    the result unit takes it, and frees its
                                    internal pages when decoding ends.
Descriptor with no free channel     job_ready stays low until pages are
pages or no free table entry        freed. It rises in the cycle after the
                                    free, and the first page is granted in
                                    that cycle.
Reliability write while building    The builder uses a mix of old and new
a mask                              entries. Reload only with STATUS = 0.
Beat with a tag other than that of  Taken, dropped and counted in
the oldest job waiting for beats    DROPPED_BEATS
Read of JOBS_DONE, JOBS_REFUSED or  The read returns the value before the
JOBS_FAILED performed by the core   count, and from cycle T + 2 on the
in cycle T or T + 1 of a result     count is included (section 5.1)
whose last word is taken in T
Mapped access during core reset     Ends with ERROR and no effect
Other access during core reset      Answered OKAY with zero at once
==================================  ========================================

7 Resets
========

7.1 Core reset
--------------

The core is in reset from the first rising edge of ``clk`` after ``rst_n``
falls until the third rising edge of ``clk`` after ``rst_n`` rises.
``llr_ready``, ``job_ready`` and ``res_valid`` are low over that time. They
are gated by the core's reset register, so they fall at the first rising
edge of ``clk`` after ``rst_n`` falls. After ``rst_n`` rises, ``job_ready``
can rise at the earliest after the fifth rising edge of ``clk``, when a
descriptor is waiting, ``llr_ready`` one cycle after the first descriptor
is taken, and ``res_valid`` with the first result.

The reset clears the job table, the pages, the engines and every register
and counter on ``clk``, REL_INDEX, DROPPED_BEATS, JOBS_DONE, JOBS_REFUSED,
JOBS_FAILED and a half-written pair of reliability entries included. Jobs
that were in the block are lost without a result. A result that is leaving
when the reset begins ends without ``res_last``, and the result sink must
discard it. The reliability memory keeps its contents. The LLR source may
still hold beats of a job that the reset abandoned, and cannot withdraw the
one it presents. These beats wait at the port until a job is accepted and
are then dropped as stray beats (section 3).

The fabric side learns of a core reset from its core-reset flag. ``rst_n``
sets the first two stages of the flag directly, so a pulse of one ``clk``
cycle is seen, and the flag reaches the bus logic through two more
``hclk`` stages that ``rst_n`` does not set. The flag is set on the second
rising edge of ``hclk`` after ``rst_n`` falls and cleared on the fourth
rising edge of ``hclk`` after ``rst_n`` rises. Each of these edges can come
one ``hclk`` cycle later when the change of ``rst_n`` lands within the
setup or recovery time of the first rising edge of ``hclk`` after it. The
last two stages have no reset, so a fabric reset leaves the flag as it is.

The bus logic samples the flag set on every rising edge of ``hclk`` from
the third edge after ``rst_n`` falls to the fourth edge after it rises,
with the same allowance of one edge at either end. A mapped access ends
with ERROR and has no effect when its address phase is sampled on one of
these edges, or when it is still waiting for the core's acknowledge on the
first of them. The ERROR response takes two cycles, the first with
``ahb_hreadyout`` low and ``ahb_hresp`` high and the second with both high,
and its first cycle follows the first edge that samples the flag set. An
access whose acknowledge reaches the bus logic before that edge ends OKAY,
because the core performed it before ``rst_n`` fell. A REL_DATA write that
the core performed up to the first rising edge of ``clk`` after ``rst_n``
fell may still have written its memory row, even when the access ends with
ERROR.

The bus logic can raise a request to the core after ``rst_n`` falls and
before it samples the flag set, and after a short reset that request can
reach the core once it has left reset. The core therefore holds its
acknowledge high from the reset until it has seen the flag set and then
clear, and after that takes no request until it has seen the request low.
The bus logic starts no new request until the acknowledge has read low for
four ``hclk`` cycles. A mapped access whose address phase is sampled from
the fifth edge of ``hclk`` after ``rst_n`` rises, or from the sixth under
the allowance above, is therefore served, with more wait states.

7.2 Fabric reset
----------------

From the first rising edge of ``hclk`` with ``hresetn`` low,
``ahb_hreadyout`` is high and ``ahb_hresp`` low. The core goes on decoding
and its registers keep their values, JOBS_DONE, JOBS_REFUSED and
JOBS_FAILED among them. A write that is open when ``hresetn`` falls is
either completed with the written value or not performed, and no other
register changes, because the registers that hold an access for the core
have no reset. An open read is abandoned. A transfer whose address phase is
sampled on the first rising edge of ``hclk`` that samples ``hresetn`` high
is served, and so is every later one.
