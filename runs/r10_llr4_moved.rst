.. ==========================================================================
.. r10_llr4_moved.rst : u_llr4 off the center line, stock tree flags back
.. ==========================================================================

=====================================
r10 u_llr4 off the center line
=====================================

Two causes from r09 were removed together. u_llr4 moved from the center
line to the free south place of the east inner column, under u_dec1, with
its pins facing west, so that only the two channel memories block M1 to M4
in the middle of the die. The tree options name the flow's sink clustering
and clock-net repair again. The netlist and every other setting are those
of r09. The following table compares the two runs, with figures from their
logs (slow corner for setup, fast for hold).

=======================================  ================  ================
Figure                                   r09               r10
=======================================  ================  ================
Legal placement wire length (HPWL)       2.105 m           2.006 m
Placement repair, setup                  +25.0 ps          +25.8 ps
Tree buffers                             2,782             1,163
Tree insertion, tree builder's report    389.2-413.4 ps    346.0-371.7 ps
Repair after the tree, setup             +30.4 ps          +30.2 ps
Hold cells after the tree                4,876             4,685
Global route overflow                    19,462            13,693
Tightest area of the global route        141%              110%
Die above 100% of routable               9.1%              3.7%
Global route wire length                 2.876 m           2.535 m
Setup before the repair on the routes    -287.6 ps         -99.7 ps
Hold before the repair on the routes     -191.6 ps         -60.6 ps
Hold cells added on the routes           23,546            7,990
Detailed route, first iteration          33,963            25,620
Detailed route, end                      846 (stopped)     0 (8 iterations)
=======================================  ================  ================

The remaining overflow of the global route is horizontal, spread over the
middle band of the die (x = 200 to 400 um, y = 30 to 90 um), and every
overflowing gcell edge still had free tracks. Detailed routing cleared it
in eight iterations and 1 minute 52 seconds on 6 threads, with 0 antenna
violations. The final layout holds 337,466 instances: 112,882 decap and
79,446 filler cells, 5,995 taps and end caps, and 139,143 other cells.

On the extracted parasitics the register clock arrivals at the slow corner
(late, derated) run from 266.3 to 467.8 ps with a mean of 405.2 ps, and at
the fast corner (early) from 135.2 to 221.6 ps. Every memory is clocked
32.5 to 138.9 ps ahead of the flip-flops' mean at the slow corner (flow
report 6_final_clock.txt). The project's own checks on the final layout
passed: utilization 46.0% of the 57,787 um2 core at the floorplan, memories,
halos, pins, scan (20,014 scan flops, 1,887 clock gates) and layers; SLVT
3.86% of all instances; the scan flush of all 16 chains, the four-state
check after reset and the bench runs size and reset_core on the final
netlist.
