.. ==========================================================================
.. r21_own_checks.rst : SLVT and scan-chain checks held to their targets
.. ==========================================================================

==============================================
r21 SLVT and scan-chain checks at their bars
==============================================

Two of the project's own checks passed designs that miss the targets they
stand for. Neither change touches the RTL, the constraints or the layout.
The layouts below were built from commit 0df8a3d in a clean clone: the
placed DEF of the landing checks, the final DEF of release 1.1 (MD5
7d5635de) and the final DEF of the release 1.2 ECO (MD5 78b20de2), each the
same file as in run r20.

1 SLVT share
============

The target is at most 25% SLVT cells, for the chip's leakage budget. The
check divided the SLVT count by every instance of the netlist or DEF, fill,
decap, tap and end-cap cells included, and printed the share of logic cells
beside it without judging it. On the final DEF of 1.1 the logic cells are
133,958 of 339,418 instances, so the old bar admitted up to about 63% of
the logic cells as SLVT. Its planted fault made every RVT cell SLVT, far
beyond any bar.

The check now judges the share of logic cells alone on every file that it
reads: the synthesized netlist and placed DEF in the landing checks, and
the final DEF in the own checks of both layouts. The planted fault turns
RVT logic cells into their SLVT twins until 26% of the logic cells are
SLVT (``tests/faults/damage_def.py --slvt-share 26``). It runs in CI on a
copy of the placed DEF (``make check-layout-faults``) and in the sign-off
command's fault runs on a copy of each final DEF. The old and new checks on
these files gave the following.

=========================  ==============  ==============  =======  =======
File                       SLVT, all       SLVT, logic     Old      New
=========================  ==============  ==============  =======  =======
Placed DEF                 0.17%           0.18%           PASS     PASS
Final DEF, 1.1             0.39%           0.47%           PASS     PASS
Final DEF, 1.2             0.40%           0.48%           PASS     PASS
Placed DEF, fault at 26%   24.79%          26.00%          PASS     FAIL
Final DEF 1.1, fault 26%   10.47%          26.00%          PASS     FAIL
=========================  ==============  ==============  =======  =======

The synthesized netlist holds only logic cells and reads 4.21% under both.

2 Scan chains in the landing checks
===================================

The landing check of the placed layout counted scan flops, flagged plain
flops and read the SE pins at the floorplan, but followed no chain, so a
broken, looping or shared chain, a flop left off, or a chain that crossed
from ``clk`` flops into ``hclk`` flops passed CI and was found only by the
scan flush of the whole sign-off run.

The scan check now reads the connections of the placed DEF with the
project's chain tracer (``scripts/scan_chains.py``, which the flush uses on
the gate netlist) and traces every chain from ``scan_out[i]`` back to
``scan_in[i]`` through buffers and inverters. It requires the 16 scan ports
of each direction, 15 chains on ``clk`` and one on ``hclk`` with every flop
of a chain clocked from its own port, each scan flop on exactly one chain,
SE of every scan flop and clock gate from ``scan_en``, the ``clk`` chains at
most one flop apart (equal shares, plan section 7.2), and no flop out of
scan but the four reset-synchronizer stages. The ECO's own checks allow
the nine flops of plan section 8, step 5. The same check runs on each final
DEF in the own checks, so the five clock gates that the ECO added now have
their test enables traced to ``scan_en`` there too.

The old and new checks on intact and damaged copies of the placed DEF gave
the following. The swapped link is the planted fault of CI and of the
sign-off fault runs (``damage_def.py --swap-link 3:600``); the other two
copies were made by hand for this record and are not kept.

=================================================  =======  ==============================
Copy                                               Old      New
=================================================  =======  ==============================
Placed DEF, intact                                 PASS     PASS, 1,329 to 1,330 a chain
Final DEF 1.1, intact                              PASS     PASS, 1,329 to 1,330 a chain
Final DEF 1.2, intact (spread 9)                   PASS     PASS, 1,329 to 1,338 a chain
Final DEF 1.2, intact, spread 8                    --       FAIL, 9 apart
Placed DEF, links 600 and 601 of chain 3 swapped   PASS     FAIL, 1 flop on no chain
Placed DEF, an ``hclk`` flop moved into chain 2    PASS     FAIL, chain 2 clocked by hclk
Placed DEF, flops of chains 2 and 15 swapped       PASS     FAIL, both chains break
=================================================  =======  ==============================

Lines of the check on the placed DEF in CI::

  check_layout: scan: PASS: 16 of 16 chains traced, 20014 of 20014 scan flops
  on them, 1329 to 1330 flops on each clk chain (at most 1 apart), 70 on the
  hclk chain; SE of each scan flop and clock gate on scan_en; 4
  reset-synchronizer stages out of scan: ...

and on the planted fault::

  check_layout: scan: FAIL: ...
      1 scan flops are on no chain, first u_engine0.u_pages.dec_table\[48\]$_DFFE_PP_

With the trace, the layout check takes about 5 s on the placed DEF and
19 s on a final DEF. ``make ci`` passed 10 of 10 steps with both checks and the new
fault step.

3 Not checked
=============

The check does not test that a chain never ends on a flop whose D input
comes from the other clock or from a port (plan section 7.2), which the
stitching script keeps. The order of the flops within a chain, and the wire
of the links, are judged only by the sign-off timing of the shift mode.
