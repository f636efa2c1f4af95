.. ==========================================================================
.. r15_pin_corners.rst : unread inputs' pins out of the die corners, whole run
.. ==========================================================================

=====================================
r15 Pins out of the corners
=====================================

After r14 the project's floorplan check gained the plan's rule that every
pin keeps 7.48 um from the die corners (section 6.3). On the r14 layout 20
pins failed it, 0.78 to 2.87 um from the west edge's corners: exactly the
inputs that the design leaves unread (``ahb_hburst``, ``ahb_hprot``,
``ahb_htrans[0]``, ``ahb_hwdata[15:10]`` and ``ahb_hwdata[31:26]``). The pin
placer keeps only connected pins out of the corners and puts the pins of
nets without a load at the ends of the edge.

The ECO (flow/eco.tcl) now moves these pins onto every second M4 track from
0.96 um above the highest connected west-edge pin, at y 77.004 to 80.652
um, before its detailed routing. The base layout is unchanged, since the
fix stands after routing: the final netlist equals r14's (same digest), and
the ECO's detailed routing went from 394 violations to 0 in the same
iterations as in r14.

The run was ``make PNR_THREADS=6 SIGNOFF_WHOLE_JOBS=5 signoff`` in a
checkout of ba2b89d whose build held r14's base layout; its content stamps
matched, so only the ECO, the hand-off views, the sign-off run and the own
checks ran. The sign-off run took 99 minutes at -j 5. Its verdict was::

  SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record

Every figure of the run equals r14's: runs/signoff.csv was written again
with the same 20 values. The checks that r14 could not judge reported
here: lock (0 of 1 locked files changed) and faults, each of the four
planted faults caught by its own check::

  PASS  faults  result_last_unreset: exited with 2, printed 'x check: res_last is x'
                scan_link_swapped: exited with 2, printed 'scan flops are on no chain'
                memory_turned: exited with 2, printed 'check_layout: memories: FAIL'
                slvt_share: exited with 2, printed 'check_vt: FAIL: SLVT'

The other lines, shortened, as in r14:

::

  PASS  slack     42 of 42; setup +61.1 ps (func, SS), hold +9.3 ps (FF, both modes)
  PASS  clocks    16 of 16; clk port skew at SS 54.8 ps (at most 55.55)
  PASS  routing   0 of 145,043 nets open, 0 shorts, 0 violations
  PASS  lvs       0 of 312 ports without their label, 0 shorts, 0 opens
  PASS  drc       140 of 700 windows; 102,141 markers in 15 rules that
                  stock blocks break too, not judged
  PASS  ir        VDD 0.951%, VSS 0.614% (at most 3%)
  PASS  power     89.71 mW, workload run, func, TT
  PASS  gatesim   24 of 24
  PASS  mutants   27 of 30 and 18 of 20
  PASS  equiv     20,018 of 20,018 registers, 70 of 70 outputs

The project's own checks passed on the same layout, the pin check with
"310 pins held to their edges, places and 7.48 um from the die corners".
runs/signoff.csv holds the run's figures, and the layout pictures were
drawn from it.

The pin check on the placed design, which CI runs before the ECO, then
names the 20 pins without a connection as not judged against the corners
(be09236); the check of the final layout holds every pin to the rule. The
faults check alone on the r15 layout after that change caught all four
faults again (38 s).
