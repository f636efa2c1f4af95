.. ==========================================================================
.. runs.rst : table of layout and sign-off runs
.. ==========================================================================

==========
pdec runs
==========

Each run that decided something is listed in the following table, newest
last, with a record of its own. Timing is at the slow corner with scan
flops, 5% derates and the setup uncertainty in. Hold, DRC and overflow are
blank where the run did not reach the stage that gives them.

====  =========================  ========  ========  ========  ====  ========  ===  ==========  =======
Run   Stage reached              WNS (ps)  TNS (ns)  Hold      Eng.  Overflow  DRC  Cells       Commit
====  =========================  ========  ========  ========  ====  ========  ===  ==========  =======
r01   Synthesis                  -10       --        --        4     --        --   141,305     b46b3ad
r01   Synthesis                  -2        --        --        3     --        --   106,658     78f2711
r02   Legal placement            -243.0    -70.6     --        4     --        --   --          c8e3acb
r02   Placement repair           +41.1     0         --        4     --        --   168,648     b46b3ad
r03   Mutant check (function)    --        --        --        4     --        --   --          848f79b
r04   Global placement           -297.0    -49.5     --        3     --        --   125,215     dceb05c
r04   Placement repair           +31.4     0         --        3     7,045     --   125,215     dceb05c
r05   Global placement           -100.4    -3.8      --        3     --        --   126,770     7a2f6bc
r05   Legal placement            -54.4     -0.9      --        3     --        --   126,770     7a2f6bc
r05   Placement repair           +29.3     0         --        3     13,346    --   126,770     7a2f6bc
====  =========================  ========  ========  ========  ====  ========  ===  ==========  =======

Cells are synthesis counts for synthesis runs and placed standard cells
(without taps) otherwise. Overflow is the total of a global route after
placement.
