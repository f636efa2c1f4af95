.. ==========================================================================
.. r07_density.rst : placement density 0.45 and 0.50 against overflow
.. ==========================================================================

=====================================
r07 Placement density
=====================================

The r06 overflow band lies where the placer packed the engines at the
target density of 0.60 between the middle memories. The r05 netlist was
placed again at densities 0.45 and 0.50, with the same floorplan and
scripts, and taken through the tree and global route. Figures from the
runs' logs at the time (the experiment folders were not kept):

==========================  =========  =========  =========
Figure                      0.60 (r06)  0.50      0.45
==========================  =========  =========  =========
Global route overflow       41,638     11,723     11,574
Setup after global route    +28.9 ps   +22.6 ps   --
Hold buffers                12,499     11,275     --
Wire length                 --         2.71 m     --
==========================  =========  =========  =========

Density 0.50 gives almost all of the gain of 0.45 and keeps the engines'
cells closer together, so flow/config.mk sets PLACE_DENSITY to 0.50.
