.. ==========================================================================
.. r08_new_rtl_tree.rst : full run on the RTL of 69160ac, delay cells freed
.. ==========================================================================

=====================================
r08 Full run, delay cells freed
=====================================

The RTL of 69160ac (stray beats dropped, core-reset flag synchronized) was
taken from synthesis at density 0.50 with the delay cells HB1xp67 to
HB4xp67 freed for every layout stage. The run stopped in global route when
the machine was restarted; its folders were lost with it. Figures from the
log at the time:

* synthesis 106,550 cells, 20,018 registers; placement repair +78.6 ps,
  utilization 51.3%;
* tree skew 22 ps, insertion 408 to 430 ps, each memory two or three stages
  up the tree and 36 to 73 ps ahead of the flip-flops' mean;
* repair after the tree: 5,102 hold buffers (6,943 in r06), setup +34.2 ps;
* global route much worse than the r07 trial at the same density: 292,000
  first-pass overflowing routes against 207,000, global-placement wire
  length 1.774 m against 1.686 m, and timing-driven placement's TNS
  -1.07 ns against -0.09 ns; it was still at about 26,600 tracks of
  overflow when stopped.

The cause was not isolated (the experiment with the new netlist and the
delay cells barred was lost with the restart). The placement stages are the
only ones the freed cells reach before global route, and the timing-driven
placer's buffering estimate may take them as buffers. Decided: the delay
cells stay barred up to the tree and are freed only for the hold repair after
it (flow/post_cts.tcl); r09 compares.
