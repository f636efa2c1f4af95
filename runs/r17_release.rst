.. ==========================================================================
.. r17_release.rst : release 1.0, recorded and release sign-off runs
.. ==========================================================================

=====================================
r17 Release 1.0
=====================================

r17 is the layout of the flow at the end of r16, built from clean clones.
A clone of 29dafb4 ran ``make PNR_THREADS=8 SIGNOFF_WHOLE_JOBS=5
SIGNOFF_WHOLE_FLAGS="--record --release" signoff``, which built the layout
and the views and then stopped at the sign-off run: a release compares its
figures with runs/signoff.csv, and the command will not write that file in
the same run. On that clone's build, the checks that give the recorded
figures (bench, size, placement, routing, power, slack, exceptions and
constrained) then ran with ``--record`` in 43 minutes, all passing, and
runs/signoff.csv was committed with their figures in 7e2eb11.

A second clean clone, of afa7869, built the layout and the views with
``make PNR_THREADS=8 handoff`` and the floorplan DEF in 24 minutes, was
brought to 7e2eb11 (which adds only runs/signoff.csv), and ran ``make
PNR_THREADS=8 SIGNOFF_WHOLE_JOBS=6 SIGNOFF_WHOLE_FLAGS=--release signoff``:
its content stamps matched, so it went on to the whole sign-off run under
the release bars and the project's own checks. 

Both clones built the same final DEF as the working build (MD5 ca0fd532,
also on 7 threads in r16), and so the committed views byte for byte.

1 Verdict
=========

The release run took 97 minutes at -j 6 (``exit 2 after 5816 s`` with
the own checks left out, see section 3). Its verdict was::

  SIGNOFF FAIL pdec (not signed off): 30 passed; failed: electrical;
  not applicable: frozen, antenna, levels

The failing items, shortened::

  FAIL  electrical   7 of 13 items passed
        slew/func/SS: 2 pins over; worst load_slew46480/A 0.5245 ns
        (at most 0.32), rebuffer37807/A 0.3513 ns (at most 0.32)
        slew/func/TT, slew/func/FF and the same in shift: 1 pin over,
        load_slew46480/A (0.4869 and 0.4719 ns)

load_slew46480 is a buffer that the ECO inserted for slew; rebuffer37807
stands in the base layout, and its input net was routed again by the ECO.
The ECO repairs on estimated wires for the nets that it routes again and
does not time them once routed. The miss stands in signoff/pending. The
other lines, shortened:

::

  PASS  lock, rebuilt (9 of 9 views equal the build), size, placement,
        structure, design, grid, bench, macros, crossings, equiv, rtl,
        parasitics, corners, sdc, exceptions, constrained, routing
  PASS  slack       42 of 42; setup +44.5 ps (func, SS), hold +2.3 ps (FF)
  PASS  clocks      16 of 16; port skew of clk 22.6 ps at SS, 16.6 ps at
                    FF (at most 55.55); hclk 2.4 and 1.0 ps (at most 111.1)
  PASS  ir          VDD 0.865%, VSS 1.284% (at most 3%)
  PASS  power       94.68 mW, workload run, func, TT
  PASS  coverage    lines 99.853%, branches 99.302%
  PASS  mutants     27 of 30, 18 of 20 control
  PASS  gatesim     24 of 24
  PASS  lvs         metal traced to cell pins (the kit has no LVS deck)
  PASS  drc         136 of 676 windows; 94,607 markers in 13 rules that
                    stock blocks break too, not judged
  PASS  goals       7 of 7; die_area_um2 65,741 (at most 65,744)
  PASS  faults      5 of 5, model_arc_moved among them
  PASS  record      22 of 22 within 2% of runs/signoff.csv

2 Against r15
=============

The following table compares the figures that the closure work set out to
move with r15. Flow figures are from the flow's logs and
flow/report_clock.tcl, sign-off figures from the recorded run unless the
release run is named.

==========================================  ===================  =====================
Figure                                      r15                  r17
==========================================  ===================  =====================
Die                                         493.737 x 133.154    512.800 x 128.200 um,
                                            um, 3.71:1           4.00:1
Core at the floorplan                       57,764 um2, 46.0%    57,760 um2, 46.0%
Global-route overflow before detailed       13,693 (r10)         6,274
routing, against the 25% reserve
Tightest gcell of the global route          110%                 109%
Hold cells at placement                     343                  278
Hold cells after the tree                   4,685 (r10)          3,702
Hold cells on the global routes             7,990 (r10)          453
Hold cells in the ECO                       2,539                1,037
Hold cells in the final netlist             15,630               5,461
Delay cells among them                      --                   4,985
clk register arrivals at SS, late           266.9 - 468.4 ps     474.2 - 577.6 ps
clk register arrivals at FF, early          135.4 - 221.8 ps     226.1 - 292.9 ps
clk port registers at SS, late              --                   474.2 - 518.4 ps
clk port skew at SS (sign-off)              54.8 ps              22.6 ps
Memories ahead of the register mean, SS     32.5 - 139.0 ps      16.9 - 76.4 ps
Worst setup, func SS                        +61.1 ps             +44.5 ps
Worst hold, FF                              +9.3 ps              +2.3 ps
ECO slew buffers                            60 on 28 nets        14 on 14 nets
ECO setup changes                           --                   none needed
Clock tree buffers                          1,161                2,353
Logic cells                                 141,732              136,064
Wire length                                 2.20 m               2.77 m
Power, workload at TT                       89.71 mW             94.68 mW
==========================================  ===================  =====================

Hold at FF, setup at SS and power moved the wrong way. Every repair now
pads only the ends that miss its margin of 10 ps on the flow's extraction,
and sign-off reads the padded ends up to 7.7 ps worse, where r15's repairs
kept slack in hand at ends that met their margin. The worst setup paths
now end at clock-gate enables, and the gates are clocked about 130 ps
before the registers in a tree whose mean latency rose from 406 to
500 ps. The wire length grew by a quarter with the placer's lower routing
target, and the power with it and with the larger tree.

3 Own checks
============

The project's own checks ran on the same clone with ``make own-checks``
after the sign-off run (which stops ``make signoff`` when it fails), in
18 minutes, and ended with ``exit 2``. Their lines, shortened::

  check_layout: utilization: PASS: 46.0% of 57760 um2, die 512.800 x
                128.200 um at 4.000:1, core at 4.33:1
  check_layout: memories, halos, scan, layers: PASS
  check_layout: pins: OPEN (listed in signoff/pending)
  check_vt: PASS: SLVT 7.40% of 342496 cells, at most 25.00%
  scan_chains: 16 chains traced, 20014 scan flops; flush exit 0
  x check: exit 0 on the RTL and the final netlist
  gl-bench: size and reset_core exit 0 on the final netlist
  check_sdc: PASS (largest difference 0.002 ps)
  check_model: timing: FAIL (FF outputs up to 3.90 ps against 3.5 ps;
               SS within its tolerances)

The check-model miss and its partial diagnosis are in the README's open
items and doc/integration.rst, section 8.5.
