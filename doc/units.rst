.. ==========================================================================
.. units.rst : pdec unit boundaries and handshakes
.. ==========================================================================

==========================
Arica-PDEC unit interfaces
==========================

1 Conventions
=============

Every unit runs on ``clk`` (``pdec_ctl`` also on ``hclk``) and takes the
synchronous, active-high core reset ``rst``. Parameters come from
``pdec_pkg``; E below is ``NUM_ENGINES``. A request held with ``*_req``
stays high with its fields stable until the cycle in which ``*_gnt`` is
high; ``*_gnt`` is combinational from the requests of the same cycle. A
pulse is high for exactly one cycle.

2 Engine (pdec_engine)
======================

The engine has the parameter ``ENGINE`` (0 to E - 1). Its ports are
listed in the following table.

=================  ===  =====  =============================================
Port               Dir  Width  Function
=================  ===  =====  =============================================
disp_valid         in   1      Pulse: a job is dispatched; only while idle
disp_entry         in   4      Job table entry
disp_tag           in   8      Tag
disp_n             in   4      log2 N
disp_k             in   10     K
disp_crc11         in   1      CRC type
disp_chan_pages    in   16     Channel pages, page of LLRs 256q to 256q+255
                               at bits 4q+3:4q
ipt_we             in   1      Internal page table write
ipt_index          in   6      0-31 LLR pages, 32-35 partial-sum pages,
                               36 mask page (N = 1024)
ipt_page           in   6      Physical internal page 0-39
dpt_we             in   1      Decision page table write
dpt_index          in   5      0 mask page, 1-16 record pages
dpt_page           in   4      Physical decision page 0-15
start              in   1      Pulse: pages granted and mask written
idle               out  1      Registered; high from reset and after
                               fin_ack, low from the cycle after disp_valid
int_req ...        --   --     Internal memory client (section 5)
chn_req ...        --   --     Channel memory client, read only
dec_req ...        --   --     Decision memory client
srt_req            out  1      Candidates ready
srt_metric         out  192    Candidate c at bits 12c+11:12c
srt_gnt            in   1      Sorter arbiter grant
srt_rvalid         in   1      Pulse: survivors returned
srt_index          in   32     Survivor j's candidate at bits 4j+3:4j,
                               ascending
trip_valid         out  1      Pulse: survivors applied
trip_cycles        out  5      Round trip of that sort, cycles from the
                               first cycle of srt_req to the cycle the
                               survivors are applied, both counted
int_free           out  1      Pulse: last bit decided, internal pages may
                               be freed
fin_valid          out  1      Held until fin_ack: decoding done
fin_ack            in   1      Pulse: the result unit has taken the job
fin_entry          out  4      Job table entry
fin_tag            out  8      Tag
fin_k              out  10     K
fin_crc11          out  1      CRC type
fin_metric         out  96     Slot j's metric at bits 12j+11:12j
fin_pass           out  8      Slot j passed its CRC
fin_dec_pages      out  68     Decision page table, entry i at bits
                               4i+3:4i
=================  ===  =====  =============================================

3 Sorter arbiter (pdec_sort_arb)
================================

The arbiter holds the two ``pdec_sorter`` instances. Its engine side is
an array of E copies of ``srt_req``, ``srt_metric``, ``srt_gnt``,
``srt_rvalid`` and ``srt_index``, as in section 2. A request granted in
cycle t returns ``srt_rvalid`` in cycle t + 5.

4 Crossbar (pdec_xbar)
======================

4.1 Clients
-----------

The crossbar clients are listed in the following table. Engine ports are
packed arrays of E entries.

===========  ============  ======================================  ========
Prefix       Client        Fields                                  Reaches
===========  ============  ======================================  ========
int\_        Engine        req, mem[2:0], row[5:0], we,            See 4.2
                           wdata[255:0]; gnt, rvalid, rdata[255:0]
chn\_        Engine        req, mem, row[7:0]; gnt, rvalid,        Both
                           rdata[63:0]                             channel
dec\_        Engine        req, mem, row[7:0], we, wdata[63:0];    See 4.2
                           gnt, rvalid, rdata[63:0]
ink\_        Intake        req, mem, row[7:0], wdata[63:0]; gnt    Both
                                                                   channel
fsd\_        Builder       req, mem, row[7:0], wdata[63:0]; gnt    Both
                                                                   decision
fsi\_        Builder       req, mem[2:0], row[5:0],                All five
                           wdata[255:0]; gnt                       internal
rsd\_        Result unit   req, mem, row[7:0]; gnt, rvalid,        Both
                           rdata[63:0]                             decision
===========  ============  ======================================  ========

The intake, builder and result unit come before any engine on a memory,
in that order. Engines are served round-robin. Read data of a request
granted in cycle t is valid with ``rvalid`` in cycle t + 3.

4.2 Reach
---------

Engine 0 reaches every internal and decision memory. Engine 1 reaches
u_llr0, u_llr1, u_llr4 and u_dec0. Engines 2 and 3 reach u_llr2, u_llr3,
u_llr4 and u_dec1. Only these paths are built.

4.3 Memory side
---------------

The crossbar drives the wrappers' pins ``ce``, ``we``, ``addr``, ``wdata``
and takes ``rdata`` from them: five internal memories (``llr_*``, index m
for u_llr<m>), two channel memories (``chan_*``) and two decision memories
(``decm_*``). All outputs towards a memory come from the slice registers.

5 Control units
===============

5.1 Scheduler to engines and builder
------------------------------------

The scheduler sends ``disp_*`` to one engine, asks the allocator for the
job's pages, and when the allocator is done asks the builder for the mask
(n, K, CRC type, E and the mask location). When the builder has written
the last mask row and it is granted, the scheduler pulses that engine's
``start``.

5.2 Allocator
-------------

The allocator writes grants straight into the engine's page tables
through ``ipt_*`` and ``dpt_*``, one grant a cycle for each pool. It owns
each page with its engine (internal pages) or its job table entry
(channel and decision pages), and frees all pages of an owner in one
cycle on ``int_free`` or when the result unit ends a job.

5.3 Result unit
---------------

The result unit keeps the order in which engines raise ``fin_valid`` and
the scheduler offers drained or code-5 jobs, and serves them in that
order. For a decoded job it pulses ``fin_ack`` when it copies the
``fin_*`` fields, reads the decision records through ``rsd_*`` from record
K - 1 down to 0, and sends the status word and payload. At the end of
every job it tells the scheduler the entry, which frees the entry and the
job's channel and decision pages.
