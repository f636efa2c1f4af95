.. ==========================================================================
.. r20_functional_eco.rst : JOBS_FAILED as a functional ECO, release 1.2
.. ==========================================================================

==============================================
r20 JOBS_FAILED as a functional ECO, 1.2
==============================================

r20 carries the register JOBS_FAILED (interface specification, section 5.1)
into the final layout of release 1.1 (final DEF MD5 7d5635de) as a
functional ECO. The RTL and bench changes are the patches of ``eco/``, the
ECO stage is ``make feco`` (plan, section 8), and its layout is signed off
by its own configuration, signoff/pdec_feco.toml. This record gives how
the changed registers were found, the trials of the stage, the layout
against 1.1, and what stays open.

1 Changed registers
===================

Synthesis of the patched RTL with the script of 1.1 gave 107,315 cells
against 106,550 (FLOW-040 of the two runs), 32 registers more, and named
nearly every gate afresh. Three ways of finding the registers whose logic
changed were tried, and the following table gives what each found.

==========================================  =========  =================================
Method                                      Changed    Result
==========================================  =========  =================================
Structure of the two synthesized netlists   24,757 of  Synthesis maps the whole design
(functions of ports and registers, drive,   43,776     anew, so unrelated cones differ
Vt and buffers left out)                               (u_xbar, engines, sorters)
Proof of the two netlists with the new      32 and 8   Listed the 32 ``read_core``
registers cut out, registers paired         gates      bits; the 8 gates it could not
                                                       pair are engine gates with equal
                                                       enables, not changes
Random simulation of both netlists, 2,048   101        The counter, its gates and
patterns at eight densities of ones                    ``read_core``; missed the bus
                                                       decode of the mapped range,
                                                       whose case (0x034, 32-bit, bus
                                                       idle) no pattern hit
Elaborated RTL of both versions, no         74         Every change: 32 new registers,
optimisation, logic of each register                   32 ``read_core`` bits,
compared by structure                                  ``hold_index``, ``hold_write``,
                                                       ``bus_state``, ``data_phase``,
                                                       ``ahb_hreadyout``, ``ahb_hresp``
==========================================  =========  =================================

The stage takes the union of the last two. Elaboration changes nothing
that the patch leaves alone, so a change of function always shows there;
the proof of the final netlist against the patched RTL (step 9 of the
plan's section 8.3) settles whatever the edits took from the layout.
``eco_changes.py`` was seen to fail on a bad input: given the frozen
netlist in place of the patched one, it stops on 32 changed register bits
that have no register there.

2 Trials of the stage
=====================

Each trial ran the stage on the layout of 1.1 on 8 threads, and its slack
is the stage's own figure at SS on its extraction (the stage ended release
1.1's timing ECO at +20.5 ps setup and +8.8 ps hold by the same measure).

=====  ==============================================  ==========  =========  =======
Trial  Change against the one before                   After the   After the  Repair
                                                       route, ps   repairs    cells
=====  ==============================================  ==========  =========  =======
t1     New cells at the mean of their placed           -2,753      -754 (3    119
       neighbours, gates on the nearest ungated leaf,              rounds)
       flops shared evenly over the 15 clk chains
t2     New flops at the mean of the start cells that   -2,855      -689 (4    164
       their cones reach, gates sized as the start                 rounds)
       database sizes gates of as many flops
t3     New cells settled where the pull of their       -365        +19.6 (1   119
       nets balances, nets weighted by 1/pins                      round)
t4     Gates on the tree net of the nearest existing   -138        +20.0 (3   159
       gate, flops into chains within 8 of the                     rounds)
       shortest, port input buffers kept
r20    New registers named with escaped brackets,      -138        +20.2 (2   77
       clock gates held among their flops                          rounds)
=====  ==============================================  ==========  =========  =======

In t1 and t2 the counter's incrementer, 24 gates deep, lay spread over
55 um between the counter and the result unit's best-path register 100 um
east, and its nets carried 15 to 25 fF: ``jobs_failed[6]`` QN drove
84.6 fF at 1,086 ps of slew. The repair could only size the new cells and
gained about 100 ps a round. Settled by their nets in t3, the cells form
a cluster and the path met after one round. The review of t3 (design review,
section 3, findings E1 to E3) then found the flops 70 ps late on an ungated
leaf, 6.6 mm of scan wire across the die, and 17 port input buffers
removed, and r20 mends all three.

3 Layout of release 1.2
=======================

The stage's log gives the following for r20:

.. code-block:: text

   feco.tcl: 315 new cells, 43 register inputs released
   feco.tcl: 189 gates without a load removed
   feco.tcl: 5 new clock gates on clknet_leaf_16_clk, its nearest gate 11.8 um from their mean
   feco.tcl: clk chain lengths before 1329 1330 1329 1330 1330 1329 1330 1329 1330 1330 1329 1330 1329 1330 1330
   feco.tcl: clk chain lengths after 1338 1338 1338 1336 1330 1329 1330 1329 1330 1330 1329 1330 1329 1330 1330
   feco.tcl: the new links add 225.3 um of scan wire
   feco.tcl: after round 2, 191 nets routed again, setup 14.7 ps, hold 10.1 ps
   feco.tcl: after round 3, 3 nets routed again, setup 20.2 ps, hold 10.1 ps
   feco.tcl: 77 repair cells named feco_*

The first sign-off record run, on t4, found its new registers named
``u_result.jobs_failed[0]$_DFFE_PP_`` in the database, where the netlist's
registers keep their brackets escaped (``u_result.jobs_done\[0\]...``):

.. code-block:: text

   FAIL  slack        36 of 42 items passed
         fail hold/func/FF: -0.028723 ns (at least 0), u_result.jobs_failed[4]$_DFFE_PP_/QN
         to u_sort_arb.u_sorter0.metric_q[169]$_DFF_P_/SI; 9 of 43630 endpoints miss
   ERROR power        0 of 1 items passed
         error run: the parasitics do not fit the layout (instance
         u_result.jobs_failed\[0\]$_DFFE_PP_:SI not found)

The parasitics of the nets on those registers did not reach the timer, so
their scan links read short. The stage now creates new registers with the
escaped form, and the same run then passed on t4. The equivalence
proof of the final netlist against the patched RTL (``make feco-equiv``,
``scan_en`` at 0) passed in 49 s. The final DEF has MD5 78b20de2, the same
in the working build and in the clean clone of the release run, whose
nine views equal the committed ones byte for byte.

The layout of 1.2 against that of 1.1 is given in the following table (the
sign-off command's record run for 1.2, ``--only
bench,size,placement,routing,power,slack,exceptions,constrained,frozen,clocks``,
all ten passed, against the release run of 1.1, r19).

======================================  ================  ================
Figure                                  1.1 (r19)         1.2 (r20)
======================================  ================  ================
Cells added, removed (frozen check)     --                392, 189
Cells resized, moved                    --                0, 0
Nets routed again                       --                1,306
Placed cells (no taps or fill)          133,958           134,161
Cell area, um2                          19,202            19,229
Worst setup, func SS, ps                +32.0             +32.0
Worst setup, func TT and FF, ps         +216.8, +296.5    +218.8, +296.3
Worst hold, FF (func and shift), ps     +4.8              +5.5
Worst setup, shift SS, ps               +247.3            +230.5
Power, workload at TT, mW               90.789            90.794
Clock network power, mW                 9.784             9.794
Wire length, m                          2.784             2.787
clk port skew at SS, TT, FF, ps         23.7, 23.7, 23.2  23.4, 23.5, 23.0
Clock slew at TT, ps                    49.8              49.8
clk arrivals at SS, late, ps            322.6 to 410.2    322.6 to 410.2
clk mean arrival at SS, late, ps        360.4             360.7
clk chains 0 to 3, flops                1,329 to 1,330    1,336 to 1,338
SLVT share, all instances, logic cells  0.39%, 0.47%      0.40%, 0.48%
======================================  ================  ================

The 203 placed cells that the ECO adds cost 0.005 mW on the workload, and
the goal of 1.2 (91.1 mW, the start plus 0.3 mW) holds. The shift setup
at SS lost 17 ps on the new scan links, which still leave 230 ps. The
worst setup end is the sorter's ``out_index``, as in 1.1; in the stage's
own timing the worst end through the ECO's cells, ``jobs_failed[28]``,
has +189.7 ps after the repairs, and the worst read path into
``read_core`` +196.7 ps against its 1.111 ns bound.

4 Release run
=============

The first release run ran in a clean clone of 66d2ce1, which rebuilt the
final DEF of 1.1 (MD5 7d5635de) and its nine views byte for byte. Its two
whole runs, side by side at six jobs each, needed more than the machine's
48 GB, and the kernel stopped the base's run after its equivalence check
(``Out of memory: Killed process ... (python3) ... anon-rss:10378516kB``).
The ECO's run went on in the clone, brought to c8ebf24 (the escaped names,
the views and the record; no base input changed), on the layout with
final DEF 45eb9066, which the clone built byte for byte. It passed 24
checks, rebuilt, lock, frozen, slack, corners, LVS, crossings, coverage,
equiv and rtl among them, and failed one:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3492 s
         fail slew/func/TT: 78.264 ps (at most 60), u_result.jobs_failed[10]$_DFFE_PP_/CLK;
         32 of 20050 pins over

Each new clock gate had started among its flip-flops, but the settling of
the new cells by their nets moved the gates too, and their enable nets
drew them toward the enable's logic: ``feco_clock_gate_2`` stood at
(71, 70) um, 45 um from its flip-flops at x = 23 to 33 um, and its gated
net carried 13.0 fF of wire, with 115 ps of slew at SS. The run was
stopped there, with mutants, gatesim, DRC, IR drop, routing, goals,
faults and record still to come. The stage now leaves the gates out of
the settling and puts each at the mean of its flip-flops. The gated nets
then carry 2.4 to 4.7 fF of wire, and the worst new flip-flop clock slew
is 49.7 ps at SS. That layout has final DEF MD5 78b20de2, and the figures
of section 3 are its own.

Memory sets the order of ``make signoff`` since: the ECO is built while
the base's whole run goes on, and the ECO's whole run follows it.

The second release run ran ``make PNR_THREADS=8 SIGNOFF_WHOLE_JOBS=6
SIGNOFF_WHOLE_FLAGS= FECO_SIGNOFF_FLAGS=--release signoff`` in a clean
clone of 4162b29 (the own checks of record r21 in; no layout input changed
since 0df8a3d). It rebuilt the final DEF of 1.1 (7d5635de) and of the ECO
(78b20de2) byte for byte. The base's whole run took 55 minutes at six jobs,
the ECO's 56, one after the other. The base's run ended OPEN on its
listed power goal alone. The ECO's run under ``--release`` passed 31 checks
and failed ``record``, because the record run of section 3, made with
``--only``, had computed no goals, so ``runs/signoff.csv`` lacked
``engine_cycles_per_codeword``:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them):
         engine_cycles_per_codeword
   SIGNOFF FAIL pdec-feco (not signed off): 31 passed; failed: record; not applicable: antenna, levels

``signoff run signoff/pdec_feco.toml --only bench,goals --record`` wrote
the figure (2569.41, as in 1.1), and the ECO's whole run under
``--release`` was repeated in the clone, brought to ab26d42:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 365 s
   PASS  slack        42 of 42 items passed, 910 s
   PASS  clocks       16 of 16 items passed, 1652 s
   PASS  ir           2 of 2 items passed, 2164 s
   PASS  gatesim      24 of 24 items passed, 2603 s
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  mutants      2 of 2 items passed, 3076 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       6 of 6 items passed, 232 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pdec-feco: 32 passed; not applicable: antenna, levels

Its figures against those of 1.1 in the same clone are given in the
following table.

=========================================  ===================  ===================
Figure                                     1.1 (7d5635de)       1.2 (78b20de2)
=========================================  ===================  ===================
Verdict                                    OPEN (power goal)    PASS (release)
Line and branch coverage                   99.85%, 99.30%       99.85%, 99.31%
Mutants, general and control               27 of 30, 18 of 20   27 of 30, 18 of 20
Gate-level runs                            24 of 24             24 of 24
Static IR drop, VDD and VSS                0.81%, 1.04%         0.81%, 1.04%
DRC windows, stock markers not judged      136 of 676, 96,689   136 of 676, 97,821
LVS, routing opens, shorts and rules       passed, 0, 0, 0      passed, 0, 0, 0
Faults planted and caught                  6 of 6               6 of 6
Power on the workload at TT                90.789 mW            90.794 mW
Worst setup (SS) and hold (FF)             +32.0 ps, +4.8 ps    +32.0 ps, +5.5 ps
=========================================  ===================  ===================

The own checks of both layouts passed in the same clone (``make signoff``),
the scan chains traced through each final DEF among them, and so did the
proof of the ECO's final netlist against the patched RTL (29 s). The five
mutants that survive in both draws are those of run r11.

5 Not done
==========

The counter's wrap at 2^32 is not simulated. The ECO's scan links are
checked by the trace of the layout check (r21), the flush and the sign-off
timing of the shift mode.
