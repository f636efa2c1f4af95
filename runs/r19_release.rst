.. ==========================================================================
.. r19_release.rst : clock tree, repairs and power, release 1.1
.. ==========================================================================

==========================================
r19 Clock tree, repairs and power, 1.1
==========================================

r19 rebuilds the layout of release 1.0 (r18, commit 92ae8a0) on the same
RTL, outline and memory sites, with a new clock tree, the setup repairs
without their 30 ps margin and no new SLVT cells. Release 1.0's power run
gave 94.68 mW on the workload at TT: 35.0 mW of the specification's memory
figures, 25.74 mW of the memories' Liberty models and 33.94 mW in standard
cells, of which the clock tree took 12.50 mW. Release 1.1 aims at 88 mW and
keeps 20 ps of setup slack at sign-off. This record gives the trials behind
each change, the figures of 1.1 against 1.0, and what stays open.

All trials ran the flow of 1.0 with one change at a time from the placement
of 1.0, on 3 to 8 threads. The tree trials stopped after the tree step and
were judged on its estimate; the others ran to the ECO's final layout, and
the promising ones through the sign-off power and slack checks
(``signoff run --only power,slack``).

1 Clock tree
============

Release 1.0's tree had 2,363 buffers, 1,474 of them behind clock gates. It
aimed at the libraries' slew of 37.5 ps on every level, drove many of its
upper nets with one to four loads, took BUFx2 to BUFx4 of RVT for a third
of its buffers, and put a register behind eight to eleven levels. In trial
v1 a path from the root to a scheduler register 230 µm away still ran
through eight buffers, six of them at 51 to 63 ps each, and a BUFx4 took
65 ps to drive a single BUFx24 17 µm away. The tree trials, each on the
placement of 1.0, are given in the following table (the buffers of
``clk`` as the tree step built them, the latency of the tree step's
estimate at SS, and the clock power of the router's report at SS with its
default activity, which ranks trials only).

=====  ==========================================  =======  ===========  ========
Trial  Tree options against 1.0                    Buffers  Latency, ps  Clock mW
=====  ==========================================  =======  ===========  ========
1.0    skew bound 40 ps, builder's cells           2,365    443 to 464   14.2
v1     slew aim 60 ps on every level               1,593    417 to 446   11.6
v2     v1, clusters of 32 pins, 50 µm              1,820    476 to 511   11.6
v3     v1, clock gates copied near registers       1,465    424 to 453   12.0
v5     v1, clusters of 64 pins, 80 µm              1,735    444 to 477   11.3
v6     v1, BUFx12f tree, BUFx24 root               1,771    446 to 479   13.7
v7     v1, buffers at most 150 µm apart            1,699    435 to 457   13.0
v8     v1, insertion delays of gates ignored       1,451    321 to 886   16.1
v9     v1, buffers x6f to x24 only (RVT)           1,132    389 to 422   11.6
v10    v1, skew bound 60 ps                        1,169    340 to 384   10.1
v11    v9 and v10                                  928      352 to 399   10.8
v13    v11, clock gates copied near registers      1,277    366 to 397   11.6
v14    v11, buffers x12f to x24 only               888      356 to 400   11.1
v15    v11 in LVT                                  998      298 to 330   10.6
v16    v11 in SLVT                                 997      259 to 293   11.1
=====  ==========================================  =======  ===========  ========

A load ratio of 1.2 and a skew bound of 80 ps changed nothing against v1
and v11. The slew aim and the skew bound removed the padding, the buffer
list removed the weak levels, and LVT took 60 ps off every path. v15 is
the tree of 1.1; SLVT would have saved another 35 ps for more power and
1,000 SLVT cells. Copying the clock gates (v3, v13) added 164 to 236
gates and no latency, and the gates' enables were no longer the worst ends
once the tree was shorter, so the gates stay where the placer puts them.
Ignoring the gates' delays (v8) left 565 ps of skew.

2 Repairs
=========

2.1 Cells by step
-----------------

``make repair-report`` lists the cells that each saved stage adds,
removes and resizes by kind (scripts/cells_by_step.py). Release 1.0's
table, from its build, is given first.

========================  ========  =======  =========  ======  =====  =====  =======  =======  ========  =======  ======
Step                      Rebuffer  Rebuilt  Slew/load    Hold   Tree  Ports  Removed  Resized  Vt swaps    Logic  SLVT %
========================  ========  =======  =========  ======  =====  =====  =======  =======  ========  =======  ======
Global placement            12,426        0          0       0      0    267      590    5,676    17,285  118,707    7.74
Slew and load repair             0        0      5,834       0      0      0        1    1,089       838  124,540    8.11
Timing repair, placement     4,977    1,587          0     278      0      0    6,215   14,633    14,771  125,167    6.64
Tree and its repairs         3,074    1,732        415   3,702  2,363      0    3,808    8,920    10,681  132,645    5.54
Repairs, global routes       1,422      494        962     453      0      0      963    4,743     4,907  135,013    7.68
ECO                              0        0         14   1,035      0      0        0        0         0  136,062    7.62
========================  ========  =======  =========  ======  =====  =====  =======  =======  ========  =======  ======

Release 1.1's table (the tree column holds the ten memory clock buffers
too):

========================  ========  =======  =========  ======  =====  =====  =======  =======  ========  =======  ======
Step                      Rebuffer  Rebuilt  Slew/load    Hold   Tree  Ports  Removed  Resized  Vt swaps    Logic  SLVT %
========================  ========  =======  =========  ======  =====  =====  =======  =======  ========  =======  ======
Global placement            11,997        0          0       0      0    267      676    5,610    12,356  118,192    0.38
Slew and load repair             0        0      5,551       0      0      0        2    1,133       658  123,741    0.36
Timing repair, placement     4,391    2,089          0     210      0      0    5,465   15,510     9,593  124,966    0.18
Tree and its repairs         1,583    1,456      1,282   2,358    944      0    2,943    9,409     7,589  129,646    0.14
Repairs, global routes       1,295        0        896     908      0      0      618    5,166     3,305  132,127    0.13
ECO                            732        0         55   1,044      0      0        0        0         0  133,958    0.47
========================  ========  =======  =========  ======  =====  =====  =======  =======  ========  =======  ======

Timing-driven global placement adds the most: it buffers and sizes twice on
its way and keeps what it added (12,426 buffers and inverters in 1.0). A
trial that kept none of it (f3) left the slew repair after placement to add
14,298 buffers and the timing repair 7,119 more, and ended with more logic
cells than 1.0 (134,193) and a clk port register spread of 81 ps, so the
placer keeps its repairs.

Many slew, load and placement buffers serve the netlist's high-fanout
nets. Beside ``scan_en`` and the clocks, synthesis drives 51 nets of over
256 loads, 151 of 65 to 256 and 522 of 33 to 64, each from a single cell
such as BUFx24, INVx11 or AND2x6, most of them SLVT. The repairs split each
into a tree of buffers. Long nets across the die take the 150 µm wire
buffers (max_length), 396 in 1.0.

The setup repairs aimed 30 ps past the limit in 1.0, and the SLVT cells
that they drew stayed (4,082 rebuffers and 880 rebuilt gates in SLVT at
the end of 1.0). Without the margin the repair after the tree added 2,676
rebuffers and the one on the global routes 1,176 (trial f2), against
3,074 and 1,422; with SLVT barred as well, 1,583 and 1,295 (r19), while
the slew and long-wire repair after the tree rose from 415 to 1,282
buffers.

2.2 Estimate against the extracted layout
-----------------------------------------

``make repair-report`` also writes the 100 worst setup ends on the global
routes and the 100 worst once routed and extracted, each with its slack in
the other and the change of its data arrival and required time
(scripts/estimate_table.tcl, summarized by scripts/estimate_errors.py). A
negative error is an end whose slack the estimate overstated.

============  ========  ======  =========  =========  ======================  ============  =============
Layout, set   Ends      Worst   Worst      Error min  Error median, max       Overstated    Arrival,
              paired    on GR   extracted                                     by 5/10/20    required
============  ========  ======  =========  =========  ======================  ============  =============
1.0, GR       94        -3.5    +34.1      -29.0      +55.4, +150.8           1, 1, 1       --
1.0, extr.    100       -3.5    +34.1      -29.0      +1.6, +64.2             20, 13, 1     --
1.1, GR       96        -107.8  +19.3      +11.3      +102.1, +166.2          0, 0, 0       -82.5, +22.4
1.1, extr.    100       -8.1    +19.3      -18.1      +3.8, +38.1             8, 1, 0       +11.6, +16.7
============  ========  ======  =========  =========  ======================  ============  =============

(slacks and errors in ps at SS; GR: the 100 worst ends on the global
routes, extr.: the 100 worst once extracted; ends paired: those that lie in
the other's 5,000 worst; the last column gives the median change of data
arrival and required time, which the 1.0 table did not split.)

In 1.0 the estimate was close for the ends that mattered: the median error
of the extracted layout's worst ends was +1.6 ps, and one end (a clock-gate
enable) lost 29 ps. The 30 ps margin sat on top of that and gave the worst
ends on the global routes up to 150 ps more than they needed once
extracted. In 1.1 the estimate is pessimistic where it is worst: the ends
at down to -107.8 ps on the global routes gained 11 to 166 ps once
extracted, because their data arrived a median of 82.5 ps earlier on the
detailed routes than on the global routes made again after the repairs. The
extracted layout's worst ends lost at most 18.1 ps against the estimate,
one of them over 10 ps, and the extracted layout met setup by 19.3 ps
before the ECO. So no margin is kept on the global routes. The ECO, which
times the extracted layout, repairs setup to 20 ps, the guard band of
1.1, with 732 buffers on the r19 layout. In trial q1 the extracted layout's
worst ends had lost up to 63.8 ps, most of it in data arrival on engine
paths through the crowded middle of the die, and the layout missed the
guard band at sign-off (+17.9 ps) with the ECO's earlier margin of 10 ps.

2.3 Power recovery
------------------

The flow's power recovery (``repair_timing -recover_power``) was tried at
three places. Inside the repair on the global routes (p1) and first in the
step after it (p5), every move was taken back and nothing changed: the
estimate on the global routes read up to -109 ps once the routes of the
repaired nets were made again. After the ECO, on the extracted layout
with cells held to their footprints, it found no move. On a copy of p1's
tree step it resized 51,073 cells, 1,940 of them out of SLVT, and cut the
router's power estimate at SS by 4.4%; on the tree step of r19, which
holds almost no SLVT cell, every move was taken back. No recovery stands
in the flow. Barring SLVT before the ECO took the SLVT cells from 7.62% to
0.47% of the logic cells; the ECO's setup repair added 457 of the 625
left.

3 Wire and overflow
===================

Placement changes were judged on the global route, as given in the
following table (wire of the first global route; overflow of that route
against the platform's 25% reserve; clk port register spread on the
flow's extraction of the final layout).

=====  ================================  ========  ========  ============  ==============
Trial  Change                            Wire, m   Overflow  Port spread   Sign-off
=====  ================================  ========  ========  ============  ==============
1.0    r18                               3.155     6,274     44 ps         94.68 mW
p1     v11 tree, margin 0                3.134     4,817     53 ps         91.13 mW,
                                                                           +26.4 ps setup
p2     p1, placer's routing target 1.0   2.765     4,438     99 ps         90.20 mW,
       (1.0 used 0.75)                                                     +29.3 ps setup
p3     p1, placement density 0.60        3.034     30,708    --            --
p4     p1, registers lined up for their  3.246     3,403     65 ps         --
       clock by placement
q1     v15 tree, margin 0                3.127     6,145     34 ps         +17.9 ps setup
q2     q1, placer's routing target 1.0   2.751     4,792     125 ps        --
q3     q1, no new SLVT cells             3.153     2,458     44 ps         --
r19    q3 without the trial's empty      3.153     2,458     46 ps         90.79 mW,
       power recovery, ECO to 20 ps                                        +32.0 ps setup
=====  ================================  ========  ========  ============  ==============

The placer's full routing target (p2, q2) cut the wire by 12% and the
power by 0.9 mW, but their clk port registers lay up to 68 and 97 ps from
their mean on the flow's extraction, against the limit of 55.55 ps. A
density of 0.60 packed the middle
of the die and overflowed five times as much. Lining registers up for
their clock left setup 40 ps short before the ECO. So the placement of 1.0
stays, and the overflow stands as an open item at 2,458 (first global
route), down from 6,274.

4 Release 1.1 against 1.0
=========================

The figures of release 1.1 against those of 1.0 are given in the
following table. Power is grouped by instance name and cell over the
sign-off power check's instance table; cells by step are in section 2.1.

============================================  ======================  ======================
Figure                                        1.0 (r18)               1.1 (r19)
============================================  ======================  ======================
Power, workload at TT                         94.68 mW                90.79 mW
Memories, Liberty and specification           25.74 + 35.0 mW         25.74 + 35.0 mW
Clock tree buffers                            2,363, 12.50 mW         944, 8.67 mW
  leaves, levels above                        --                      732, 7.18 mW; 202,
                                                                      1.34 mW
Flip-flops                                    20,018, 12.07 mW        20,018, 12.16 mW
Clock gates                                   1,887, 1.23 mW          1,887, 1.12 mW
Other logic                                   4.56 mW                 4.35 mW
Repair buffers and inverters (rebuffer)       16,278, 2.37 mW         15,221, 2.14 mW
Slew, load and long-wire buffers              5,404, 1.02 mW          6,620, 1.44 mW
Rebuilt gates, hold cells                     0.13, 0.06 mW           0.12, 0.05 mW
Tree latency at SS, flow's extraction         474.3 to 579.8 ps,      322.6 to 410.2 ps,
                                              mean 499.6 ps           mean 360.4 ps
clk port skew, sign-off, SS and FF            22.5, 16.6 ps           23.7, 23.2 ps
Wire length, sign-off                         2.77 m                  2.78 m
Overflow of the first global route            6,274                   2,458
Worst setup, func SS, sign-off                +44.5 ps                +32.0 ps
Worst hold, FF, sign-off                      +2.2 ps                 +4.8 ps
SLVT, all instances and logic cells           7.40%, 7.62%            0.39%, 0.47%
Hold cells, final netlist                     5,459                   4,510
Logic cells                                   136,062                 133,958
CI run, clean clone                           752 s                   956 s, beside the release run
============================================  ======================  ======================

The aims of the work against their figures:

==========================================  ==================  ==========================
Aim                                         Bound               1.1
==========================================  ==================  ==========================
Mean register latency at SS                 <= 400 ps           360.4 ps (flow's
                                                                extraction)
Tree buffers                                <= 1,300            934 and 10 memory buffers
Tree buffer power                           <= 7.0 mW           8.67 mW, missed
clk and hclk port skew                      >= 10 ps inside     clk 23.7 ps at SS and 23.2 at FF
                                                                against 55.55 ps; hclk 1.2
                                                                and 1.9 ps against 111.1
                                            the limit
Clock-gate enables not the worst ends       --                  worst end a sorter
                                                                register (+32.0 ps); two
                                                                gate enables next (+35.1,
                                                                +35.7 ps)
Logic cells                                 <= 122,000          133,958, missed
SLVT share of logic cells                   <= 4%               0.47%
Power (goal)                                <= 88.0 mW          90.79 mW, missed, pending
Setup slack (goal)                          >= 20 ps            +32.0 ps
==========================================  ==================  ==========================


The release run of 1.1 ran ``make PNR_THREADS=8 SIGNOFF_WHOLE_JOBS=6
SIGNOFF_WHOLE_FLAGS=--release signoff`` in a clean clone of 6c84e74,
brought to 50756fa before the sign-off step, and built the same final
DEF as the working build (MD5 7d5635de). Its last lines::

  PASS  clocks       16 of 16 items passed, 4118 s
  PASS  drc          3 of 3 items passed, 5445 s
  PASS  mutants      2 of 2 items passed, 5581 s
  FAIL  goals        8 of 9 items passed, 0 s
          fail power_mw: 90.789 (at most 88) [open: 90.79 mW on the ...
  SIGNOFF FAIL pdec (not signed off): 30 passed; failed: goals; not
  applicable: frozen, antenna, levels

and from its report: clk port skew 23.7 ps at SS, 23.7 ps at TT and
23.2 ps at FF (hclk 1.2, 1.6 and 1.9 ps), register clock slew 49.8 ps at
TT, worst data slew 275 ps at SS against 320 ps, IR drop 0.81% on VDD and
1.04% on VSS, coverage 99.853% of lines and 99.302% of branches, mutants
27 of 30 and 18 of 20, gate-level runs 24 of 24, DRC on 136 of 676
windows with 96,689 markers in 14 rules that stock blocks break too
(94,582 in 13 on 1.0), faults 5 of 5, record 22 of 22. The project's own
checks ran in the same clone and all passed: the floorplan check with the
pins' corner distance, SLVT 0.39% of all instances (0.47% of the logic
cells), the scan flush of 16 chains and 20,014 flops, the X check, the two
gate-level bench runs, check-sdc and check-model.

5 Open after r19
================

- Power, 90.79 mW against the goal of 88.0 mW (signoff/pending), and the
  tree buffers' 8.67 mW against the aim of 7.0 mW. Of the standard cells'
  30.04 mW, the flip-flops take 12.16 mW, almost all of it their own clock
  power, and the tree's 732 leaf buffers 7.18 mW, 5.23 mW of it switching
  their nets' pin and wire capacitance. The attempts that were made are in
  sections 1 to 3; clock gating of more registers would need the frozen
  RTL or synthesis to change.
- Logic cells, 133,958 against the aim of 122,000 (section 2.1).
- The overflow of 2,458 tracks against the platform's reserve.
- No power recovery stands in the flow (section 2.3).
- Hold at FF, +4.8 ps, met but thin.

