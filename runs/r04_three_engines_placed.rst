.. ==========================================================================
.. r04_three_engines_placed.rst : three engines with clock gates, placed
.. ==========================================================================

======================================
r04 Three engines with clock gates
======================================

Synthesis of three engines with inferred clock gates gave 106,658 cells,
19,849 registers and 26,275 um2. The floorplan at 46% gives a core of
480.4 x 119.9 um (57,588 um2, 4:1) inside a die of 493.354 x 133.059 um, at
46.1% utilization. Placement holds 125,215 standard cells, with 6,072 taps
and end caps. The following table gives the slow-corner timing at each
stage, with scan flops, clock gates, 5% derates and uncertainty in.

==============================================  ==========  ==========
Stage                                           WNS (ps)    TNS (ns)
==============================================  ==========  ==========
Global placement                                -297.0      -49.5
Slew and load repair, legal placement           -231.2      -35.8
Placement timing repair (3_place)               +31.4       0
==============================================  ==========  ==========

The fabric clock has +465 ps. The worst paths after global placement are
given in the following table, with their depth in cells.

===========  ==========================================  =====  ===========
Unit         Start and end                               Depth  Slack (ps)
===========  ==========================================  =====  ===========
u_sched      job_data[40] to urgency_q (186 endpoints)   29     -240.8
u_engine0    root_row_q[0] to root_on_q                  27     -183.0
u_result     state[1] to word_bits[19], long wires       13     -297.0
u_sort_arb   u_sorter1.stage3_q to out_index             34     -111.0
u_engine2    root_on_q to fifo_data0_q                   27     -108.6
u_palloc     job_data[28] to free_timer                  23     -108.1
===========  ==========================================  =====  ===========

Two flow faults were found and fixed in this run. The repairs at the
floorplan and after placement read no cell bar list of their own and
brought back about 19,000 of the platform's smallest cells and flops of
other Vt flavours; a hook now sets the list before both. Global-route
overflow fell from 12,153 to 7,045, and every flop stays LVT. The 1,898
inferred clock gates had their test enable tied low, which would stop the
shift for their registers; the scan swap now joins every gate's test enable
to scan_en, and the layout check fails if one is left off.

Global route (signal nets, three rip-up rounds, supply wiring stood in by a
0.30 layer adjustment) gives a total overflow of 7,045 tracks at 45.2%
usage, with 5,176 overflowing gcells, most over u_llr4 and at the pins of
the middle memories. 3,334 nets cross the center line, against about 2,200
in the plan. Widening the gap on either side of the center line from 4 to
12 um raised the overflow from 9,659 to 10,841 on the same RTL, so the gap
stays at 4 um.

Static drop after placement at SS, with the memories at 2 and 5 mW and fed
along the M9 straps, is 2.42% on VDD and 2.26% on VSS at 79.9 mW. The grid
doubles the M1 rails on M2 because M1 alone gave 4.0 to 5.8%, and M8 holds
only the ring because straps over the rows stop the grid builder
(PDN-0179).

Not checked in this run: shift-mode timing, hold at the fast corner (the
repair saw ideal clocks), DRC of the via stacks and the ring, and a flush
of the scan chains (the hclk chain has 68 flops, each clk chain about
1,318).
