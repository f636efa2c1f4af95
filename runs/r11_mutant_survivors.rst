.. ==========================================================================
.. r11_mutant_survivors.rst : mutant survivors of the function check
.. ==========================================================================

==========================================
r11 Mutant survivors of the function check
==========================================

The sign-off command's run of the lock, design, bench, coverage and mutant
checks on 4ad7fb6 passed its bars with 27 of 30 general and 17 of 20
control mutants caught. It left the six survivors of the following table.
Each was traced in the RTL, and the ones that the bench could reach were
given stimulus. The RTL was not changed.

======  ==================================  ==========================================  ==============
Mutant  Place                               Change                                      Outcome
======  ==================================  ==========================================  ==============
3       pdec_engine_list.sv:169, engine 0   flip_q[22] stuck at 1 in the metric of      Equivalent
                                            output place 2
4       pdec_sorter.sv:161, sorter 0        merge term of flip place 5 stuck at 0       Equivalent
8       pdec_engine_fg.sv:49, engine 2      magnitude_b[5] stuck at 1 in the zero       Equivalent
                                            test of g with equal signs
103     pdec_engine.sv:1336, engine 2       mask_push inverted in the update of         Caught by the
                                            mask_valid_q                                backpressure run
104     pdec_engine.sv:1375, engine 2       dec_open stuck at 0 in the load of          Not observable
                                            dec_mem_q                                   from the check's
                                                                                        start state
105     pdec_engine.sv:1309, engine 2       chn_load stuck at 1 in the load of          Equivalent
                                            chn_mem_q
======  ==================================  ==========================================  ==============

1 Stale mask row (103)
======================

mask_valid_q is cleared while an engine waits to start and set by the
first mask row of the job. With the mutant it is set in every cycle without
a mask row, so the engine takes mask_q as the row of its window as soon as
the job starts, whenever mask_window_q still holds that window from the job
before. Only an N = 32 job leaves window 0 behind. The row normally comes
back 5 cycles after the start and the first leaf 28 cycles after it at the
earliest, so no run saw the difference.

The new case held and a second part of the backpressure run close that
gap. The result port is held low from the first result on, so that result
keeps five pages of the first decision memory while an N = 512 job is
given its pages, and the records of that job from 128 up are placed in the
second memory. Engine 2 decodes an N = 32 job of K = 31 meanwhile. Once
the first result has left, an N = 256 job takes engine 1, and the second
result is held for 600 cycles. The result unit then reads the N = 512
job's upper records, 126 rows without a break, while engine 2 starts an
N = 32 job of K = 18. The result unit comes before the engines on that
memory, so the engine's first mask row arrives more than 70 cycles after
its start, after the first leaf. With the mutant the engine decodes its
first bits with the old mask, bit 1 as an information bit, and the run
fails:

::

    BENCH FAIL backpressure: result of tag 4 word 1 is 0x01f00000, expected 0x1fe00000 (clk cycle 63072, 70073.548 ns)

A probe copy of the bench showed the overlap for second holds from 550 to
640 cycles. Outside that range the run still passes on the design, but no
longer reaches the mutant.

2 Survivor places of the sorter (3 and 4)
=========================================

Hard candidate i meets flip candidate 7 - i in the sorter's merge. The
flip candidate of a slot is its metric plus a penalty of 0 or more,
saturated at 4,095, so it is never below the hard candidate of the same
slot. If the flip at sorted place 7 - i were below the hard candidate at
sorted place i, the flips at places 0 to 7 - i and the hard candidates of
their 8 - i slots would all lie below that hard candidate. Only i hard
candidates do, so 8 - i <= i and i >= 4. keep_hard[0] to keep_hard[3] are
therefore always 1, and output places 0 to 3 always carry a hard decision.

Mutant 4 forces to 0 the term of flip place 5, whose value is
!keep_hard[2]. The slots of a half are all different, so no earlier term
has set that bit of flip_mask, and the term is always 0 on the design.

Mutant 3 lies in the metric update of output place 2, which reads flip_q
only when flip[2] (survivor bit 11, that is !keep_hard[2]) is 1. That bit
is always 0, so the stuck bit is never read.

A probe copy of the bench read keep_hard[3:0] in all 26,373 sorts of the
twelve runs on 4ad7fb6 and found it at 1 in every one.

3 Negative zero at a g lane (8)
===============================

The mutant changes the lane's output only when g is selected, the two
signs agree and both magnitudes are 0, that is when b is 0x80. The lane's
output is used only when a root row is pushed, when a B row comes in, or
when L2 is loaded. A root row's b is a channel LLR, which the engine turns
into sign and magnitude with -128 taken as -127, so it is never 0x80. A B
row was written by an f/g lane of the same job, and every lane ANDs its
sign with the nonzero flag. A probe copy of the bench saw 0x80 at a g
lane's b input 96 times in the ties run, always stale hold data in a cycle
whose output was not used.

4 Decision memory select (104)
==============================

Engine 2 reaches only the second decision memory, and the allocator gives
it pages of that memory alone, so dec_mem_q is 1 at every access. The
mutant never loads dec_mem_q, which keeps its power-up value. The check
starts its mutant runs with every flip-flop at 1, and then no output
differs. From a start at 0 the mutant is caught: the workload run with the
mutant on and all flip-flops at 0 stopped with no transfer for 100,000
cycles, because engine 2's first decision access went to a memory outside
its reach. No input sets dec_mem_q, so no stimulus catches it in the
check.

5 Channel memory select (105)
=============================

Engine 2 decodes N <= 256, since the scheduler gives N = 512 and 1,024 to
engine 0 only. It then has at most 16 channel row pairs, and chn_line
stays below 32 from the start of a job's root operation, because side 1 is
only read while root_pair_q is below job_pairs_q. chn_page is therefore
job_chan_q[3:0] throughout, and chn_mem_q, loaded in every cycle by the
mutant, holds job_chan_q[3], the value that every load gives it. job_chan_q
changes only while the engine is idle, when no channel request is held,
and the crossbar uses chn_mem only with chn_req.

6 Result
========

The following table compares the check on 4ad7fb6 with the run on
f1609d9, which adds the held case.

=====================================  ==========  ==========
Figure                                 4ad7fb6     f1609d9
=====================================  ==========  ==========
General mutants caught                 27 of 30    27 of 30
Control mutants caught                 17 of 20    18 of 20
Line coverage                          99.85%      99.85%
Branch coverage                        99.18%      99.30%
Simulation time of the twelve runs     15.7 s      12.4 s
=====================================  ==========  ==========

The simulation time is the sum of the runs' own times on a shared machine.
The backpressure run went from 0.87 s to 1.27 s. The survivors left are 3,
4, 8, 104 and 105. The run's check lines:

::

    PASS  bench        16 of 16 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 707 s

The arguments of sections 2, 3 and 5 were worked by hand and backed by the
probes named. No tool proved them.
