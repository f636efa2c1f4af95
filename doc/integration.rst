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
below comes from the whole sign-off run r15 (runs/r15_pin_corners.rst)
or the project's own checks on the same layout, unless another run is
named.

2 Deliverables
==============

``make handoff`` writes the hand-off set to ``build/pdec/handoff`` from a
clean checkout, as shown in the following table.

=======================  ==================================================
File                     Contents
=======================  ==================================================
6_final.gds              Layout, standard cells merged, memories as the
                         kit's abstract views
pdec.lef                 Abstract: outline, signal and supply pins, and
                         obstructions over every layer that the block uses
pdec_slow.lib            Timing model at SS, written with only the slow
                         corner loaded
pdec_fast.lib            Timing model at FF, written with only the fast
                         corner loaded
pdec_pins.csv            Pin order: port, direction, edge, layer and the
                         pin's center in um
6_final.v                Final netlist, scan chains and tree included
6_final.spef             Parasitics extracted from the final layout
pdec_func.sdc,           Constraints of the mission mode (the first file
pdec_common.sdc          sources the second)
pdec_shift.sdc           Constraints of the scan shift mode
=======================  ==================================================

Each timing model is written in a session that loads one corner only, so
the fast model carries the fast corner's clock-to-output delays. The
models are written with the clocks propagated, a source latency of 0 and
no driving cell on the inputs, so the top adds its own clock latency and
drivers. The models were not compared with the layout's own timing; that
comparison is open.

3 Outline and pins
==================

The block is 493.737 um wide and 133.154 um high (65,743 um2), with the
origin at its south-west corner. Its core is 480.762 x 120.150 um, inset
6.48 um on every side for the supply ring. Edges and places below are
given for the block in R0.

The 310 signal pins are placed by interface, 142 on the north edge on M5,
69 on the south edge on M5 and 99 on the west edge on M4, as shown in the
following table. The east edge has no pin.

==============================  ======  ==================================
Ports                           Edge    Place, x or y in um
==============================  ======  ==================================
clk, rst_n                      North   x 245.96 to 246.06
job_*                           North   x 198.92 to 220.81
llr_*                           North   x 222.92 to 242.12
res_*                           South   x 247.88 to 251.15
scan_*                          South   x 296.27 to 394.96
ahb_*, hclk, hresetn            West    y 39.37 to 80.65
==============================  ======  ==================================

Every pin keeps at least 7.48 um from the die corners. The 20 west-edge
inputs that the block leaves unread (``ahb_hburst``, ``ahb_hprot``,
``ahb_htrans[0]``, ``ahb_hwdata[15:10]`` and ``ahb_hwdata[31:26]``) stand
at y 77.00 to 80.65 um, just north of the connected AHB-Lite pins. They
connect to nothing inside the block, and the top may tie them to any
level.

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
r15, with the 5% derates).

======  ===========  ===========  ========  ===========  ===========
Clock   Corner       Registers    Mean      Earliest     Latest
======  ===========  ===========  ========  ===========  ===========
clk     SS, late     19,956       405.9 ps  266.9 ps     468.4 ps
clk     FF, early    19,956       188.2 ps  135.4 ps     221.8 ps
hclk    SS, late     72           101.3 ps  100.3 ps     102.1 ps
hclk    FF, early    72           45.6 ps   44.3 ps      46.2 ps
======  ===========  ===========  ========  ===========  ===========

The memories' clock pins are reached 32.5 to 139.0 ps ahead of the mean at
SS. The port budgets of section 6.8 of the plan count from the mean
arrival at the registers. The models are written with the tree
propagated, so their arcs count from the clock pins. The port registers
of ``clk`` arrive within 54.8 ps of one another at SS, against the limit
of 55.55 ps.

5 Timing at the ports
=====================

The budgets that the block was closed to are those of section 6.8 of the
plan: 500 ps of the ``clk`` period outside the block on ``llr_*``,
``job_*`` and ``scan_*`` bits 0 to 14, 445 ps on ``res_*``, and 1,220 ps
of the ``hclk`` period on ``ahb_*``, ``hresetn`` and scan bit 15, each
with a minimum of 0. Every input was timed with a BUFx4 driver and every
output into 5 fF, or 10 fF on the AHB-Lite outputs. With these budgets,
5% derates on cells and wires and 10% on the memories, the worst setup
slack was +61.1 ps (mission mode, SS) and the worst hold slack +9.3 ps
(FF, both modes).

``rst_n`` is asserted without a clock and released through the core's
synchronizer, and is bounded by a maximum delay of 1.111 ns only.
``hresetn`` is used as delivered: the top must release it synchronously
to ``hclk`` within its budget (plan, section 7.1), and the block's
behaviour under it is given in section 7.2 of the interface
specification.
``scan_en`` and ``scan_mode`` are held at 0 in the mission mode and at 1 in
the shift mode. In the shift mode every port has a budget of 445 ps of the
10 ns period.

6 Supply
========

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are the M9
straps, 1.6 um wide at a pitch of 7.2 um from north to south, and the M9
sides of the 1.6 um ring in the core margin (68 shapes of VDD and 69 of
VSS); the ring's north and south sides are on M8. The top feeds them on
M9.

The sign-off power check gave 89.71 mW on the bench's sustained workload
at TT, in the mission mode at the signed-off periods. The memories are
counted by what their Liberty views and the specification's figures give,
5 mW for each fakeram7_64x256 (five of them) and 2 mW for each
fakeram_256x64 (five), so the total is an estimate. The static drop
inside the block at that power was 0.95% of the supply on VDD and 0.61%
on VSS, with ideal supplies at every pin shape, against a limit of 3% for
the block. The top's own drop adds to these, so the top's budget is 3%
less the block's share.

7 Test
======

In shift mode ``scan_mode`` and ``scan_en`` are both 1, every clock gate is
open, ``rst_n`` reaches the core without its synchronizer, and both clocks
run at 10 ns. The 16 chains are given in the following table (the
project's chain report on the final netlist, r15). Each runs from
``scan_in[i]`` to ``scan_out[i]``. The kit's scan flip-flop has an inverted
output only, so a chain with an odd count of inversions delivers its data
inverted.

======  =====  ======  ==========
Chain   Clock  Flops   Inverts
======  =====  ======  ==========
0       clk    1,329   yes
1       clk    1,330   no
2       clk    1,329   yes
3       clk    1,330   no
4       clk    1,330   no
5       clk    1,329   yes
6       clk    1,330   no
7       clk    1,329   yes
8       clk    1,330   no
9       clk    1,330   no
10      clk    1,329   yes
11      clk    1,330   no
12      clk    1,329   yes
13      clk    1,330   no
14      clk    1,330   no
15      hclk   70      no
======  =====  ======  ==========

20,014 scan flip-flops are on the chains. The four flip-flops of the two
reset synchronizers have no scan twin in the kit and stay out of them. A
shift simulation of the project's own pushed a pattern through every chain
of the final netlist (``make scan-flush``). No ATPG patterns are
delivered, and no fault coverage has been measured.

8 Open points for the top
=========================

* The thin margins of r15: the ``clk`` port skew (54.8 of 55.55 ps at SS)
  and hold at FF (+9.3 ps). The top's hold at the ports should be judged
  on flat timing with both netlists, not on the models alone.
* The memories have typical timing views only; the sign-off timing takes
  them with a 10% derate, and their power and drop are estimates.
* The kit has no LVS deck. The sign-off LVS check traced the GDS's metal
  and vias to the cells' pins, with the memories as their LEF pins, and
  extracted no device.
* DRC was judged on 140 of the die's 700 windows; 102,141 markers lie in
  15 rules that stock blocks of the kit break too.
