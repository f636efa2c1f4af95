.. ==========================================================================
.. r02_placement_repair.rst : placement without and with timing repair
.. ==========================================================================

=====================================
r02 Placement and its timing repair
=====================================

The first full-size placement (four engines, 143,403 synthesized cells)
ended at legal placement and missed the slow-corner clock by 243 ps, with
scan flops, 5% derates and the setup uncertainty in. Every one of the worst
paths ran from the descriptor port into the scheduler's urgency registers:

::

     slack depth  startpoint     endpoint
    -243.0    25  job_data[40]   u_sched.urgency_q[167]$_DFF_P_/D
    -242.7    25  job_data[40]   u_sched.urgency_q[239]$_DFF_P_/D

The 500 ps input budget leaves about 560 ps, and the deadline minus NOW is
formed from the port and loaded into one of sixteen entries in that cycle.
The flow then gained the stock timing repair after legal placement, and the
bar list of small cells was applied to it (r04). The following table gives
the figures before and after.

=========================================  ==========  ==========  =========
Run                                        WNS (ps)    TNS (ns)    Engines
=========================================  ==========  ==========  =========
Legal placement, no repair                 -243.0      -70.6       4
Placement repair                           +41.1       0           4
=========================================  ==========  ==========  =========

The repair hides the RTL's long paths rather than removing them: the same
paths stand at -297 ps after global placement in r04, and they are being
shortened in the RTL.
