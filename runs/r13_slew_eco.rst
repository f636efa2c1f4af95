.. ==========================================================================
.. r13_slew_eco.rst : slew repair of the scan enable nets in the ECO
.. ==========================================================================

=====================================
r13 Slew repair in the ECO
=====================================

The whole sign-off run on r12 failed the electrical check at SS in both
modes on 164 pins, all on the buffered scan enable nets:

::

  fail slew/func/SS: 164 pins over; worst load_slew33430/A 0.4209 ns
    (at most 0.32), u_engine2.u_list.x_q[14]$_DFFE_PP_/SE 0.4178 ns
  fail slew/shift/SS: 164 pins over; worst load_slew33430/A 0.4209 ns

The flow times the layout with the functional constraints, which hold
``scan_en`` and ``scan_mode`` at 0 by case analysis. The flow's timer then
propagates no transition on their nets: it read 108 ps at
load_slew33430/A, where a BUFx2 drives 19 loads and 54 fF. No repair before
routing saw these nets. A first slew repair in the ECO, still under case
analysis, found 1 net. With the test controls released from case analysis
for the slew repair alone, it found 28 nets and inserted 60 buffers; the
setup and hold repair that follow run under the case analysis again.

The run was made from a clean clone of 7b968d0, which rebuilt the base
layout to the identical netlist of r10 and r12. The following table gives
the sign-off command's electrical and slack checks (--only electrical,
slack) on r13 against the whole run's on r12.

==========================  ==================  ==================
Check                       r12                 r13
==========================  ==================  ==================
electrical                  11 of 13 (slew SS)  13 of 13
slack                       42 of 42            42 of 42
Setup, func SS              +61.1 ps            +61.1 ps
Hold, func and shift FF     +9.3 ps             +9.3 ps
Hold cells of the ECO       2,539               2,539
Slew buffers of the ECO     --                  60
==========================  ==================  ==================

The other checks of the whole run were not repeated on r13. The ECO moves
no existing cell and routes only the nets of new cells again, so the
placement, grid, LVS, DRC and equivalence results of r12 are expected to
hold, but that was not run. The project's own checks on r13 passed.

The root cause sits before the ECO: the flow's repairs see the scan enable
tree only as a constant. Releasing the case analysis in the flow's own
slew repairs is open.
