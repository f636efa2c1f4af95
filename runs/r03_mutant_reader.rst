.. ==========================================================================
.. r03_mutant_reader.rst : RTL as read by the mutant check
.. ==========================================================================

==================================
r03 RTL as read by the mutant check
==================================

The first mutant run of the sign-off command stopped before drawing any
mutant, because the bench failed on the unmutated design as the check reads
it:

::

    error run: with no mutant on, run test=workload of pdec_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL workload: result of tag 0
    word 0 is 0x00000000, expected 0x000802ad

The same bench passed on the RTL in Verilator. The design read through the
Yosys SystemVerilog front end was written out and simulated with probes on
the engine: every slot metric stayed 0, the f/g lanes gave 0, and the
engine's A hold took only the lowest byte of each channel row. The channel
row was written as a computed part-select on the left of an assignment
(``hold_a_q[64*q + 8*b +: 8] <= ...``). The front end turns it into a shift
whose Verilog form (a part-select with a negative base) the simulator reads
as zero; a two-line test case showed the same. The job table's channel page
write had the same form.

Both writes now use constant indices under a compare, and the engine's
register arrays are packed. After the change the unmutated bench passed,
coverage passed, and the mutant draw gave 19 of 30 general mutants caught
(85% needed) and passed the control draw. The survivors are listed in
signoff/pending and are the next work on the bench.
