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
hresetn           in   1      hclk   West    Fabric reset, active low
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
                                             synchronizer
scan_in           in   16     both   South   Chain inputs; 14 and below on
                                             clk, 15 on hclk
scan_out          out  16     both   South   Chain outputs
================  ===  =====  =====  ======  =================================

A transfer on a valid/ready port takes place in a cycle in which both
signals are high. A source keeps valid and its data until the transfer.

2 Descriptors
=============

The descriptor fields are given in the following table.

==========  ======  ========================================================
Bits        Field   Meaning
==========  ======  ========================================================
7:0         tag     Job tag, returned in the status word; the job's LLR
                    beats carry it
11:8        n       log2 N, legal from 5 to 10
21:12       K       Payload plus CRC bits
22          crc11   0 for CRC6 with parity-check bits, 1 for CRC11
23          --      Ignored
37:24       E       Rate-matched length
39:38       --      Ignored
63:40       dline   Deadline, a count of clk cycles modulo 2^24
==========  ======  ========================================================

The intake checks a descriptor when it is accepted. The first failing
check gives the error code, as shown in the following table.

=====  ====================================================================
Code   Condition
=====  ====================================================================
0      Accepted
1      n < 5 or n > 10
2      K outside 18 to 25 for CRC6, or outside 31 to 1023 for CRC11
3      K + n\ :sub:`PC` > N
4      E < N and K + n\ :sub:`PC` > E
5      One or more of the job's beats carried another tag
=====  ====================================================================

A refused job still takes its beats, max(1, 2^n / 8) of them, and discards
them. It is answered with a status word alone, code 1 to 4, once its last
beat is in. A job with code 5 is checked like any other, its beats are all
taken, and it is answered with a status word of code 5 without decoding.

A descriptor is accepted when a table entry and its channel pages are
free. A refused descriptor takes an entry but no page.

3 LLR beats
===========

A job's beats follow its descriptor, and the jobs' beats come in the order
of their descriptors. Beat b carries LLRs 8b to 8b + 7 at bits 8k + 7 to 8k
for LLR 8b + k. ``llr_ready`` is low while no accepted job is waiting for
beats. An LLR of -128 is taken as -127.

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

The registers are 32 bits wide and are reached over AHB-Lite with
``ahb_hsize`` = 2 (32-bit). Other sizes, and addresses not in the table,
are answered OKAY, reads return zero and writes have no effect. Counters
count on ``clk`` and wrap. The register map is given in the following
table.

======  =============  ====  ===============================================
Offset  Name           Type  Function
======  =============  ====  ===============================================
0x000   ID             RO    0x5044_4543
0x004   ENGINES        RO    NUM_ENGINES in bits 3:0
0x008   STATUS         RO    Bit 0: a job is in the table. Bit 1: the
                             frozen-set builder is busy
0x00C   REL_INDEX      RW    Bits 9:0, index of the next reliability entry
                             written, even; increments by 2 on each
                             REL_DATA write
0x010   REL_DATA       WO    Entry REL_INDEX in bits 9:0 and entry
                             REL_INDEX + 1 in bits 25:16. The memory row
                             (4 entries) is written on the write with
                             REL_INDEX bit 1 set
0x014   NOW            RO    Deadline counter, bits 23:0
0x018   JOBS_DONE      RO    Results sent
0x01C   JOBS_REFUSED   RO    Results sent with a non-zero error code
0x020   SORT_TRIP_MAX  RC    Longest sorter round trip in cycles since the
                             last write; a write clears it
0x024   ALLOC_PAGES    RC    Pages granted, all pools; a write clears it
0x028   ALLOC_CYCLES   RC    Sum over the pools of the cycles in which the
                             pool had pages still to grant; a write clears
                             it
0x02C   FREE_TO_GRANT  RO    Cycles from the last free of a channel page
                             to the next channel grant, latched when a
                             descriptor was waiting for pages at the free
======  =============  ====  ===============================================

The deadline counter NOW starts at zero in the first cycle after the core
reset is released and increments every ``clk`` cycle. A job's urgency is
its deadline minus NOW, taken as a signed 24-bit number, and the
scheduler's earliest deadline is the smallest urgency.

6 Where requests meet
=====================

The outcome of requests that meet on one resource is given in the following
table.

==================================  ========================================
Case                                Outcome
==================================  ========================================
Two ready jobs with one deadline    The lower job table entry first
Earliest job cannot be dispatched   Nothing is dispatched until it can be;
                                    no later job overtakes it
Two engines on one memory           Round-robin; order free to the ports,
                                    no effect on results
Two engines finish in one cycle     Lower engine's result first
Engines on the sorters              Up to two grants a cycle, round-robin;
                                    order free, no effect on results
Allocator requests of one pool      One grant a cycle, the request of the
                                    lower engine first
Result port held not ready          The result waits; engines that finish
                                    meanwhile wait with their pages held
Descriptor with no free channel     job_ready stays low until pages are
pages                               freed; granted the cycle after the
                                    free
Reliability write while building    The builder uses a mix of old and new
a mask                              entries: reload only with STATUS = 0
Control access during core reset    Ends with ERROR and no effect
==================================  ========================================

7 Resets
========

7.1 Core reset
--------------

While ``rst_n`` is low, and until it has been released through the
synchronizer, ``llr_ready``, ``job_ready`` and ``res_valid`` are low and
the job table, the pages and every counter on ``clk`` are cleared. The
reliability memory keeps its contents. An AHB access to any register that
is open when the core reset is asserted, or started while it is asserted,
ends with an ERROR response and has no effect. The fabric side learns of
the core reset through an ``hclk`` synchronizer that ``rst_n`` sets
directly, so a pulse of one ``clk`` cycle is seen. It starts no new access
to the core until that flag has cleared and the core's acknowledge is low,
and the core takes no request until it has seen the request low after its
reset.

7.2 Fabric reset
----------------

While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
The core goes on decoding. A write that is open when ``hresetn`` falls is
either completed with the written value or not performed, and no other
register changes. The first transfer in the cycle after ``hresetn`` rises
is served.
