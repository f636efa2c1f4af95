.. ==========================================================================
.. r12_eco_signoff.rst : timing ECO on r10 and the whole sign-off run
.. ==========================================================================

=====================================
r12 Timing ECO and whole sign-off
=====================================

The whole sign-off run on the r10 layout was read up to its timing checks
and then stopped, so that the whole run could be made on the repaired
layout. Its slack at every mode and corner is given below; its one miss was
a hold path of -1.0 ps at FF in func, from u_engine0.fin_pass_q[7] to the
scan input of u_engine1.u_list.metric_q[23]. The flow's own extraction read
the same path at +0.06 ps, 1.1 ps better.

flow/eco.tcl reads the routed database with its extracted parasitics at
both corners, repairs setup (none was needed) and then hold at a margin of
4 ps with the delay cells, legalizes only the new cells, takes up the wires
of the touched nets and routes them again. From 10 endpoints under the
margin it inserted 2,539 hold cells (+0.5% of the cell area), because the
repair kept adding cells after the worst endpoint had passed the margin;
the cause was not found. 4,738 nets were routed again, from 341 violations
to 0 in six iterations. A clean clone of the same commit rebuilt the
layout to the identical final netlist.

The following table gives the worst slack of the sign-off command at each
mode and corner, before and after the ECO.

=====================  ====================  ====================
Mode, corner           r10 setup / hold      r12 setup / hold
=====================  ====================  ====================
func SS                +61.1 / +11.5 ps      +61.1 / +21.5 ps
func TT                +234.3 / +6.7 ps      +234.0 / +16.1 ps
func FF                +302.3 / -1.0 ps      +302.0 / +9.3 ps
shift SS               +396.4 / +11.5 ps     +396.4 / +21.5 ps
shift TT               --                    +632.8 / +16.1 ps
shift FF               --                    +763.4 / +9.3 ps
=====================  ====================  ====================

The whole sign-off run on the r12 layout (-j 3) was stopped after 2 hours,
with DRC at 34 of its 140 windows and a third of its checks still to come, so that the landing would not wait on it. DRC was run again on its own
at -j 6, and the checks that had not reported in a third run, on the same
database. Their lines are given below, shortened.

::

  PASS  lock, size, design, structure (23 unread inputs listed), grid,
        crossings, placement, equiv, lvs, coverage, bench, rtl,
        parasitics, slack (42 of 42), corners, power, macros, ir
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 164 pins over; worst load_slew33430/A 0.4209 ns
        fail slew/shift/SS: 164 pins over
  PASS  drc          3 of 3 items passed
        note: the deck ran on 140 of the die's 700 windows
        note: 102088 markers lie in 15 rules that stock blocks break too
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
        note: timed by set_max_delay alone, with no port budget: rst_n
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed

The checks gatesim, mutants, routing, levels, goals and faults of the third
run had not reported when this record was written, after 80 minutes; they
are not read. The bench, coverage and mutant checks passed in CI on
7b968d0 (RTL and bench unchanged from r12).

The static drop was 0.95% on VDD and 0.61% on VSS, against 3%. The
equivalence and rtl checks held scan_en at 0 and left the scan outputs out;
two of 61,824 compare points of the rtl check (u_palloc.chan_spare[1] and
[3]) rest on 20,000 random cycles. LVS traced the GDS's metal and vias to
the cells' pins, since the kit has no LVS deck, and took the memories as
their LEF pins. Because the checks came from three runs, the run wrote no
runs/signoff.csv; r13 recorded its electrical and slack figures.
