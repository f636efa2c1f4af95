.. ==========================================================================
.. units.rst : pdec unit boundaries and handshakes
.. ==========================================================================

==========================
Arica-PDEC unit interfaces
==========================

1 Conventions
=============

Every unit runs on ``clk`` and takes the synchronous, active-high core
reset ``rst``. Each engine runs on the output of its own clock gate, and
``pdec_ctl`` also runs on ``hclk``. ``rst`` comes from a register after the
reset synchronizer and is high from the first rising edge of ``clk`` after
``rst_n`` falls until the third rising edge after it rises. Parameters come
from ``pdec_pkg``, and E below is ``NUM_ENGINES``.

A width of the form E x 8 is a packed array of E entries of 8 bits, entry e
at bits 8e + 7 to 8e. An output marked registered comes from a flip-flop of
the unit, and one marked combinational depends on inputs of the same
cycle. A pulse is high for exactly one cycle. A request held with
``*_req`` stays high with its fields stable until the cycle in which
``*_gnt`` is high, and ``*_gnt`` is combinational from the requests of the
same cycle.

2 Intake (pdec_intake)
======================

The intake's ports are listed in the following table.

=================  ===  =======  ===========================================
Port               Dir  Width    Function
=================  ===  =======  ===========================================
clk                in   1        Core clock
rst                in   1        Core reset
job_valid          in   1        Descriptor valid
job_ready          out  1        Registered. High in the transfer cycle
                                 only
job_data           in   64       Descriptor
llr_valid          in   1        Beat valid
llr_ready          out  1        Registered. High while an accepted job
                                 waits for beats and the two-beat buffer
                                 has room
llr_data           in   64       Eight LLRs
llr_tag            in   8        Tag of the beat
free_entry_next    in   4        Lowest job table entry free in the next
                                 cycle
entry_spare_next   in   1        A job table entry is free in the next
                                 cycle
new_valid          out  1        Pulse, equal to job_ready. The scheduler
                                 writes the entry at the end of the cycle
new_entry          out  4        Entry of the descriptor, registered with
                                 the decision
new_tag            out  8        Descriptor field, registered
new_n              out  4        Descriptor field, registered
new_k              out  10       Descriptor field, registered
new_crc11          out  1        Descriptor field, registered
new_e              out  14       Descriptor field, registered
new_dline          out  24       Descriptor field, registered
new_error          out  3        Error code 0 to 4, registered with the
                                 decision
table_tag          in   16 x 8   Tag of each entry
table_n            in   16 x 4   n of each entry
table_error        in   16 x 3   Error code of each entry
table_chan_pages   in   16 x 16  Channel pages of each entry, the page of
                                 beats 32q to 32q + 31 at bits 4q + 3 to 4q
beats_valid        out  1        Registered pulse. All beats of a job are
                                 in, its last row write granted or its
                                 last beat dropped
beats_entry        out  4        Entry of that job
dropped_beats      out  16       Beats of another tag taken and dropped,
                                 saturating count for DROPPED_BEATS
chan_spare         in   5        Free channel pages
chan_spare_next    in   5        Free channel pages in the next cycle
chan_req           out  1        Registered. High from the transfer cycle
                                 while the descriptor last taken has
                                 channel pages still to be granted
chan_owner         out  4        Entry of that descriptor
chan_slot          out  2        Index of the next page within the job,
                                 0 to 3
chan_gnt           in   1        One channel page granted
desc_waiting       out  1        Combinational. A descriptor that passes
                                 its checks waits for channel pages
ink_req ...        --   --       Channel memory write client (section 8)
=================  ===  =======  ===========================================

3 Scheduler (pdec_sched)
========================

The scheduler's ports are listed in the following table.

=================  ===  =======  ===========================================
Port               Dir  Width    Function
=================  ===  =======  ===========================================
clk                in   1        Core clock
rst                in   1        Core reset
free_entry_next    out  4        Combinational. Lowest entry free in the
                                 next cycle, counting this cycle's new and
                                 ended jobs
entry_spare_next   out  1        Combinational. An entry is free in the
                                 next cycle
new_valid          in   1        Descriptor taken (section 2)
new_entry          in   4        Its entry
new_tag            in   8        Its tag
new_n              in   4        Its n
new_k              in   10       Its K
new_crc11          in   1        Its CRC type
new_e              in   14       Its E
new_dline          in   24       Its deadline
new_error          in   3        Its error code
beats_valid        in   1        Pulse. All beats of a job are in
beats_entry        in   4        Entry of that job
chan_gnt           in   1        One channel page granted
chan_owner         in   4        Entry that takes it
chan_slot          in   2        Index of the page within the job
chan_page          in   4        Page granted
table_chan_pages   out  16 x 16  Registered. Channel pages of each entry
table_tag          out  16 x 8   Registered. Tag of each entry
table_n            out  16 x 4   Registered. n of each entry
table_error        out  16 x 3   Registered. Error code of each entry, 5
                                 once a foreign beat is reported
idle               in   E        Engine idle
disp_valid         out  E        Registered. One-hot pulse to the chosen
                                 engine
disp_entry         out  4        Registered. Entry of the job, valid with
                                 disp_valid and held until the next
                                 dispatch, like the fields below
disp_tag           out  8        Tag
disp_n             out  4        n
disp_k             out  10       K
disp_crc11         out  1        CRC type
disp_chan_pages    out  16       Channel pages, as in table_chan_pages
start              out  E        Registered. Pulse to the engine, the
                                 cycle after build_done
llr_spare          in   4 x 4    Free pages of u_llr0 to u_llr3
sum_spare          in   2 x 3    Free partial-sum pages, west (32 to 35)
                                 and east (36 to 39)
dec_spare          in   2 x 4    Free pages of u_dec0 and u_dec1
alloc_req          out  1        Pulse, the OR of disp_valid
alloc_engine       out  2        Registered. Engine of the job, held until
                                 the next dispatch
alloc_entry        out  4        Equal to disp_entry
alloc_n            out  4        Equal to disp_n
alloc_k            out  10       Equal to disp_k
alloc_done         in   1        Pulse. The job's pages are granted
alloc_mask_page    in   6        Mask page, valid with alloc_done
build_req          out  1        Registered pulse, only while the builder
                                 is idle
build_n            out  4        Registered and held. n of the job
build_k            out  10       K
build_crc11        out  1        CRC type
build_e            out  14       E
build_page         out  6        Mask page, a decision page for N <= 512
                                 and an internal page for N = 1024
build_done         in   1        Pulse. Last mask row granted
drain_valid        out  1        Registered pulse, the cycle after
                                 beats_valid of a refused job
drain_entry        out  4        Entry of that job
end_valid          in   1        Pulse. The result unit ended a job
end_entry          in   4        Entry of that job
now                out  24       Registered. Deadline counter NOW
table_busy         out  1        An entry is valid, from the entries'
                                 valid flags
=================  ===  =======  ===========================================

The scheduler dispatches only while the allocator is free, asks for the
job's pages with ``alloc_req``, and passes the job to the builder with
``build_req`` once ``alloc_done`` has come and the builder is idle. The
allocator is then free for the next dispatch.

4 Page allocator (pdec_palloc)
==============================

The allocator's ports are listed in the following table.

=================  ===  =======  ===========================================
Port               Dir  Width    Function
=================  ===  =======  ===========================================
clk                in   1        Core clock
rst                in   1        Core reset
chan_req           in   1        Channel page requested
chan_owner         in   4        Entry that takes it
chan_gnt           out  1        Combinational. chan_req and a free page
chan_page          out  4        Combinational. Lowest free page, u_chan0
                                 before u_chan1
chan_spare         out  5        Registered. Free channel pages
chan_spare_next    out  5        Combinational. Free channel pages in the
                                 next cycle
desc_waiting       in   1        A descriptor waits for channel pages
alloc_req          in   1        Pulse. Grant the pages of a dispatched
                                 job
alloc_engine       in   2        Its engine
alloc_entry        in   4        Its entry
alloc_n            in   4        Its n
alloc_k            in   10       Its K
alloc_done         out  1        Registered pulse, the cycle after the
                                 last grant of the job
alloc_mask_page    out  6        Registered. Mask page, valid with
                                 alloc_done
llr_spare          out  4 x 4    Registered. Free pages of u_llr0 to
                                 u_llr3
sum_spare          out  2 x 3    Registered. Free partial-sum pages, west
                                 and east
dec_spare          out  2 x 4    Registered. Free pages of u_dec0 and
                                 u_dec1
ipt_we             out  E        Registered. Internal page table write of
                                 each engine, the cycle after the grant
ipt_index          out  6        0 to 31 LLR pages, 32 to 35 partial-sum
                                 pages, 36 mask page (N = 1024)
ipt_page           out  6        Physical internal page 0 to 39
dpt_we             out  E        Registered. Decision page table write,
                                 the cycle after the grant
dpt_index          out  5        0 mask page, 1 to 16 record pages
dpt_page           out  4        Physical decision page 0 to 15
int_free           in   E        Pulse. Free every internal page of the
                                 engine
end_valid          in   1        Pulse. Free every channel and decision
                                 page of the entry
end_entry          in   4        That entry
clear_pages        in   1        Pulse. Clear alloc_pages
clear_cycles       in   1        Pulse. Clear alloc_cycles
alloc_pages        out  32       Registered. ALLOC_PAGES
alloc_cycles       out  32       Registered. ALLOC_CYCLES
free_to_grant      out  32       Registered. FREE_TO_GRANT
=================  ===  =======  ===========================================

Each pool grants at most one page a cycle. The internal and decision
grants of a job run side by side, and a page freed in one cycle can be
granted in the next. The page tables are written straight from
``ipt_*`` and ``dpt_*``.

5 Frozen-set builder (pdec_fsb)
===============================

The builder's ports are listed in the following table.

=================  ===  =======  ===========================================
Port               Dir  Width    Function
=================  ===  =======  ===========================================
clk                in   1        Core clock
rst                in   1        Core reset
build_req          in   1        Pulse. Build a mask, only while busy is
                                 low
build_n            in   4        n
build_k            in   10       K
build_crc11        in   1        CRC type
build_e            in   14       E
build_page         in   6        Mask page
build_done         out  1        Registered pulse, the cycle after the
                                 last mask row is granted
busy               out  1        Registered. High from the cycle after
                                 build_req to the cycle before build_done
rel_write          in   1        Pulse. Write a row of u_rel, which takes
                                 the memory in that cycle
rel_write_row      in   8        Row
rel_write_data     in   64       Entry 4r + k at bits 16k + 9 to 16k
rel_ce             out  1        Combinational. u_rel enable
rel_we             out  1        Combinational. u_rel write
rel_addr           out  8        Combinational. u_rel row
rel_wdata          out  64       Combinational. u_rel data
rel_rdata          in   64       u_rel read data, the cycle after the read
fsd_req ...        --   --       Decision memory write client for
                                 N <= 512 (section 8)
fsi_req ...        --   --       Internal memory write client for
                                 N = 1024 (section 8)
=================  ===  =======  ===========================================

u_rel is wired to the builder alone and does not pass through the
crossbar.

6 Engine (pdec_engine)
======================

The engine has the parameter ``ENGINE`` (0 to E - 1). Engine 0 takes every
size, and the others take N <= 256. Its ports are listed in the following
table.

=================  ===  =====  =============================================
Port               Dir  Width  Function
=================  ===  =====  =============================================
clk                in   1      Gated core clock
rst                in   1      Core reset
disp_valid         in   1      Pulse. A job is dispatched, only while idle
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
start              in   1      Pulse. Pages granted and mask written
idle               out  1      Registered. High from reset and from the
                               cycle after fin_ack, low from the cycle
                               after disp_valid
int_req ...        --   --     Internal memory client (section 8)
chn_req ...        --   --     Channel memory client, read only
dec_req ...        --   --     Decision memory client
srt_req            out  1      Registered. Candidates ready, held until
                               srt_gnt
srt_metric         out  192    Registered. Candidate c at bits 12c+11:12c,
                               stable while srt_req is high
srt_gnt            in   1      Sorter arbiter grant
srt_rvalid         in   1      Pulse. Survivors returned, five cycles
                               after srt_gnt
srt_index          in   32     Survivor j's candidate at bits 4j+3:4j,
                               ascending
trip_valid         out  1      Registered pulse. Survivors applied
trip_cycles        out  5      Round trip of that sort, cycles from the
                               first cycle of srt_req to the cycle the
                               survivors are applied, both counted
int_free           out  1      Registered pulse. Last bit decided and
                               memory traffic done, internal pages may be
                               freed. Comes in the first cycle of
                               fin_valid
fin_valid          out  1      Registered. Decoding done, held until the
                               cycle after fin_ack
fin_ack            in   1      Pulse. The result unit has taken the job
fin_entry          out  4      Job table entry
fin_tag            out  8      Tag
fin_k              out  10     K
fin_crc11          out  1      CRC type
fin_metric         out  96     Slot j's metric at bits 12j+11:12j
fin_pass           out  8      Slot j passed its CRC
fin_dec_pages      out  68     Decision page table, entry i at bits
                               4i+3:4i
=================  ===  =====  =============================================

The engine's clock runs while ``idle`` is low, in the cycle of
``disp_valid`` and during a core reset.

7 Sorters (pdec_sorter, pdec_sort_arb)
======================================

7.1 Sorter
----------

The sorter's ports are listed in the following table.

=================  ===  =====  =============================================
Port               Dir  Width  Function
=================  ===  =====  =============================================
clk                in   1      Core clock
rst                in   1      Core reset
in_valid           in   1      Candidates valid
in_metric          in   192    Candidate c at bits 12c+11:12c, hard
                               decisions 0 to 7 and flips 8 to 15
out_valid          out  1      Registered pulse, five cycles after
                               in_valid
out_index          out  32     Registered. Survivor j's candidate at bits
                               4j+3:4j, ascending, valid with out_valid
=================  ===  =====  =============================================

The sorter takes a new set of candidates every cycle.

7.2 Sorter arbiter
------------------

The arbiter holds the two ``pdec_sorter`` instances and has the parameter
``ENGINES``, equal to E. Its ports are listed in the following table.

=================  ===  =======  ===========================================
Port               Dir  Width    Function
=================  ===  =======  ===========================================
clk                in   1        Core clock
rst                in   1        Core reset
srt_req            in   E        Request of each engine
srt_metric         in   E x 192  Candidates of each engine
srt_gnt            out  E        Combinational. At most two grants a
                                 cycle, round-robin
srt_rvalid         out  E        Pulse in cycle t + 5 for a grant in
                                 cycle t
srt_index          out  E x 32   Survivors, valid with srt_rvalid
=================  ===  =======  ===========================================

8 Crossbar (pdec_xbar)
======================

8.1 Clients
-----------

The crossbar has the parameter ``ENGINES``, equal to E, and runs on
``clk`` with ``rst``. Its clients are listed in the following table.
Engine ports are packed arrays of E entries.

===========  ============  ==========================================  ========
Prefix       Client        Fields                                      Reaches
===========  ============  ==========================================  ========
int\_        Engine        req, mem[2:0], row[5:0], we, wdata[255:0];  See 8.2
                           gnt, rvalid, rdata[255:0]
chn\_        Engine        req, mem, row[7:0]; gnt, rvalid,            Both
                           rdata[63:0]                                 channel
dec\_        Engine        req, mem, row[7:0], we, wdata[63:0];        See 8.2
                           gnt, rvalid, rdata[63:0]
ink\_        Intake        req, mem, row[7:0], wdata[63:0]; gnt        Both
                                                                       channel
fsd\_        Builder       req, mem, row[7:0], wdata[63:0]; gnt        Both
                                                                       decision
fsi\_        Builder       req, mem[2:0], row[5:0], wdata[255:0];      All five
                           gnt                                         internal
rsd\_        Result unit   req, mem, row[7:0]; gnt, rvalid,            Both
                           rdata[63:0]                                 decision
===========  ============  ==========================================  ========

The intake, builder and result unit come before any engine on a memory,
in that order. Engines are served round-robin among those that reach the
memory. Read data of a request granted in cycle t is valid with ``rvalid``
in cycle t + 3, and ``rvalid`` is a pulse. A write has no response beyond
its grant.

8.2 Reach
---------

Engine 0 reaches every internal and decision memory. Engine 1 reaches
u_llr0, u_llr1, u_llr4 and u_dec0. Engines 2 and 3 reach u_llr2, u_llr3,
u_llr4 and u_dec1. Every engine reaches both channel memories. Only these
paths are built, and a request outside them would never be granted.

8.3 Memory side
---------------

The crossbar drives the wrappers' pins ``ce``, ``we``, ``addr``, ``wdata``
and takes ``rdata`` from them: five internal memories (``llr_*``, index m
for u_llr<m>), two channel memories (``chan_*``) and two decision memories
(``decm_*``). All outputs towards a memory come from the slice registers,
and read data is registered beside the memory before it goes to the
client.

9 Result unit (pdec_result)
===========================

The result unit's ports are listed in the following table.

=================  ===  =======  ===========================================
Port               Dir  Width    Function
=================  ===  =======  ===========================================
clk                in   1        Core clock
rst                in   1        Core reset
fin_valid          in   E        Engine has a decoded job
fin_ack            out  E        Registered pulse, the cycle after the
                                 unit copied the engine's job
fin_entry          in   E x 4    Job table entry of each engine's job
fin_tag            in   E x 8    Tag
fin_k              in   E x 10   K
fin_crc11          in   E        CRC type
fin_metric         in   E x 96   Slot metrics, as in section 6
fin_pass           in   E x 8    Slots that passed their CRC
fin_dec_pages      in   E x 68   Decision page tables, as in section 6
drain_valid        in   1        Pulse. A refused job to answer
drain_entry        in   4        Its entry
table_tag          in   16 x 8   Tag of each entry
table_error        in   16 x 3   Error code of each entry
rsd_req ...        --   --       Decision memory read client (section 8)
res_valid          out  1        Registered. Result word valid
res_ready          in   1        Result word accepted
res_data           out  32       Registered. Status or payload word
res_last           out  1        Registered. Last word of a result
end_valid          out  1        Registered pulse, the cycle after the
                                 last word of a result was taken
end_entry          out  4        Entry of that job
jobs_done          out  32       Registered. JOBS_DONE
jobs_refused       out  32       Registered. JOBS_REFUSED
=================  ===  =======  ===========================================

The unit serves jobs in the order in which engines raise ``fin_valid``
and the scheduler hands over drained jobs. For a decoded job it reads the
decision records through ``rsd_*`` from record K - 1 down, and ``end_valid``
frees the job's entry and its channel and decision pages.

10 Control unit (pdec_ctl)
==========================

The control unit's ports are listed in the following table. The block's
``ahb_hburst`` and ``ahb_hprot`` do not reach it.

=================  ===  =======  ===========================================
Port               Dir  Width    Function
=================  ===  =======  ===========================================
hclk               in   1        Fabric clock
hresetn            in   1        Fabric reset, synchronous
ahb_hsel           in   1        Slave select
ahb_haddr          in   16       Address
ahb_htrans         in   2        Transfer type
ahb_hwrite         in   1        Write
ahb_hsize          in   3        Size
ahb_hwdata         in   32       Write data
ahb_hready         in   1        Previous transfer done
ahb_hreadyout      out  1        Registered. Transfer done
ahb_hrdata         out  32       Registered. Read data
ahb_hresp          out  1        Registered. Error response
clk                in   1        Core clock
rst                in   1        Core reset
rst_n              in   1        Raw core reset, which sets the fabric's
                                 core-reset flag
scan_mode          in   1        Bypasses the core-reset flag's
                                 synchronizer
table_busy         in   1        STATUS bit 0
build_busy         in   1        STATUS bit 1
now                in   24       NOW
jobs_done          in   32       JOBS_DONE
jobs_refused       in   32       JOBS_REFUSED
alloc_pages        in   32       ALLOC_PAGES
alloc_cycles       in   32       ALLOC_CYCLES
free_to_grant      in   32       FREE_TO_GRANT
dropped_beats      in   16       DROPPED_BEATS
trip_valid         in   E        Pulse. An engine applied survivors
trip_cycles        in   E x 5    Round trip of that sort
clear_pages        out  1        Registered pulse, the cycle after a write
                                 to ALLOC_PAGES is performed
clear_cycles       out  1        Registered pulse, the cycle after a write
                                 to ALLOC_CYCLES is performed
rel_write          out  1        Registered pulse, the cycle after the
                                 second REL_DATA write of a row
rel_write_row      out  8        Registered. Row of u_rel
rel_write_data     out  64       Registered. Entry 4r + k at bits
                                 16k + 9 to 16k
=================  ===  =======  ===========================================

11 Wrappers
===========

11.1 Synchronizer (pdec_sync)
-----------------------------

The synchronizer has two forms, chosen by its parameters, which are given
in the following table.

=========  =======  ========================================================
Parameter  Default  Function
=========  =======  ========================================================
RESET      0        1 for a reset synchronizer of two of the kit's
                    asynchronous flip-flops, 0 for a two-stage data
                    synchronizer
INIT       0        Value of the data synchronizer's stages under rst
=========  =======  ========================================================

Its ports are listed in the following table.

=================  ===  =====  =============================================
Port               Dir  Width  Function
=================  ===  =====  =============================================
clk                in   1      Clock of the receiving side
rst                in   1      Synchronous reset of the data form, not used
                               by the reset form
scan_mode          in   1      Reset form only. Passes d straight to q
d                  in   1      Input. In the reset form the raw active-low
                               reset, which clears the stages at once
q                  out  1      Output two rising edges after d. In the
                               reset form the active-low release
=================  ===  =====  =============================================

11.2 Clock gate and memories
----------------------------

``pdec_clock_gate`` holds the kit's ICG cell. Its ports are ``clk``,
``enable``, ``scan_en`` (the test enable) and ``gclk``, each one bit wide.

The two memory wrappers are listed in the following table. Each has the
ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. A read
with ``ce`` high and ``we`` low gives ``rdata`` in the next cycle.

==================  ================  =====  =====
Wrapper             Macro             addr   data
==================  ================  =====  =====
pdec_sram_256x64    fakeram_256x64    8      64
pdec_sram_64x256    fakeram7_64x256   6      256
==================  ================  =====  =====
