.. ==========================================================================
.. r01_engine_count.rst : engine count from the first synthesis
.. ==========================================================================

=================================
r01 Engine count from synthesis
=================================

The full RTL was synthesized at the slow corner (1.111 ns, every Vt, register
policy keep, no scan) with four engines, then with three, and with three and
inferred clock gates. The counts are given in the following table.

==============================  ==========  =========  ===========  =========
Netlist                         Cells       Registers  Area (um2)   Estimate
==============================  ==========  =========  ===========  =========
Four engines                    141,305     23,135     30,362       -10 ps
Three engines                   116,640     19,849     26,980       -2 ps
Three engines, clock gates      106,658     19,849     26,275       -2 ps
==============================  ==========  =========  ===========  =========

Each engine is about 23,500 cells, against 9,000 in the plan's budget. The
engine holds about 3,250 register bits (8 slots of metrics, CRC and parity
registers, L1/L2 and leaf LLRs, partial sums, level pointers, page tables and
the 256-bit read and hold registers), and each bit costs about three cells on
ASAP7: the scan-capable flop has only QN, so an inverter follows it, and an
enable multiplexer feeds it. The survivor permutation (an 8-way select of
every slot's state) and the lane selects by pointer make most of the rest.

Decision: ``NUM_ENGINES`` is 3, the count nearest the 50,000-cell estimate.
With four engines the placed design held 168,648 cells. Clock gating was
turned on in synthesis: 1,898 gates of the kit's ICG took 11,154 register
bits off their enable multiplexers, about 10,000 cells. The workload run
still meets the throughput goal with three engines (856.47 cycles between
codewords, 2,569 engine cycles a codeword against 4,096).

Not done: a smaller engine. Carrying L2 through the sort costs about 1,300
cells an engine, and re-reading it from memory instead would add about 180
cycles at N = 256.
