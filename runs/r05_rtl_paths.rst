.. ==========================================================================
.. r05_rtl_paths.rst : long RTL paths shortened, placed again
.. ==========================================================================

===================================
r05 Long RTL paths shortened
===================================

Run r04 closed setup only through the timing repair after placement, with
-297 ps after global placement. The RTL was changed on the paths that r04
listed:

* the intake checks and forwards a registered copy of the descriptor, so no
  path starts at ``job_data`` (scheduler urgency, allocator, intake and the
  inferred clock gates); a descriptor takes one more cycle;
* the engine precomputes its root-row compares and channel pick, copies the
  lane selects per slot and picks the wide node value by a registered flag;
* the result unit registers its traceback pair compares.

The bench, coverage (99.85% of lines, 99.18% of branches) and the mutant
check (26 of 30 and 17 of 20) passed on the new RTL. Synthesis gave 108,915
cells and 20,000 registers. The flow was run again from synthesis with the
same scripts. The following table gives the slow-corner setup figures
before and after.

======================================  ==============  ==============
Stage                                   r04 (ps / ns)   r05 (ps / ns)
======================================  ==============  ==============
Global placement                        -297.0 / -49.5  -100.4 / -3.8
Slew and load repair, legal placement   -231.2 / -35.8  -54.4 / -0.9
Placement timing repair                 +31.4 / 0       +29.3 / 0
======================================  ==============  ==============

Legal placement now meets the -56 ps bound without the timing repair. The
worst paths after global placement run inside the engine's list unit, from
a slot's leaf LLR to the metric and flip-candidate registers (18 cells); after
legal placement they are in the sorter's last stage (30 cells), which no
split inside the existing four stages shortened. One more sorter pipeline
cycle would take the round trip from 7 to 8 cycles against the limit of 10.
Placement holds 126,770 standard cells and 6,072 taps.

Global route after placement (signal nets, three rip-up rounds, supply
wiring stood in by a layer adjustment) gives a total overflow of 13,346
tracks at 46.5% usage, with 8,595 overflowing gcells and 3,508 nets across
the center line, against 7,045, 5,176 and 3,334 in r04. The per-slot copies
of the engine's lane selects add wiring in the middle; the congestion map in
runs/pictures shows the same places as r04, over u_llr4 and at the middle
memories' pins. This is the first work for routing.
