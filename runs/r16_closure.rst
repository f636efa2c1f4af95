.. ==========================================================================
.. r16_closure.rst : closure at cause on the 4:1 outline
.. ==========================================================================

=====================================
r16 Closure at cause
=====================================

r15 signed off with repairs made late: about 15,200 hold cells, a global
route that overflowed by 13,693 before detailed routing, register clock
arrivals spread over 201 ps at SS, the ``clk`` port skew 0.75 ps inside its
limit, 60 slew buffers on the scan enable and the unread inputs' pins moved
by the ECO, on a die of 3.71:1. r16 is the series of layout runs that
looked for each cause, on the frozen netlist (synthesis digest 592a6d9f,
unchanged). Every run went through global routing, and the runs marked
routed went on through detailed routing and the ECO. Figures are from the
flow's logs and reports unless sign-off is named.

1 Outline
=========

The die is now the frozen 4:1 outline, 512.800 x 128.200 um (65,741 um2),
and the core 499.824 x 115.560 um at 46.0% of the synthesized area
(section 6.1 of the plan). The floorplan check holds the die at 4.00:1 and
the core between 4:1 and 4.5:1 (4.33:1).

2 Clock arrivals
================

flow/report_clock.tcl now splits the arrivals into registers behind a
clock gate, registers without one and registers on a port path. Right
after the tree builder, r15's layout had its registers within 343.7 to
376.6 ps at SS. The spread came from the step that moved each memory clock
pin up the tree: the bare pin, 25 fF, and its wire hung on an upper net
slowed every register below it. A replay of that step on r15's placement
gave, at SS (ps):

============================  =============  =============
Step                          Ungated         Gated
============================  =============  =============
After the tree                343.7 - 366.5  343.9 - 376.6
Memory pins moved up, bare    340.3 - 898.2  344.0 - 919.3
Clock rule on every net       256.7 - 649.1  331.3 - 669.2
============================  =============  =============

Each memory now gets a BUFx8 at its clock pin before its input is moved up
(three levels at most in every run), which keeps the register arrivals as
the tree builder left them. The tree builder's own wish to clock the
memories early (``set_clock_latency`` on the pins with the builder's
latency-as-skew option) was tried as well: it met the lead, but raised the
whole tree's latency from 346 to 577 ps, and was dropped.

3 Clock rule and overflow
=========================

The double-width, double-spacing rule now goes on the trunk and buffer nets
only (842 of 3,561 clock nets in the final run). That alone left the
global-route overflow where it was: 13,619 against r15's 13,693, with M6
holding 8,167 of it. The overflow was read on the congestion report by
gcell: it lay in the middle band (y 40 to 80 um) and on the west edge of
u_llr4 (tightest gcell at 413.8, 51.3 um, 114%), and the nets through the
hottest gcells next to u_llr4 were logic nets, 12,068 of 13,586 gcell
crossings, not the memory's own. The gap between u_dec1 and u_llr4 (24 um)
carried all the traffic of u_llr2 and u_llr3, whose pins face the channel
east of them. The attempts and their overflow against the platform's 25%
reserve are given in the following table, each on top of the row above
unless said.

==========================================  ========  ==============
Change                                      Overflow  Tightest gcell
==========================================  ========  ==============
r15                                         13,693    110%
4:1 die, clock rule on the trunk only       13,619    113%
Memory clock buffers                        14,026    114%
Placer aims at 0.85 of capacity             10,693    118%
Half the M9 straps (undone, see below)      3,615     --
Estimates from the extraction rules         8,792     119%
u_dec1 next to the channel memories         8,605     108%
Placer aims at 0.75                         7,201     108%
Global route with 100 rounds                4,517     108%
Long wires buffered, 10 ps hold margins     4,297     106%
Test-control slew margin 30%                7,173     107%
A 24 um channel for u_chan1's pins          4,627     107%
u_dec1 back in the east inner column        25,582    136%
u_dec1 in the middle, against the south     10,968    132%
Setup repaired 30 ps past its limit         6,274     109%
==========================================  ========  ==============

With u_dec1 a halo east of u_chan1, the floorplan check found u_chan1's
pins, which face east, 2.1 um from u_dec1's back, so u_dec1 now stands
after a 24 um channel. u_dec1 back above u_llr4, or in the middle against
the south edge, both made the overflow far worse (third and second last
rows).

Halving the M9 straps takes away half the via stacks from M2 to M9, and
with them tracks on M3 to M7. On the run above it it cut the overflow to
3,615, but on the final settings only from 4,627 to 4,292, while the flow's
drop estimate after placement doubled (VDD 2.82% to 5.67%). The straps were
kept at 7.2 um.

The placer's own estimate had ended with its busiest 5% of horizontal
edges at 1.07 of its target, so it now aims at 0.75. More rounds of the
global route help until about 85, where it stops improving (300 rounds gave
the same 4,517). The last rows show the spread between runs: a small change
upstream moves the overflow by 3,000 either way. Every overflowing
gcell edge still had free tracks, and detailed routing cleared the rest in
every routed run. The overflow is therefore not closed: it stays an open
item with the final layout's figure, 4,627 (best 4,297), and its cause,
the horizontal traffic across the middle band on M6.

4 Hold
======

The estimate on the global routes was the cause of the hold lost there.
Without the extraction rules it priced the double-width trunks at single
width. On the same layout, the register arrivals at SS were (ps):

==========================================  =====  =====
Parasitics                                  Mean   Max
==========================================  =====  =====
Placement estimate, after the tree          462    476
Global-route estimate, wire values          583    633
Global-route estimate, extraction rules     465    488
Extracted, final layout                     486    527
==========================================  =====  =====

Every stage now reads the extraction rules, and hold before the repair on
the global routes went from -48.2 ps at 2,591 ends to between -4.8 and
-6.4 ps at 44 to 121 ends. The repairs themselves padded more than the
failing ends: with the repair's default, ends that met the margin also
got slack in hand, and the ECO put 2,408 cells on 8 failing ends. Every
hold repair now pads only the ends that miss its margin, and may use the
delay cells (the repair on the global routes too, by a wrapper of the
flow's helper in flow/pre_grt.tcl). At an ECO margin of 4 ps, sign-off
found 8 ends failing hold at FF by up to 2.3 ps, because the ECO's new
cells were timed on estimated wires; the flow's and the ECO's margins are
now 10 ps.

5 Test controls and long wires
==============================

The repair after the tree, with the case analysis of ``scan_en`` and
``scan_mode`` released, found only 7 violations, yet the ECO then saw
615 ps on scan flops' SE pins: the timing repair on the global routes
takes buffers out of the untimed test-control nets. The slew is now also
repaired on the global routes with the case released (flow/post_grt.tcl),
at 30% margin. A run at 20% left two SE pins for the ECO, one at 30%.

One run missed setup at TT and FF by up to 17.8 ps on a single path: a
memory's read data ran 300 um unbuffered to a crossbar register and took
841 ps once routed on the lower layers. Nets over 150 um are now buffered
after the tree.

6 Setup
=======

With u_dec1 after its channel, sign-off found 8 ends of engine 2 short of
setup at SS by up to 37.4 ps (``bit_q[2]`` through eight inverters of its
fanout tree to ``g_slot[2].slot_root_q``). The flow's repair on the global
routes had read that path at +31 ps, and the ECO's setup repair made no
change to it, also with the logic of the cone free to be rebuilt and area
priced low. The flow's setup repairs now aim 30 ps past the limit; in the
same floorplan the ECO then found no setup miss (worst +34.1 ps before its
repairs, on the flow's extraction).

7 Not done
==========

The memories' leads were not read at FF. The clocks check of the sign-off
command was not run on the intermediate layouts (its audit ran past 25
minutes); the whole run of r17 judged it.
