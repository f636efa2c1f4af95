.. ==========================================================================
.. design_review.rst : findings against the architecture plan
.. ==========================================================================

=============================
Arica-PDEC design review
=============================

1 Scope
=======

The architecture plan was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Only faults that could be shown with a
failing case are recorded. The plan carries every fix listed as made.

2 Findings
==========

The findings are listed in the following table, with the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A control write meets a 2-cycle ``rst_n`` pulse. The fabric side
       answers ERROR, but the core, still seeing the request after its
       release, performs the write, and its stale acknowledge makes every
       later access complete one access early.
     - Serious
     - The core holds its acknowledge after its reset until it has seen
       the fabric's core-reset flag set and clear. The fabric side learns
       of a core reset through an ``hclk`` pair set directly by ``rst_n``
       and two further stages, ends the access with ERROR and no effect,
       and starts no new request until the flag has cleared and the
       acknowledge is low.
     - Bench run ``reset_core`` (pulses of 2 and 20 cycles during a
       write and a read, the next four accesses checked)
   * - R2
     - ``hresetn`` falls while a write is held for the core. The held
       address and data reset to zero before the core samples them, and
       the core writes zero to offset 0.
     - Serious
     - The held address, write-data and read-data registers have no
       reset.
     - Bench run ``reset_fabric``
   * - R3
     - A master starts a transfer in the cycle after ``hresetn`` rises. A
       local release synchronizer keeps the slave in reset for that
       address phase, which is lost and answered OKAY.
     - Serious
     - ``hresetn`` is used as delivered and timed as an ``hclk`` input.
       Only ``rst_n`` has a release synchronizer.
     - Bench runs ``reset_fabric`` (first-cycle write) and ``reset_core``
       (descriptor in the first cycle after ``rst_n`` rises)
   * - R4
     - A descriptor with n = 12 passes a check of K + nPC <= 960 alone,
       takes all 16 channel pages, needs 144 internal pages, never
       dispatches and blocks every later job. N = 32 with K = 40 hangs
       the builder.
     - Serious
     - The intake refuses every descriptor outside the 38.212 ranges,
       drains the refused job's beats and sends an error status.
     - Bench run ``errors`` (n = 4, 11, 12, 15, K above N, K outside each
       CRC range, K + nPC above E, stray beats of other tags), each
       followed by good jobs
   * - R5
     - A = 1,000 with CRC11 and E = 1,080 gives K = 1,011 at N = 1,024.
       Its mask and records need 17 of the 16 decision pages.
     - Minor
     - An N = 1024 job runs alone and keeps its mask in a spare internal
       page, so all 16 decision pages can hold records.
     - Bench run ``size`` (N = 1024, K = 1,011, E = 1,080)
   * - R6
     - With path metrics 0, 2, ..., 14, flip penalties of 100 and one
       lowered to 1, three compare-exchange levels lose a true survivor.
     - Serious
     - Two 8-input sorting networks of 6 levels and one merge level, in
       4 pipeline cycles; ties to the lower candidate index; survivors in
       ascending candidate index.
     - Bench runs ``ties`` and ``sorter`` (round trip printed)
   * - R7
     - An N = 256 job needs 9 of the 40 internal pages, so only four
       engines can be busy. With six engines the goal cannot be met.
     - Serious
     - ``NUM_ENGINES`` is 3 or 4.
     - Bench run ``workload`` prints the engine count read from the block
   * - R8
     - The plan's cycle count left out memory latency, partial-sum
       read-modify-write, the builder and the traceback.
     - Minor
     - The budget is about 3,050 cycles a codeword against 4,096, and
       internal pages are freed when the last bit is decided.
     - Bench run ``workload`` (codeword interval): 856.47 cycles between
       codewords with three engines; 2,638 engine cycles a codeword in
       steady state
   * - R9
     - With every engine able to reach every memory, the center line
       carries about 2,960 wires.
     - Serious
     - Each half's engines use that half's memories, u_llr4 is shared by
       pages, engine 0 alone reaches every memory, and no two middle
       macros stand over one another on the center line.
     - Global-route congestion map of the first placement, center line
       marked
   * - R10
     - With u_rel and u_dec0 inner, the pins of u_llr0 and u_llr1 face
       their pinless backs, and the section over them needs about 1,700
       wires on 1,700 usable tracks.
     - Serious
     - u_rel and u_dec0 stand in the far west next to the control strip,
       u_llr0 and u_llr1 inner, facing the middle.
     - The same congestion map
   * - R11
     - The locked limits set 100,000 cells, so synthesis may reach
       150,000, and they hold no SLVT limit.
     - Serious
     - Not changed: the locked cell figure is a ceiling at twice the
       estimate. The size is met by choosing ``NUM_ENGINES`` from the
       placed count, and the project's own check holds SLVT to 25% of the
       logic cells (fill, decap, taps and end caps apart).
     - Own SLVT check in CI, seen to fail on a placed DEF with 26% of its
       logic cells SLVT
   * - R12
     - The cell budget left out about 3,300 crossbar slice flip-flops and
       the hold buffers on 1,600 memory inputs.
     - Serious
     - The budget carries slices, selects, hold and tree cells.
       ``NUM_ENGINES`` is chosen from the first placement, and the
       memories' clock pins are reached ahead of their slice registers.
     - Cell counts at synthesis and placement in runs/
   * - R13
     - A core reset abandons job tag 5 (N = 256) after 10 of its 32
       beats, while the LLR source still presents beat 11 and cannot
       withdraw it. Job tag 6, accepted after the reset, takes the 22
       stale beats as its own and ends with code 5 and no payload, and
       its own beats spill into the job after it.
     - Serious
     - While a job waits for beats, every beat presented is taken. Only a
       beat with the tag of the oldest job still owed beats counts, and
       any other is dropped and counted in DROPPED_BEATS (0x030, 16 bits,
       saturating, cleared by the core reset). Code 5 is no longer
       produced. The source must not reuse an abandoned tag until all of
       that job's beats have been sent.
     - Bench run ``reset_core``, second part (the scenario above with jobs 6 to 8
       checked against the model, stray beats of an unused, a finished
       and the next accepted tag inside a job, 65,536 stray beats for the
       saturation, DROPPED_BEATS read at each step) and run ``errors``
       (three stray beats in job 32). Without the change tag 6 is
       answered 0x06500000. With it both runs pass.
   * - R14
     - ``rst_n`` sets the fabric's core-reset flag asynchronously and the
       bus logic reads it directly, so the assertion can land in the
       setup window of several ``hclk`` flip-flops and leave a malformed
       response or ``ahb_hreadyout`` low for good.
     - Serious
     - The flag passes two more ``hclk`` stages that ``rst_n`` does not
       set, and the bus logic samples it from the third edge after
       ``rst_n`` falls to the fourth after it rises. A request raised
       before the flag is seen can outlive a short reset, so the core
       holds its acknowledge high until it has seen the flag set and
       clear.
     - Bench run ``reset_fabric``, second part. 630 reads and writes meet ``rst_n``
       falling from 3.3 ``hclk`` cycles before to 13 after the address
       phase, in steps of 0.173 ns, with pulses of 1.111 to 23 ns. Each
       must end with the two-cycle ERROR or with OKAY and correct data,
       as the edges on which it started and ended require, REL_INDEX must
       show no effect, and the next access is made on the first edge
       after the flag clears. The run fails when ``ahb_hreadyout`` stays
       low for more than 12 ``hclk`` cycles. With the two stages but
       without the held acknowledge, REL_INDEX writes open 0.3 to 1.3 ns
       before a one-cycle pulse ended with ERROR and were still
       performed after the reset (6 of 210 points). With the held
       acknowledge the run passes, at most 10 cycles with
       ``ahb_hreadyout`` low. A zero-delay simulation cannot show the
       setup-window fault itself.
   * - R15
     - Every engine is busy while job A's deadline passes, and job B
       with a later deadline is queued. If urgencies were compared
       unsigned, A's would wrap to near 2^24 and B, and every later job
       not yet due, would overtake it.
     - Serious
     - Urgency is the deadline minus NOW as a signed 24-bit number, and
       the smallest is dispatched first. Every deadline in the table must
       lie within 2^23 - 1 cycles of NOW.
     - Bench run ``ties``, last part, four rounds with one engine freed
       about 800 cycles ahead of the others and the order read at the
       result port: a passed deadline (urgency -1,623 against 1,763), a
       deadline before the counter's wrap at NOW 20,464, urgencies near
       -(2^23 - 1) and 2^23 - 1, and a job sent later that is already
       late. It passes on the design with and without the change and
       fails on a copy of the scheduler that compares urgencies unsigned.
       NOW itself is not run to its wrap, which takes 16.8 million
       cycles.

3 Release 1.2 change
====================

The specification of JOBS_FAILED (interface specification, sections 5 to
7) and the plan of its functional ECO (plan, section 8) were reviewed in
the same way, against the first trial layout of the ECO, run r20. The
findings are listed in the following table. E1 and E2 were found on that
trial layout, and the ECO stage was changed before the layout of release
1.2 was made.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The new flip-flops are shared out evenly over the 15 ``clk``
       chains, but each chain holds a vertical band of the core and the
       counter lies at its west end. ``jobs_failed[28]`` went between two
       flip-flops 450 um east, a 20 um link became two of 437 um, and the
       new links added about 6.6 mm of scan wire that loads the counter's
       outputs in mission mode.
     - Serious
     - A new flip-flop goes to the link where it adds the least wire,
       among the chains at most 8 flip-flops longer than the shortest.
       The chain ends stay.
     - The ECO stage's report of the chain lengths and the added wire
       (225 um in the layout of release 1.2); the scan flush of the ECO
       netlist through all 16 chains (own checks)
   * - E2
     - Each new clock gate hung on the nearest leaf net of ungated
       flip-flops, so the new flip-flops were one gate deeper than their
       neighbours, about 70 ps late at SS, and gate 1 sat on another leaf
       than gates 2 to 5, which left 64 ps of skew inside the counter on
       its worst path.
     - Serious
     - All new gates take the tree net that feeds the nearest clock gate
       of the start database, a net that the tree balanced for gated
       registers.
     - Clock report of the ECO layout (own checks); sign-off slack and
       clocks of the ECO's configuration
   * - E3
     - The cones reused the net of an input port in place of its input
       buffer's output, so 17 input buffers of ``ahb_haddr``,
       ``ahb_hsize`` and ``ahb_hwrite`` lost their loads and were removed,
       and the ports drove the new gates directly, which changes their
       load in the hand-off views and cost a hold miss of 24.5 ps.
     - Minor
     - A port's input buffer output is preferred to the port's own net.
       Input buffers now stay, and 189 gates are removed in place of 206.
     - The frozen table of the ECO's configuration lists no input
       buffer; check-model of the ECO's views
   * - E4
     - "A read in that cycle" in section 5.1 could mean the cycle in which
       the last word is taken, and the cycle of the core's read is not
       visible at the ports.
     - Minor
     - Section 5.1 gives cycles T, T + 1 and T + 2 and the window at the
       ports in which a read must include a result, and section 6 the
       same outcome.
     - Bench run ``errors``, count timing: a result held at its last word
       while a read is open, then released 0 to 7 cycles into the read,
       with JOBS_DONE and JOBS_FAILED alike
   * - E5
     - Read JOBS_DONE as 10, then two failed results leave, then read
       JOBS_REFUSED as 3 and JOBS_FAILED as 9: the sum exceeds JOBS_DONE.
     - Minor
     - The relation of the three counters is stated for reads with no
       result leaving between them, modulo 2^32.
     - Bench, every run, counters read with the table empty
   * - E6
     - Section 5.1 ended the map at 0x030 in earlier releases, but section
       5.2 mapped 0x034 without a release. ID and ENGINES are the same in
       both releases, so software could not tell them apart.
     - Minor
     - Section 5.2 gives both bounds. Software tells the releases apart by
       the wait states of a read of 0x034. No register is added, because
       the change asked for is JOBS_FAILED alone.
     - Bench, every run, wait states on the read of 0x034; the patched
       bench fails on the frozen RTL for that reason
   * - E7
     - The counter's wrap at 2^32 is never reached, so a counter that
       saturates would pass, and 0x03C is never accessed.
     - Minor
     - The wrap is not tested: the bench cannot set the counter and 2^32
       results are out of reach, as for JOBS_DONE. 0x038 and other
       unmapped offsets are tested.
     - Listed as not tested in the release notes
   * - E8
     - Section 5.2 said that a write to an RO register "takes the same
       time" without saying as what, and section 7.1 named JOBS_FAILED but
       not the other two counters.
     - Editorial
     - A write to an RO register takes the time of any other mapped
       access, and section 7.1 names all three counters.
     - Bench run ``errors``: writes of 0x034 against writes of ID
