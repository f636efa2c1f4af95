.. ==========================================================================
.. r06_first_tree_route.rst : first clock tree, global and detailed route
.. ==========================================================================

=====================================
r06 First clock tree and routing
=====================================

The r05 placement (density 0.60, netlist of 7a2f6bc) was taken through the
clock tree, global route and detailed route with the first form of the
clock-tree hook, which took each memory's clock pin off the tree and hung it
on the far end of a register net. The scripts of this run were not committed
in that form and its logs were not kept; the figures below were read from
its logs at the time.

Clock tree
  Skew 21 ps at ``clk`` registers, insertion 377 to 398 ps, 1,540 buffers.
  The memories hung on a far register net saw 109 ps of wire delay and
  missed hold by 33 ps at ``u_llr3``; the stock tree without the hook put
  the memories 37 to 47 ps later than the flip-flops' mean. Both were
  replaced by moving each memory's pin up the tree one buffer at a time
  (flow/post_cts.tcl).

Timing repair after the tree (slow and fast together)
  Setup +29.0 ps, hold +5.0 ps, with 6,943 hold buffers, most of them on
  the short scan links between neighbouring flops.

Global route
  Total overflow 41,638 tracks, a fifth of the die above 100% use, in a
  band at y = 50 to 90 um between x = 120 and 400 um, peaking near
  (241.7, 53.6) um at the corner of ``u_llr4``. The repair after global
  route went from -172.6 ps to +28.9 ps with 12,499 hold buffers in all;
  utilization rose to 55.3%.

Detailed route
  43,742 violations in the first pass, none by about the tenth; the run was
  stopped in the router's further wire-shortening passes.

Decided: the memory clock hook moves pins up the tree (no far-net hang); the
placement density is lowered to cut the overflow band (r07).
