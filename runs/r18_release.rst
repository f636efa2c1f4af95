.. ==========================================================================
.. r18_release.rst : ECO rounds on extracted routes, model tolerance, release 1.0
.. ==========================================================================

============================================
r18 ECO rounds, model tolerance, release 1.0
============================================

r18 is the base layout of r17 (the flow unchanged up to the routed and
filled database) with a new ECO. r17's release run failed its electrical
check on two pins that the ECO's own detailed routing left over the slew
limit, its own checks failed the model check at FF, and 35 pins stood
nearer than 7.48 um to a die corner. This record gives the cause and the
change for each, a trial that moved the corner pins after global placement,
and the recorded and release sign-off runs of the result.

1 Slew after the ECO's routing
==============================

The ECO's slew repair on r17 found 14 nets over the limit on the base
layout's extraction and inserted a buffer on each. The nets that a repair
makes carry no parasitics in the extraction, and the ECO had no estimate
for them, so each new net was judged as a bare pin. Once routed, two of the
nets came out far longer than their global routes:

==================  ======================  ==========  ===========  ==========
Net                 Driver to load          Distance    Routed wire  Slew, SS
==================  ======================  ==========  ===========  ==========
net32717            rebuffer33852 (INVx4)   55 um       235.7 um     557 ps
                    to load_slew46480/A
net43539            load_slew46477 (BUFx2)  56 um       169.3 um     380 ps
                    to rebuffer37807/A
==================  ======================  ==========  ===========  ==========

(slews from the router's timer on the extraction of r17's ECO layout; the
sign-off command read 524 and 351 ps.) The global routes of both nets ran
straight along M6; the detailed router laid them through x = 245 to 337 um
and down to y = 41 um, in its late passes that cleared the last two
violations of the 2,098 nets routed again. A stronger driver did not help
the first: INVx13 in place of INVx4 left 500 ps, the wire's own delay.

Four ECOs were tried on r17's base layout (the base flow's final database,
4 threads, about a minute and a half each):

=====  ===========================================  ==============================
Trial  Change                                       Slew misses after the rounds
=====  ===========================================  ==============================
1      New nets estimated on their global routes;   2, then 1, then 1 (350 ps):
       after routing, extract and repair again,     each round's routing laid a
       3 rounds                                     new net round a crowded patch
2      As 1, later rounds with a 40% slew margin    1,742 nets repaired in round 2,
                                                    setup -142.6 ps: the margin
                                                    holds for every net
3      As 1, but a pin that misses for the first    0 after round 2 (both nets
       time has its net routed again alone, with    laid straight again)
       no cell changed
=====  ===========================================  ==============================

Trial 3 is flow/eco.tcl now. Round 1 is the repair of r17 (14 slew
buffers, 1,035 hold buffers; 2,098 nets routed again), with each net that a
repair makes estimated on its global route and every other net on the base
layout's extraction. After each round the routed result is extracted with
the platform's rules, the slew and capacitance violators are read with the
test controls released, a pin that misses for the first time has its net
routed again alone, and one that misses again gets a repair round; at most
ECO_ROUNDS (6) rounds. The release layout took two rounds: round 2 routed
net32717 and net43539 again, and after it the extraction had no violator.
The ECO's own timing ended at setup +26.7 ps and hold +9.7 ps.

The sign-off command's electrical and slack checks on this layout (``--only
electrical,slack``, 20 minutes) passed: no slew, capacitance or fanout
violator at any corner in either mode; setup +44.5 ps (func, SS), hold
+2.2 ps (FF), 42 of 42 items. Its pending row was removed.

2 Model tolerance
=================

check-model's tolerance was the sum of terms measured once, by hand, on
r15. ``make model-tolerance`` now measures them on the final layout
(doc/integration.rst, section 8.3): it times the netlist and the model
again with every driver replaced by an ideal input transition, and the
layout in the router's own timer, and splits each port's difference into a
timer, a table and a driver term that add up to it. On r18::

  slow: input  drivers worst -15.843 ps at job_data[42] setup_rise_ps
  slow: input  tables  worst  -0.769 ps at llr_data[41] setup_fall_ps
  slow: input  timer   worst  -5.311 ps at rst_n setup_rise_ps
  slow: output drivers worst  -3.758 ps at scan_out[4] setup_fall_ps
  slow: output tables  worst  -0.869 ps at res_data[27] hold_rise_ps
  slow: output timer   worst  -0.448 ps at scan_out[10] setup_rise_ps
  slow: clock pins 3.758 ps; data pins 0.5911 ps per fF
  fast: input  drivers worst  -5.732 ps at job_data[42] setup_rise_ps
  fast: input  tables  worst  -0.429 ps at ahb_haddr[0] setup_fall_ps
  fast: input  timer   worst  -2.751 ps at res_ready hold_rise_ps
  fast: output drivers worst  -3.479 ps at scan_out[4] setup_rise_ps
  fast: output tables  worst  -0.532 ps at res_valid setup_rise_ps
  fast: output timer   worst  -0.274 ps at scan_out[4] setup_rise_ps
  fast: clock pins 3.479 ps; data pins 0.1091 ps per fF

The table term at FF outputs is 0.53 ps. r17's record took 3.6 ps for it,
measured with the drivers in place, so that figure held the clock term.
The clock term grew from 2.0 to 3.5 ps at FF: the model's ``clk`` pin, its
net up to the root buffer, holds 14.35 fF against 9.58 fF on r15. The
first run of the target, against the r15 figures that the check then held,
failed at both corners (``terms: FAIL``). The check now holds the larger
figure of r18 and of the pin trial below: 11.5 ps plus 0.60 ps per fF at SS
inputs and 5.5 ps at SS outputs, 8 ps plus 0.15 ps per fF and 4.5 ps at
FF. On r18 ``make check-model`` passes (largest share 87%, -3.90 of 4.5 ps
at ``scan_out[1]``, FF), and a copy of the fault ``model_arc_moved`` run by
hand on r18's SS model was found 24.8 ps apart against 20.90 ps allowed.

3 Trial: pins out of the corners after global placement
=======================================================

Global placement slides placed pins along their edge: on r17 it took 35
pins of the west edge to 4.1 to 7.4 um from the south-west corner (none in
the floorplan, 35 after the second global placement). A trial hook after
global placement moved each such pin back along its edge to 7.48 um, on its
own track, and the pins beyond it on by two tracks where they would have
stood closer: 58 pins moved by 3.36 um, and no pin stood nearer than
7.48 um to a corner from then on (floorplan check: pins PASS). The whole
flow ran again from synthesis (17 minutes on 8 threads). The layout came
out otherwise different: global-route overflow 6,689 (r17 6,274); the base
flow ended at setup -41.1 ps and hold -23.2 ps on its own extraction, and
the ECO repaired 53 slew nets (60 buffers) and 1,286 hold ends, in two
rounds. Sign-off (``--only electrical,slack,clocks``): electrical and slack
passed (setup +45.8 ps, hold +2.4 ps), but clocks failed::

  fail port_skew/func/SS/clk: 0.065644 ns (at most 0.05555),
       u_xbar.chan_ret_q[94]$_DFF_P_/CLK at 0.5478, mean 0.4821;
       1 of 268 port registers over

The trial was not taken. Instead the ECO's first round now moves the same
pins on the routed base layout of r17 (flow/pin_corners.tcl, sourced by
flow/eco.tcl after its incremental global route starts) and routes their
nets again with the nets of its repairs; the placement, the tree and every
other route stay as they were. On r17's base layout the ECO moved the 58
pins by 3.36 um and routed 2,156 nets again (2,098 and the 58 pin nets),
the detailed route ended with no violation, round 2 routed the same two
slew nets again alone, and the ECO's own timing ended as without the move
(setup +26.7 ps, hold +9.7 ps). The floorplan check now counts the pins near
the corners on the placed layout, where the ECO has not yet moved them, and
judges the distance on the final layout (``make own-checks``); the pending
row was removed. The trial's model terms are the second layout of
section 2.

4 Recorded and release runs
===========================

The checks that give the recorded figures (bench, size, placement,
routing, power, slack, exceptions and constrained) ran with ``--record``
on the working build (final DEF 44830a35) in 43 minutes, all passing, and
runs/signoff.csv was committed with their figures in 92ae8a0, release 1.0.

A clean clone of 0ab26b3 built the layout and the views with ``make
PNR_THREADS=8 handoff`` and the floorplan DEF: its final DEF was the working
build's (MD5 44830a35, base layout eb5d1df1 as in the working build) and
its nine views equalled the committed ones byte for byte. It was brought
to 92ae8a0 (the commits between add the views, the model check's
tolerance, documents and runs/signoff.csv) and ran ``make PNR_THREADS=8
SIGNOFF_WHOLE_JOBS=6 SIGNOFF_WHOLE_FLAGS=--release signoff``; the content
stamps matched, so it went on to the whole sign-off run under the release
bars and then the project's own checks.

4.1 Verdict
-----------

The release run took 87 minutes at -j 6 (02:20 to 03:47). Its verdict::

  SIGNOFF PASS pdec: 31 passed; not applicable: frozen, antenna, levels

Its lines, shortened::

  PASS  lock, rebuilt (9 of 9 views equal the build), size, structure,
        bench, design, placement, grid, crossings, equiv, lvs, macros,
        parasitics, corners, rtl, exceptions, constrained, sdc, routing
  PASS  electrical  13 of 13; worst slew 276 ps at rebuffer33904/A (SS,
                    at most 320), worst load 12.5 fF (at most 23.04)
  PASS  slack       42 of 42; setup +44.5 ps (func, SS), +246.2 ps (TT),
                    +317.5 ps (FF); hold +2.2 ps (FF, both modes),
                    +11.6 ps (SS), +11.4 ps (TT); shift setup +278.3 ps (SS)
  PASS  clocks      16 of 16; port skew of clk 22.5 ps at SS, 16.6 ps at
                    FF (at most 55.55); hclk 2.3 and 1.0 ps (at most 111.1);
                    register clock slew 34.3 ps at TT (at most 60)
  PASS  ir          VDD 0.866%, VSS 1.284% (at most 3%)
  PASS  power       94.68 mW, workload run, func, TT
  PASS  coverage    lines 99.853%, branches 99.302%
  PASS  mutants     27 of 30, 18 of 20 control
  PASS  gatesim     24 of 24
  PASS  drc         136 of 676 windows; 94,582 markers in 13 rules that
                    stock blocks break too, not judged
  PASS  goals       7 of 7; die_area_um2 65,741 (at most 65,744)
  PASS  faults      5 of 5, model_arc_moved among them
  PASS  record      22 of 22 within 2% of runs/signoff.csv

4.2 Own checks
--------------

The project's own checks ran in the same ``make signoff`` after the
sign-off run, in 18 minutes (03:47 to 04:05), and passed (``make`` exit
0). Their lines, shortened::

  check_layout: utilization: PASS: 46.0% of 57760 um2, die 512.800 x
                128.200 um at 4.000:1, core at 4.33:1
  check_layout: memories, halos, scan, layers: PASS
  check_layout: pins: PASS: 310 pins held to their edges, places and
                7.48 um from the die corners
  check_vt: PASS: SLVT 7.40% of 342494 cells, at most 25.00%
  clock report: clk late 474.3 - 579.8 ps (mean 499.6), port registers
                474.3 - 518.4 ps; hclk late 94.9 - 97.4 ps
  scan_chains: 16 chains traced, 20014 scan flops; flush exit 0
  x check: exit 0 on the RTL and the final netlist
  gl-bench: size and reset_core exit 0 on the final netlist
  check_sdc: PASS (largest difference 0.001 ps)
  check_model: timing: PASS (largest share of a tolerance 87%, -3.90 of
               4.5 ps at scan_out[1], FF); lef: PASS

``make model-tolerance`` on the working build, which holds the same
layout, passed: the terms of section 2 need no more than the check holds.

5 Against r15 and r17
=====================

Flow figures are from the flow's logs and flow/report_clock.tcl on the
final layout, sign-off figures from the release run.

==========================================  ===================  ===================  ===================
Figure                                      r15                  r17                  r18, release 1.0
==========================================  ===================  ===================  ===================
Die                                         493.737 x 133.154    512.800 x 128.200    as r17
                                            um, 3.71:1           um, 4.00:1
Global-route overflow before detailed       13,693 (r10)         6,274                as r17 (same base)
routing, against the 25% reserve
Hold cells at placement                     343                  278                  278
Hold cells after the tree                   4,685 (r10)          3,702                3,702
Hold cells on the global routes             7,990 (r10)          453                  453
Hold cells in the ECO                       2,539                1,037                1,035
Hold cells in the final netlist             15,630               5,461                5,459
clk register arrivals at SS, late           266.9 - 468.4 ps     474.2 - 577.6 ps     474.3 - 579.8 ps
clk register arrivals at FF, early          135.4 - 221.8 ps     226.1 - 292.9 ps     226.1 - 293.3 ps
clk port registers at SS, late              --                   474.2 - 518.4 ps     474.3 - 518.4 ps
clk port skew at SS (sign-off)              54.8 ps              22.6 ps              22.5 ps
Worst setup, func SS                        +61.1 ps             +44.5 ps             +44.5 ps
Worst hold, FF                              +9.3 ps              +2.3 ps              +2.2 ps
Worst slew at SS (limit 320 ps)             --                   524 ps (failed)      276 ps
ECO slew buffers                            60 on 28 nets        14 on 14 nets        14 on 14 nets, and
                                                                                      2 nets routed again
Nets that the ECO routes again              --                   2,098                2,156 and 2
Pins nearer than 7.48 um to a corner        0                    35                   0
Logic cells                                 141,732              136,064              136,062
Wire length (sign-off)                      2.20 m               2.77 m               2.77 m
Power, workload at TT                       89.71 mW             94.68 mW             94.68 mW
==========================================  ===================  ===================  ===================

r18 changes only the ECO, so every figure up to the routed base layout is
r17's. Against r15, hold at FF, setup at SS and power moved the wrong way
for the reasons that runs/r17_release.rst gives: the repairs pad only the
ends that miss their margin, the worst setup paths end at clock-gate
enables in a tree of higher latency, and the wire and the tree grew. The
ECO's own timing padded its hold ends to +9.7 ps, and sign-off reads the
worst 7.6 ps lower. r17's record gave 20 pins near the corner; the
floorplan check counts 35 on r17's placed layout.
