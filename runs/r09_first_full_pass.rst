.. ==========================================================================
.. r09_first_full_pass.rst : RTL of 69160ac through routing, u_llr4 centered
.. ==========================================================================

=====================================
r09 First full pass
=====================================

The RTL of 69160ac was taken from synthesis through detailed routing with
the floorplan of r05 (u_llr4 against the center line) at density 0.50, the
delay cells barred up to the tree, and the tree options without the flow's
sink clustering and clock-net repair, which the options had replaced by
mistake.

Synthesis gave 106,550 cells and 20,018 registers. The placement repair
ended at +25.0 ps. The tree took 2,782 buffers, with insertion 389.2 to
413.4 ps and skew 24.1 ps by the tree builder's own report, and each memory
one to three stages up the tree, 30.8 to 78.0 ps ahead of the flip-flops'
mean. Setup repair after the tree ended at +30.4 ps, and hold repair with
the delay cells took 4,876 cells.

The first global route stopped on its overflow (GRT-0116):

::

  Total          8690630       4276714           49.21%            15 / 10 / 19462
  [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill,
    up to 141% near (244.0, 51.3) um.
  [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
    (251.4, 133.2) um: 3936 nets must cross its edge, and at these settings
    the router counts 3995 tracks across it.

Nine tenths of the overflow is horizontal, between x = 200 and 275 um at
every height. There u_llr4 (south, west of the center line) and the channel
memories (north, east of it) block M1 to M4, and the traffic between the two
halves has M6 alone over them. Over-memory resource adjustments of 5% on M5
to M7 did not lower the overflow (21,911 against 19,624 tracks after the
same rip-up rounds), so the memories' blockage, not the reserve over them,
is the cause.

The run went on with congestion allowed. On the global routes the clock
arrivals at the registers spread from 418.8 to 778.9 ps at the slow corner
(342.2 to 497.4 ps on the placement estimate), because long unbuffered clock
wires detour through the congestion. The repair met setup (-287.6 ps to
+31.3 ps) but took 23,546 hold buffers, 6.9% of the cell area, for a hold
miss of -191.6 ps on 4,939 scan inputs. Detailed routing fell from 33,963
violations to 846 in seven iterations.

Decided: u_llr4 moves off the center line, and the tree options name sink
clustering and clock-net repair again (r10).
