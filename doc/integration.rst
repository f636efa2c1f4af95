.. ==========================================================================
.. integration.rst : integration notes for the chip team
.. ==========================================================================

===============================
Arica-PDEC integration notes
===============================

1 Scope
=======

These notes give what a chip team needs to place, connect, time, power and
test ``pdec`` at the top level. The function, ports, formats and registers
are specified in the Arica-PDEC interface specification, and the
floorplan, clocking, resets and test in the Arica-PDEC plan. Every figure
below comes from the layout of release 1.1, its sign-off runs r19
(runs/r19_release.rst) or the project's own checks on the same layout,
unless another run is named.

2 Deliverables
==============

``make handoff`` writes the hand-off set to ``build/pdec/handoff`` from the
final layout (``build/pdec/orfs/results/asap7/pdec/eco``). The views that a
chip team reads without the layout itself are also committed in ``views/``;
the sign-off run compares each with the build's copy, the Liberty models to
1% or 0.5 ps and the other files byte for byte (``[[rebuilt]]`` of
signoff/pdec.toml), and ``make views`` copies a new build's views there for
a commit. Each view starts with a header that names its generator, the make
target and script, and the layout that it came from, the final DEF and its
MD5, and holds no date: the same layout gives the same bytes (r15, built
three times, on one and on three threads). The flow gave the same base
layout on 7 and on 8 threads and from clean clones (r16, r17), and the same
final DEF of release 1.0 (MD5 44830a35, r18) and of release 1.1 (MD5
7d5635de, r19) in the working build and in the release run's clean clone. The files are given in the following
table.

=========================  =====  ==========================================
File                       Kept   Contents
=========================  =====  ==========================================
pdec.lef                   views  Abstract: outline, signal and supply pins,
                                  obstructions over M1 to M9 and the Vt
                                  layers across the whole outline
pdec_slow.lib              views  Timing model at SS, mission mode
pdec_fast.lib              views  Timing model at FF, mission mode
pdec_pins.csv              views  Pin order: port, direction, edge, layer
                                  and the pin's center in um
pdec_sram_power.csv        views  Power figure of each memory that the
                                  sign-off power and drop checks used
pdec_func_slow.sdc,        views  Constraints of the mission mode at SS and
pdec_func_fast.sdc                FF that stand alone (section 5.1)
pdec_shift_slow.sdc,       views  Constraints of the scan shift mode at SS
pdec_shift_fast.sdc               and FF that stand alone
6_final.gds                build  Layout, standard cells merged, memories as
                                  the kit's abstract views
6_final.v                  build  Final netlist, scan chains and tree
                                  included
6_final.spef               build  Parasitics extracted from the final layout
=========================  =====  ==========================================

Release 1.2 adds JOBS_FAILED to the layout of release 1.1 as a functional
ECO (plan, section 8). ``make feco-handoff`` writes its hand-off set to
``build/feco/handoff`` from the ECO's final layout
(``build/pdec/orfs/results/asap7/pdec/feco``, final DEF MD5 78b20de2), and
``make feco-views`` copies its views into ``eco/views``, which the ECO's
sign-off configuration compares. ``views/`` keeps the views of release
1.1. The abstract and the pin order of the two releases are the same but
for their headers, the clock arrivals of the hand-off constraints differ
by under 1 ps, and the timing models by fractions of a picosecond and of a
femtofarad (a new input load of the AHB-Lite address pins' first gates).
The ECO keeps every port's input buffer, so no port drives a new cell
directly.

The use of each file is given in the following table.

==========================================  ================================
Use                                         Files
==========================================  ================================
Placement and routing of the block at the   pdec.lef; pdec_pins.csv for pin
top (abstract)                              planning
Chip-level timing with the block as one     pdec_slow.lib for setup,
cell, mission mode                          pdec_fast.lib for hold, under
                                            the chip's own constraints
                                            (section 8.4)
Chip-level flat timing, and any timing in   6_final.v, 6_final.spef
the scan shift mode
Block-level timing: the block alone under   6_final.v, 6_final.spef and
the constraints that it was closed to       pdec_MODE_CORNER.sdc
Layout merge, chip DRC and LVS              6_final.gds, pdec.lef
Power and drop budgets of the top           pdec_sram_power.csv, section 6
Gate-level simulation, scan                 6_final.v, section 7
==========================================  ================================

Each timing model is written in a session that loads one corner only, so
the fast model carries the fast corner's clock-to-output delays. The
models are written with the clocks propagated, a source latency of 0 and
no driving cell on the inputs, so the top adds its own clock latency and
drivers. ``make check-model`` compares them and the abstract with the
layout (section 8).

3 Outline and pins
==================

The block is 512.800 um wide and 128.200 um high (65,741 um2, 4:1), with
the origin at its south-west corner. Its core is 499.824 x 115.560 um,
inset 6.48 um from the west edge and 6.21 um from the south edge, which
leaves 6.21 to 6.50 um on every side for the supply ring. Edges and places
below are given for the block in R0.

The 310 signal pins are placed by interface, 142 on the north edge on M5,
69 on the south edge on M5 and 99 on the west edge on M4, as shown in the
following table. The east edge has no pin.

==============================  ======  ==================================
Ports                           Edge    Place, x or y in um
==============================  ======  ==================================
clk, rst_n                      North   x 255.47 to 255.56
job_*                           North   x 208.43 to 230.32
llr_*                           North   x 232.43 to 253.16
res_*                           South   x 257.48 to 260.75
scan_*                          South   x 307.69 to 410.22
ahb_*, hclk, hresetn            West    y 7.50 to 111.76
==============================  ======  ==================================

The 20 west-edge inputs that the block leaves unread (``ahb_hburst``,
``ahb_hprot``, ``ahb_htrans[0]``, ``ahb_hwdata[15:10]`` and
``ahb_hwdata[31:26]``) stand at y 108.11 to 111.76 um, just north of the
connected AHB-Lite pins. They connect to nothing inside the block, and the
top may tie them to any level. Every pin keeps at least 7.48 um from the
die corners. Global placement slides placed pins along their edge, and it
took 35 connected AHB-Lite pins at the south end of the west edge to 4.1 to
7.4 um from the south-west corner; the ECO moves them back, with the pins
beyond them (58 pins by 3.36 um), and routes their nets again.

Signals use M2 to M7 inside the block. M8 and M9 carry only the supply.
The abstract obstructs M1 to M9 and the threshold-voltage layers over the
whole outline, so the top routes no wire over the block.

4 Clocks
========

``clk`` (1.111 ns, 900 MHz) and ``hclk`` (2.222 ns, 450 MHz) are
asynchronous to each other and meet only in the control unit, through
two-stage synchronizers. The top must declare them asynchronous.

The clock insertion delay from each clock pin to the registers on the
extracted layout is given in the following table (flow/report_clock.tcl,
release 1.1, with the 5% derates).

======  ===========  ===========  ========  ===========  ===========
Clock   Corner       Registers    Mean      Earliest     Latest
======  ===========  ===========  ========  ===========  ===========
clk     SS, late     19,946       360.4 ps  322.6 ps     410.2 ps
clk     FF, early    19,946       190.2 ps  164.5 ps     231.0 ps
hclk    SS, late     72           81.3 ps   80.2 ps      82.7 ps
hclk    FF, early    72           36.2 ps   34.4 ps      38.4 ps
======  ===========  ===========  ========  ===========  ===========

The memories' clock pins are reached 12.7 to 83.4 ps ahead of the mean at
SS, each through a clock buffer of its own. The tree is about 140 ps
shorter than in release 1.0 (499.6 ps mean at SS), so a top that was
balanced to 1.0's models must be balanced again. The port budgets of section
6.8 of the plan count from the mean arrival at the registers. The models
are written with the tree propagated, so their arcs count from the clock
pins. The registers on a port path of ``clk`` arrive within 336.7 to
382.3 ps at SS (flow/report_clock.tcl); the sign-off clocks check gives
a port skew of 23.7 ps at SS and 23.2 ps at FF for ``clk`` (1.2 and
1.9 ps for ``hclk``) against its limit of 55.55 ps (111.1 ps).

5 Timing at the ports
=====================

The budgets that the block was closed to are those of section 6.8 of the
plan: 500 ps of the ``clk`` period outside the block on ``llr_*``,
``job_*`` and ``scan_*`` bits 0 to 14, 445 ps on ``res_*``, and 1,220 ps
of the ``hclk`` period on ``ahb_*``, ``hresetn`` and scan bit 15, each
with a minimum of 0. Every input was timed with a BUFx4 driver and every
output into 5 fF, or 10 fF on the AHB-Lite outputs. With these budgets,
5% derates on cells and wires and 10% on the memories, the worst setup
slack was +32.0 ps (mission mode, SS) and the worst hold slack +4.8 ps
(FF, both modes), in the recorded run of release 1.1 (r19).

``rst_n`` is asserted without a clock and released through the core's
synchronizer, and is bounded by a maximum delay of 1.111 ns only.
``hresetn`` is used as delivered: the top must release it synchronously
to ``hclk`` within its budget (plan, section 7.1), and the block's
behaviour under it is given in section 7.2 of the interface
specification.
``scan_en`` and ``scan_mode`` are held at 0 in the mission mode and at 1 in
the shift mode. The shift mode keeps the budgets of the mission mode.

5.1 Hand-off constraints
------------------------

The flow's constraints (``constraints/*.sdc``) count each budget from the
mean clock arrival at the registers through the sign-off command's helper
``/opt/signoff/sdc.tcl``, which names the register nearest the mean as the
``-reference_pin`` of every port delay; a chip team has no such file. The
hand-off files ``pdec_MODE_CORNER.sdc`` stand alone instead. ``make
handoff`` writes them (``scripts/handoff_sdc.tcl`` in OpenSTA): it reads
the flow's constraints of the mode on the final netlist and parasitics at
one corner, and writes them out again with that register's clock arrival
at the corner added to each delay as a number. OpenSTA counts a delay with
a reference pin from the register's late arrival for setup and its early
arrival for hold, at inputs and outputs alike, so an input delay gains the
arrival and an output delay loses it. Drivers (BUFx4), loads, case
analysis, exceptions and derates are those of the flow's files, and the
clocks are propagated. The reference arrivals of the released layout are
given in the following table; a new layout gives new numbers.

=====  ======  =====  ==================================================  ==========  ==========
Mode   Corner  Clock  Register (clock pin)                                Early       Late
=====  ======  =====  ==================================================  ==========  ==========
func   SS      clk    u_engine0.u_list.l2_q[73]$_DFFE_PP_                 307.854 ps  360.836 ps
func   SS      hclk   u_ctl.hold_index[3]$_DFFE_PP_                       63.889 ps   81.703 ps
func   FF      clk    u_fsb.info_map[969]$_DFFE_PP_                       190.259 ps  220.812 ps
func   FF      hclk   u_ctl.ahb_hrdata[14]$_DFFE_PP_                      35.933 ps   45.023 ps
shift  SS      clk    u_sort_arb.u_sorter0.stage2_metric_q[7]$_DFF_P_     314.768 ps  369.060 ps
shift  SS      hclk   u_ctl.ack_low[1]$_SDFF_PP0_                         65.941 ps   80.543 ps
shift  FF      clk    u_sort_arb.u_sorter0.stage1_metric_q[87]$_DFF_P_    196.461 ps  227.185 ps
shift  FF      hclk   u_ctl.ack_low[1]$_SDFF_PP0_                         38.262 ps   45.658 ps
=====  ======  =====  ==================================================  ==========  ==========

``make check-sdc`` reads each file in ``sta`` with the final netlist and
parasitics and requires that it prints no warning or error while doing so,
and that every port's worst setup and hold slack, for a rising and a falling
transition, equals the slack under the flow's own constraints within
0.01 ps. The files hold the arrivals to 0.001 ps and the slacks are
compared to 0.001 ps, so the two roundings give at most 0.002 ps. On the
layout of release 1.1 all four files read with no message, and the largest
difference in any mode, corner, port and transition was 0.002 ps (r19, on
the working build; 0.001 ps on release 1.0).

6 Supply
========

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are the M9
straps, 1.6 um wide at a pitch of 7.2 um from north to south, and the M9
sides of the 1.6 um ring in the core margin (72 shapes of VDD and 71 of
VSS); the ring's north and south sides are on M8. The top feeds them on
M9.

The sign-off power check gave 90.79 mW on the bench's sustained workload
at TT, in the mission mode at the signed-off periods (94.68 mW in release
1.0). The memories are
counted by what their Liberty views and the specification's figures give,
5 mW for each fakeram7_64x256 (five of them) and 2 mW for each
fakeram_256x64 (five), 35.0 mW in all, so the total is an estimate;
``pdec_sram_power.csv`` lists the figure of each memory instance. The static drop
inside the block at that power was 0.81% of the supply on VDD and 1.04%
on VSS (r19), with ideal supplies at every pin shape, against a limit of 3% for
the block. The top's own drop adds to these, so the top's budget is 3%
less the block's share.

7 Test
======

In shift mode ``scan_mode`` and ``scan_en`` are both 1, every clock gate is
open, ``rst_n`` reaches the core without its synchronizer, and both clocks
run at 10 ns. The 16 chains are given in the following table (the
project's chain report on the final netlist of release 1.1, which has the
lengths and inversions of release 1.0's, and on that of release 1.2, whose
ECO put its 32 new flip-flops on chains 0 to 3). Each runs from
``scan_in[i]`` to ``scan_out[i]``. The kit's scan flip-flop has an inverted
output only, so a chain with an odd count of inversions delivers its data
inverted.

======  =====  ======  ==========  ==========  ===========
Chain   Clock  Flops   Inverts     Flops 1.2   Inverts 1.2
======  =====  ======  ==========  ==========  ===========
0       clk    1,329   yes         1,338       no
1       clk    1,330   no          1,338       no
2       clk    1,329   yes         1,338       no
3       clk    1,330   no          1,336       no
4       clk    1,330   no          1,330       no
5       clk    1,329   yes         1,329       yes
6       clk    1,330   no          1,330       no
7       clk    1,329   yes         1,329       yes
8       clk    1,330   no          1,330       no
9       clk    1,330   no          1,330       no
10      clk    1,329   yes         1,329       yes
11      clk    1,330   no          1,330       no
12      clk    1,329   yes         1,329       yes
13      clk    1,330   no          1,330       no
14      clk    1,330   no          1,330       no
15      hclk   70      no          70          no
======  =====  ======  ==========  ==========  ===========

20,014 scan flip-flops are on the chains. The four flip-flops of the two
reset synchronizers have no scan twin in the kit and stay out of them. A
shift simulation of the project's own pushed a pattern through every chain
of the final netlist (``make scan-flush``). No ATPG patterns are
delivered, and no fault coverage has been measured.

8 Views against the layout
==========================

The sign-off command does not judge a block's timing model or abstract
against its layout, so ``make check-model`` does, as one of the project's
own checks (``make own-checks``, and so ``make signoff``).

8.1 What is compared
--------------------

At SS and at FF, the timing model as the one cell of a wrapper netlist and
the final netlist with its parasitics are timed in OpenSTA under the same
constraints: the corner's ``pdec_func_CORNER.sdc`` and
``scripts/check_model_reset.sdc`` (section 8.2). For every signal port, the
worst setup and the worst hold slack of a rising and of a falling
transition at the port are taken from each. At an input they measure the
model's setup and hold arcs, at an output its longest and shortest
clock-to-output arcs. Each port must exist in both with the same
direction, a path must run through it in both or in neither (the unread
inputs, and ``scan_en`` and ``scan_mode``, which the mission mode holds,
have none), and the two slacks must differ by no more than the tolerance of
section 8.3.

The abstract is compared with the final DEF: the size and origin of the
outline; every pin's name, direction and use, and each of its shapes by
layer and rectangle to 1 nm; every layer that the DEF routes on, which the
abstract must obstruct over all of that wiring; and the pin table, whose
every row must be the center of one of the pin's DEF shapes.

8.2 The core reset
------------------

The hand-off constraints bound ``rst_n`` by a maximum delay of 1.111 ns
that ignores clock latency. The model's setup arcs of ``rst_n``, to ``clk``
and ``hclk``, hold the clock latency inside the block, so under that bound a
timer reads the latency as slack: on r15 the model gave ``rst_n`` 230.0 ps
more setup slack than the layout at SS, and 130.4 ps more at FF. The check
times ``rst_n`` in both designs as the input of a virtual clock of
1.111 ns instead, which no exception names. At the top, time ``rst_n``
with the model as an input clocked against ``clk`` and ``hclk``, or on the
flat netlist under the block's own bound.

8.3 Tolerance
-------------

The two timings differ in three ways, which ``make model-tolerance``
measures on the final layout. It times the final netlist with its
parasitics (A) and the model in its wrapper (B) under the hand-off
constraints, as the check does, then both again under a copy of the
constraints in which every input has an ideal transition in place of its
driver (C and D), and the final layout in the router's own timer under that
copy (E). For every port and check it splits the difference B - A that the
check judges into three terms, which add up to it:

* Timer, E - C: the router wrote the models from its own timing, and
  OpenSTA times both designs here; their flat timings of the same netlist
  and parasitics differ by this much.
* Tables, D - E: the model against the router's flat timing that it came
  from, with ideal port transitions; the model is read between its index
  points.
* Drivers, (B - D) - (A - C): what the drivers do to the model, less what
  they do to the netlist. The drivers of ``clk`` and ``hclk`` see the
  model's lumped pin capacitance, not the clock net's wire, which shifts
  every port alike (the clock term, the largest driver term at an output);
  an input's driver also sees its own pin's capacitance, which holds the
  pin's wire, lumped (the data term, what an input's driver term has beyond
  the clock term, per fF of the model's pin capacitance).

Derates and loads add nothing: the clock-to-output arcs hold no derate and
take the constraints' 5% as a cell, as the flat timing takes it on the same
path; the setup and hold arcs already hold the block's derates, and no check
takes a delay derate; an output's capacitance in the model is the wire
inside the block, which the model's tables count as load, as the flat
timing does.

The worst cases fall on different ports; the tolerance is the sum of the
worst timer, table and clock terms, and the data term per fF, each rounded
up to the next 0.5 ps (0.05 ps per fF) above the sum. The following table
gives the worst terms of release 1.0's layout (run r18), of a trial layout
of the same RTL (r18's trial with its pins moved out of the corners,
runs/r18_release.rst) and of release 1.1's layout (run r19), at SS and FF:

==========================  ====================  ====================  ====================
Term                        r18, SS / FF          trial, SS / FF        r19, SS / FF
==========================  ====================  ====================  ====================
Timer, inputs               5.31 / 2.75 ps        7.06 / 4.46 ps        5.67 / 4.00 ps
Tables, inputs              0.77 / 0.43 ps        0.73 / 0.43 ps        0.79 / 0.44 ps
Timer, outputs              0.45 / 0.27 ps        0.51 / 0.29 ps        0.38 / 0.28 ps
Tables, outputs             0.87 / 0.53 ps        0.84 / 0.36 ps        1.15 / 0.59 ps
Clock pins                  3.76 / 3.48 ps        3.35 / 3.07 ps        2.14 / 2.44 ps
Data pins                   0.59 / 0.11 ps/fF     0.23 / 0.07 ps/fF     0.51 / 0.14 ps/fF
Derived: inputs             10.0 / 7.0 ps         11.5 / 8.0 ps         9.0 / 7.0 ps
  plus, per fF              0.60 / 0.15 ps        0.25 / 0.10 ps        0.55 / 0.15 ps
Derived: outputs            5.5 / 4.5 ps          5.0 / 4.0 ps          4.0 / 3.5 ps
==========================  ====================  ====================  ====================

The check holds the larger figure of the two layouts of release 1.0: an
input may differ by 11.5 ps plus 0.60 ps per fF of its model capacitance
at SS, and by 8 ps plus 0.15 ps per fF at FF; an output by 5.5 ps at SS
and 4.5 ps at FF. Every term measured on release 1.1's layout lies within
these (``make model-tolerance``, r19), so they stand unchanged, and
``make check-model`` passes on that layout (its largest share of a
tolerance is 2.98 ps of 4.5 ps, 66%, at the FF output ``res_data[25]``). On release
1.0's layout the tolerances of the 197 timed inputs ran from 12.13 to
25.78 ps at SS and from 8.17 to 11.58 ps at FF (``ahb_haddr[15]`` to
``job_data[18]``). ``make model-tolerance`` fails where the terms measured
on a layout need more than the check holds.

The figures moved since they were first derived on r15 (10 ps plus 0.3 ps
per fF and 5 ps at SS, 6 ps plus 0.25 ps per fF and 3.5 ps at FF, measured
by hand). The clock term grew from 2.1 and 2.0 ps to 3.76 and 3.48 ps: the
``clk`` pin's capacitance in the model, the pin's net up to the root buffer,
is 14.35 fF on r18 against 9.58 fF on r15, since the tree's trunk rule now
starts at the port. The data term at SS grew from 0.24 to 0.59 ps per fF,
set by ``job_data[42]`` (20.4 fF). On r17, the r15 figures failed at FF
outputs by up to 0.40 ps. The record of r17 took 3.6 ps of that for the
table term; it was measured with the drivers in place and so held the clock
term, and the table term measured apart is 0.53 ps on r18.

A model that is off by more than its tolerance at any port and transition
fails: ``make check-model`` prints the port and ``check_model: timing:
FAIL``. The sign-off run's fault ``model_arc_moved`` moves the setup arc of
``llr_valid`` in the SS model 25 ps late; on r18 the check finds it 24.8 ps
apart, against 20.90 ps allowed (a copy of the fault run by hand on the
release layout's model).

8.4 Using the models
--------------------

* The models are of the mission mode: ``scan_en`` and ``scan_mode`` have
  no arc. Time the scan shift mode on the flat netlist with
  ``pdec_shift_CORNER.sdc``.
* Apply the chip's cell delay derates to the model as to any cell; they
  scale the clock-to-output arcs only, as in the block's own timing.
* Time ``rst_n`` as a clocked input (section 8.2).
* The model writer leaves path exceptions with ``-through`` or ``-to`` out of the
  models, and warns that they may be too tight. In this block those are
  the bounds between ``clk`` and ``hclk`` inside the control unit, which
  no port arc crosses.

8.5 Results on release 1.1
--------------------------

``make check-model`` passes on the layout of release 1.1 (run r19) at SS
and FF. The worst difference of each interface group, the
model's slack less the layout's, is given in the following table at SS and
FF, in ps; a negative figure is a model more pessimistic than the layout.
The output columns are the checks that the longest (setup) and the
shortest (hold) clock-to-output delay set.

========  ======  ============  ============  ============  ============
Group     Corner  Input setup   Input hold    Output setup  Output hold
========  ======  ============  ============  ============  ============
llr\_     SS      -2.99         +2.18         -1.92         +1.25
job\_     SS      -11.22        +9.57         -2.90         +1.49
res\_     SS      -1.73         +1.08         -2.88         +1.93
ahb\_     SS      -4.95         -2.03         -1.54         +0.96
scan\_    SS      -9.98         +8.26         -2.65         +1.91
resets    SS      -5.10         -1.11
llr\_     FF      +1.96         -2.33         -2.54         +1.83
job\_     FF      -5.85         +4.70         -2.76         +1.69
res\_     FF      -1.57         -2.49         -2.98         +2.06
ahb\_     FF      -1.75         -1.55         -1.67         +1.23
scan\_    FF      -4.59         +3.62         -2.90         +2.06
resets    FF      -1.70         -5.31
========  ======  ============  ============  ============  ============

The table is of ``make check-model`` on the working build, whose final DEF
is the release clone's (MD5 7d5635de). The largest share of a tolerance
taken is 66%, by the setup check of ``res_data[25]`` at FF (-2.98 of
4.5 ps); at SS it is 53%, by ``job_ready``'s (-2.90 of 5.5 ps). The
resets' setup is that of ``rst_n`` (section 8.2), their hold that of
``hresetn``. The abstract matched the DEF: an outline of 512.800 x
128.200 um, 312 pins, wiring on M1 to M9, all obstructed, and the pin
table's 310 rows. On
release 1.0 the largest share was 87%, by ``scan_out[1]`` at FF.

9 Open points for the top
=========================

* The top's hold at the ports should be judged on flat timing with both
  netlists, not on the models alone, which differ from the layout by up to
  the tolerances of section 8.3 (at FF by up to 3.0 ps at the outputs,
  section 8.5).
* The models are of the mission mode only, and carry ``rst_n`` as a
  clocked input (section 8.4).
* The memories have typical timing views only; the sign-off timing takes
  them with a 10% derate, and their power and drop are estimates.
* The kit has no LVS deck. The sign-off LVS check traced the GDS's metal
  and vias to the cells' pins, with the memories as their LEF pins, and
  extracted no device.
* DRC was judged on 136 of the die's 676 windows; 94,582 markers lie in
  13 rules that stock blocks of the kit break too.
