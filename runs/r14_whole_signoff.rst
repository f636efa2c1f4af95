.. ==========================================================================
.. r14_whole_signoff.rst : whole sign-off run on the layout of the committed flow
.. ==========================================================================

=====================================
r14 Whole sign-off run
=====================================

A clean clone of 9effc4e, with an empty build folder, ran
``make PNR_THREADS=6 SIGNOFF_WHOLE_JOBS=3 signoff``: synthesis, the layout
flow to the routed and filled base layout, the timing ECO, the hand-off
views, the sign-off command over every check with ``--record``, and the
project's own checks. It took 166 minutes on this machine, 158 of them in
the sign-off command. The layout is that of r13: the ECO inserted the same
60 slew buffers on 28 nets and 2,539 hold cells, and the final layout holds
141,732 logic cells, 5,995 taps and end caps, 193,204 filler and decap
cells and 10 memories.

The sign-off command's verdict was::

  SIGNOFF PASS pdec: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record

The checks that had not reported on any earlier layout (gatesim, mutants,
routing, levels, goals and faults) reported in this run. Its lines, with
the figures that each item gave, shortened:

::

  PASS  size         1.063e+05 cells (at most 1.5e+05), buffers and ties aside
  PASS  design, structure (23 unread inputs listed), placement, grid, macros
  PASS  crossings    10 of 10; other/rst_n and other/hresetn listed, not verified
  PASS  lvs          0 shorts, 0 of 145,045 nets open (metal traced to cell pins)
  PASS  equiv        20,018 of 20,018 registers, 70 of 70 outputs (scan_en = 0)
  PASS  coverage     lines 99.852% (2,028 of 2,031), branches 99.301% (852 of 858)
  PASS  electrical   13 of 13; worst slew 0.2772 ns at SS (at most 0.32)
  PASS  parasitics, corners
  PASS  slack        42 of 42
  PASS  bench        12 of 12 runs
  PASS  rtl          2 of 61,824 compare points rest on 20,000 random cycles
  PASS  power        89.71 mW, workload run, func, TT
  PASS  ir           VDD 0.951%, VSS 0.614% (at most 3%)
  PASS  exceptions, constrained, clocks, sdc
  PASS  routing      0 of 145,043 nets open, 0 shorts, 0 violations, none above M7
  PASS  gatesim      24 of 24: 12 runs on the synthesized and on the final
                     netlist, each from three random starts and from all ones
  PASS  drc          140 of 700 windows; 102,141 markers in 15 rules that
                     stock blocks break too, not judged
  PASS  mutants      27 of 30 (at least 85%), 18 of 20 control (at least 70%)
  PASS  goals        6 of 6
  N/A   levels       no hardened block
  N/A   faults       no [[fault]] listed
  N/A   record       20 figures written to runs/signoff.csv

The slack check's worst paths at each mode and corner:

=========  ======================================  ======================================
Corner     Setup                                   Hold
=========  ======================================  ======================================
func SS    +61.1 ps, u_sorter1 stage 3 to          +21.5 ps, u_palloc.chan_spare[1] to
           out_index[21]                           u_fsb.job_k[3] scan input
func TT    +236.6 ps, llr_tag[7] to                +16.1 ps, u_engine2.late_key_q[0] to
           u_intake.order_count[4]                 cur_key_q[1] scan input
func FF    +306.6 ps, u_llr1 read data to          +9.3 ps, u_engine1.flight_tag_q[26] to
           u_xbar.llr_ret_q[306]                   flight_tag_q[18] scan input
shift SS   +396.4 ps                               +21.5 ps
shift TT   +632.8 ps                               +16.1 ps
shift FF   +763.4 ps                               +9.3 ps
=========  ======================================  ======================================

The clocks check gave a port skew on ``clk`` at SS of 54.8 ps against its
limit of 55.55 ps (u_result.end_valid against a mean of 370.5 ps), the
closest margin of the run. The clock slew at TT was 44.8 ps against 60.

The lock check had nothing to compare in this run's clone. The lock check alone
(``--only lock``) on the same commit in the working checkout passed, 2 of
2 items. The surviving mutants are those of r11 (numbers 3, 4, 8, 104 and
105). No [[fault]] is listed: the project's own checks are each seen to
fail by their own make targets (scan-flush-mutant, x-check-mutant and the
checks' own self-tests), not through the sign-off command.

The project's own checks (``make own-checks``) passed on the same layout:
utilization 46.0% of 57,787 um2 at 4.00:1, memories, halos, 310 pins on
their edges, 20,014 scan flops and 1,887 clock gates with SE on scan_en,
signals on M2 to M7; SLVT 3.80% of 340,931 cells; 16 chains traced and
flushed on the final netlist; the four-state check after reset on the RTL
and the final netlist; the bench runs size and reset_core on the final
netlist. The clock arrivals equal those of r13 (clk at SS 266.9 to 468.4
ps, mean 405.9 ps).

runs/signoff.csv holds the 20 figures of this run. runs/pictures/routed.png
and routed_middle.png were drawn from its layout.

After the run, four [[fault]] entries were added to the sign-off
configuration: every RVT cell of the final DEF made SLVT, u_llr0 turned
by 180 degrees, a scan link of chain 3 swapped, and the register behind
``res_last`` cut from its reset in the final netlist. The faults check
alone (``--only faults``) on the r14 layout caught all four in 47 s. The
floorplan check then gained the plan's rule that pins keep 7.48 um from
the die corners; on the r14 layout it fails on the 20 pins of unread
inputs, which stand 0.78 to 2.87 um from the west edge's corners, and the
miss is listed in signoff/pending.
