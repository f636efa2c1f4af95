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
r06   Detailed route (stopped)   +28.9     0         +5.0      3     41,638    0    --          7a2f6bc
r07   Global route, density 0.5  +22.6     0         --        3     11,723    --   --          7a2f6bc
r08   Global route (stopped)     +34.2     0         --        3     26,600    --   --          69160ac
r09   Detailed route (stopped)   +31.3     0         +7.9      3     19,462    846  --          69160ac
r10   Routed, filled, GDS        +61.1     0         -1.0      3     13,693    0    139,143     05cb16a
r11   Mutant check (function)    --        --        --        3     --        --   --          f1609d9
r12   ECO, sign-off in parts     +61.1     0         +9.3      3     --        0    141,672     d147dd6
r13   ECO with slew repair       +61.1     0         +9.3      3     --        0    141,732     7b968d0
r14   Whole sign-off, PASS       +61.1     0         +9.3      3     --        0    141,732     9effc4e
r15   Pins out of corners, PASS  +61.1     0         +9.3      3     --        0    141,732     ba2b89d
r16   Closure trials, best       --        --        --        3     4,297     --   --          --
r16   u_dec1 after a channel     -37.4     -0.19     +4.0      3     4,627     0    --          2bb27c3
r17   Release 1.0, FAIL slew     +44.5     0         +2.3      3     6,274     0    136,064     7e2eb11
r18   Release 1.0, PASS          +44.5     0         +2.2      3     6,274     0    136,062     92ae8a0
r19   Trial p2, routing target   +29.3     0         +1.8      3     4,438     --   130,393     --
r19   Trial q1, LVT tree         +17.9     0         +4.5      3     6,145     --   132,989     --
r19   Release 1.1                +32.0     0         +4.8      3     2,458     0    133,958     50756fa
r20   Release 1.2, ECO           +32.0     0         +5.5      3     --        0    134,161     971dd82
r20   Release 1.2, PASS          +32.0     0         +5.5      3     --        0    134,161     ab26d42
r21   Own checks, SLVT and scan  --        --        --        3     --        --   --          4162b29
====  =========================  ========  ========  ========  ====  ========  ===  ==========  =======

Cells are synthesis counts for synthesis runs and placed standard cells
(without taps, fill and decap) otherwise. Overflow is the total of a global
route after placement up to r05, and of the flow's own global route from r06
on. Timing of r06 to r09 is the flow's own figure after the repair on the
global routes (r06: after the tree), and that of r10, r12 to r15, r16, r17
and r18 is the sign-off command's on the extracted layout. The r16 rows are
the best global route of the closure trials and one routed trial
(runs/r16_closure.rst). r18 keeps r17's base layout, so its overflow is
r17's. The r19 trials are two of those in runs/r19_release.rst that ran
through the sign-off slack check; their timing is the sign-off command's
and their cells the repair report's. The r20 rows are the sign-off record run
of the ECO layout of release 1.2 and its release run, on the same final
DEF (runs/r20_functional_eco.rst); the ECO routes only its own nets, so no
overflow of a whole global route is counted. r21 ran the mended own
checks on the layouts of r20 and on damaged copies of them
(runs/r21_own_checks.rst). DRC is the detailed router's count.
