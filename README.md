# Arica-PDEC

Arica-PDEC (`pdec`) is the uplink control polar decoder pool of a 5G NR
base-station baseband chip. It decodes PUCCH and UCI-on-PUSCH polar codewords
of 3GPP TS 38.212, clause 5.3.1, from rate-recovered LLRs with CRC-aided
successive cancellation list decoding at list size 8, for N = 32 to 1,024
with CRC6 and parity-check bits or CRC11. Three SCL engines share two sorters,
a page allocator and ten SRAMs behind a crossbar. The block is a flat ASAP7
layout at 900 MHz, with an AHB-Lite control port at 450 MHz.

![Routed layout](runs/pictures/routed.png)

The picture shows the routed layout of run r15, the signed-off layout (signal
and clock wiring; the supply straps are hidden): the control strip and the reliability and west
decision memories in the far west, u_llr0 and u_llr1, the engines, crossbar
and sorters in the middle with the two channel memories just east of the
center line, and u_dec1 over u_llr4, u_llr2 and u_llr3 in the east.
runs/pictures/routed_middle.png shows the middle 60 um.

## Status

The block is **signed off**. The whole sign-off run, every check on one
layout, ended with `SIGNOFF PASS pdec: 29 passed` (run r15,
runs/r15_pin_corners.rst), and the project's own checks passed on the same
layout. The run was made with `make signoff` in a checkout of commit
ba2b89d whose build held the base layout of r14: its content stamps
matched, so synthesis and the layout flow up to the routed base layout
were not run again, and the ECO, the hand-off views, the sign-off run and
the own checks took 100 minutes. r14 had rebuilt the same base layout
from a clean clone. The checks frozen, antenna, rebuilt, levels and
record had nothing to judge: the kit has no antenna rules, the block holds
no hardened block, and the run wrote runs/signoff.csv. Four faults planted
in copies of the final layout, one for each of the project's own layout,
SLVT, scan flush and four-state checks, were each caught in the run.
`signoff/pending` is empty.

r15 differs from r14 (runs/r14_whole_signoff.rst), the first whole run to
pass, only in the places of the 20 pins of unread inputs, which the ECO
now moves out of the die corners; the final netlist is identical.

The RTL is frozen at commit 69160ac (doc/plan.rst, section 6.1), with a die
of 493.737 x 133.154 um (65,743 um2) and a core of 480.762 x 120.150 um
(57,764 um2) at 46% utilization. The open items and known weaknesses are
listed below.

## Targets and results

The following table holds each target of the specification against the latest
measured figure, with the run that gave it. Every figure comes from the
whole sign-off run r15 on the layout that the committed flow builds, from
commit ba2b89d, or from the project's own checks on the same layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +61.1 ps in func at SS; +236.6 ps at TT, +306.6 ps at FF | r15, ba2b89d |
| Hold at FF | >= 0 | +9.3 ps in func and shift at FF; +21.5 ps at SS, +16.1 ps at TT | r15, ba2b89d |
| Shift mode, 10 ns | setup and hold >= 0 | setup +396.4 ps at SS, +632.8 ps at TT, +763.4 ps at FF | r15, ba2b89d |
| Fabric clock | 2.222 ns | met (the worst slacks above cover both clocks) | r15, ba2b89d |
| Throughput, N = 256, K = 60 | interval x engines <= 4,096 cycles | 856.47 x 3 = 2,569 cycles (2,638 a codeword per engine in steady state) | r15 bench workload, ba2b89d |
| Engines | 3 to 6 | 3 (read from ENGINES) | r15 bench workload, ba2b89d |
| Sorter round trip, no contention | <= 10 cycles | 7 cycles | r15 bench sorter, ba2b89d |
| Allocator, back-to-back grants | 1 page a cycle | 1.00 cycles a page | r15 bench alloc, ba2b89d |
| Allocator, free to grant | next cycle | 1 cycle | r15 bench alloc, ba2b89d |
| Result bit-exact with the model | all runs | 12 of 12 bench runs pass on the RTL; 24 of 24 gate-level runs (synthesized and final netlists) | r15, ba2b89d |
| Line and branch coverage | >= 90% | 99.85% of lines, 99.30% of branches | r15, ba2b89d |
| Mutants | 26 of 30 general, 14 of 20 control | 27 of 30 and 18 of 20 | r15, ba2b89d |
| Placed cells | about 50,000 (estimate) | 141,732 logic cells, 5,995 taps and end caps, 193,204 filler and decap cells, 10 memories (synthesis 106,540) | r15, ba2b89d |
| Outline | 4:1, 46% starting utilization | core 57,764 um2 at 4:1 (480.762 x 120.150 um), 46.0%; die 493.737 x 133.154 um | r15, ba2b89d |
| SLVT share | <= 25% of cells | 3.80% of all instances (scripts/check_vt.py) | r15, ba2b89d |
| Static IR drop | 3% per rail | 0.95% VDD, 0.61% VSS (sign-off ir check at 89.71 mW, workload run at TT; memory power from the specification's figures, an estimate) | r15, ba2b89d |
| DRC and LVS | no class beyond a stock block's; LVS clean | DRC passed on 140 of 700 windows (102,141 markers in 15 rules that stock blocks also break, not judged); LVS passed by tracing metal to cell pins (the kit has no LVS deck); routing: 0 opens, shorts and rule violations | r15, ba2b89d |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 (scripts/check_layout.py and the sign-off routing check) | r15, ba2b89d |

The cell count is more than twice the estimate: each engine synthesizes to
about 23,500 cells against the plan's 9,000, so `NUM_ENGINES` is 3, the count
nearest the estimate (runs/r01_engine_count.rst).

The project's own checks on the r15 layout (`make own-checks`) passed:
utilization, memories, halos, pin sides, scan structure and routing layers;
the SLVT share; a shift of a pattern through all 16 scan chains on the final
netlist; the four-state check that no control output is unknown after reset,
on the RTL and the final netlist; and the bench runs size and reset_core on
the final netlist. Clock arrivals at the registers on the extracted layout,
from flow/report_clock.tcl, are given in the following table (slow corner
late and fast corner early, derates included).

| Clock | Corner | Registers | Earliest | Mean | Latest | Memories against the mean |
|---|---|---|---|---|---|---|
| clk | SS, late | 19,956 | 266.9 ps | 405.9 ps | 468.4 ps | 32.5 to 139.0 ps earlier |
| clk | FF, early | 19,956 | 135.4 ps | 188.2 ps | 221.8 ps | 11.8 to 52.8 ps earlier |
| hclk | SS, late | 72 | 100.3 ps | 101.3 ps | 102.1 ps | |
| hclk | FF, early | 72 | 44.3 ps | 45.6 ps | 46.2 ps | |

## Open items and known weaknesses

- The pin placer puts pins without a connection into the die corners; the
  ECO moves the 20 pins of unread inputs out of them (r15), where the
  floorplan's own pin step should place them.
- Margins are thin in three places of r15: the port skew of `clk` at SS
  is 54.8 ps against its limit of 55.55 ps, hold at FF is +9.3 ps, and
  setup at SS is +61.1 ps. A change to the tree or the ECO can break the
  first.
- DRC was judged on 140 of the die's 700 windows, the sample that the
  sign-off command draws; 102,141 markers lie in 15 rules that stock
  blocks break too and are not judged.
- The repairs before routing time the layout with the functional
  constraints, in which the scan enable and test mode are constants, so
  they never see the slew on the scan enable tree (164 pins over 320 ps at
  SS on r12). The ECO repairs it after routing (r13, r14); the flow's own
  slew repairs do not yet release the case analysis.
- The ECO's hold repair inserted 2,539 delay and buffer cells for 10
  endpoints under its 4 ps margin; the repair went on adding cells after
  the worst endpoint had passed (r12, r14, r15). The cause was not found.
- The global route leaves an overflow of 13,693 tracks against the
  platform's 25% reserve, spread over the middle band; detailed routing
  clears it (r10). The hold repair on the global routes takes 7,990 buffers
  because the delay cells are freed only after the tree.
- Clock arrivals at the registers spread over 201.5 ps at SS (266.9 to
  468.4 ps), counting registers behind the clock gates; the tree builder
  reports 25.8 ps of skew at placement. Sign-off passes skew and slack, but
  the spread costs hold buffers.
- The placed cell count is 2.8 times the 50,000-cell estimate (r01).
- The grid doubles the M1 rails on M2, and M8 carries only the ring, because
  M8 straps over the rows stop the grid builder; the specification asks for
  M1 rails and M8 and M9 straps.
- Five mutants survive (runs/r11_mutant_survivors.rst, the same five in r14 and r15). A flip metric bit of
  engine 0, a sorter merge term, a zero test of an engine 2 g lane and the
  channel memory select of engine 2 are equivalent by hand arguments, not
  by a proof. Engine 2's decision memory select is caught only from a start
  with that flip-flop at 0, which the check does not use.
- The bench built with a random start state of every flip-flop
  (`+verilator+rand+reset+2`) stops at 1 ns, the first clock edge, on the
  reach assertion of the crossbar (rtl/pdec_xbar.sv, line 422) with seeds
  2 and 3; seed 1 passes. The assertion is off only while the core reset
  register `rst` is 1 or unknown, and before the bench's first core reset
  that register holds its random start value: at 0 it lets the assertion
  judge the random request and memory index that the same start gives the
  engines. The check, not the design, is then at fault, since nothing is
  defined before the first reset; an assertion that waits for a first
  reset would remove the stop. The sign-off bench starts every flip-flop
  at 0 and is not affected.
- The equivalence proof holds scan_en at 0 and leaves out the scan outputs
  and the clock-domain crossing (see the equivalence notes under tools/);
  the scan path is covered by the project's own flush of all 16 chains.
- The hand-off timing models and abstract are written (`make handoff`) but
  no check compares them with the layout. No ATPG patterns are delivered
  and no fault coverage has been measured.


## Layout

| Item | Where |
|---|---|
| RTL, one module per file | `rtl/` (top `pdec`, parameters in `pdec_pkg`) |
| Specification | `doc/plan.rst`, `doc/interface.rst`, `doc/units.rst` |
| Design review | `doc/design_review.rst` |
| Integration notes: hand-off set, pins, clocks, budgets, supply, scan | `doc/integration.rst` |
| Reference model and vector generator | `model/` |
| Bench and memory models | `tb/` |
| Vectors from the model, fixed inputs | `tests/cases/`, `tests/fixtures/` |
| Constraints by mode | `constraints/` |
| Floorplan, grid, scan and placement scripts | `flow/` |
| Tool commands, synthesis script, tool versions | `tools/` (see `tools/README.rst`) |
| Sign-off configuration and open items | `signoff/` |
| Run table, records and pictures | `runs/` |

## Tools

The project needs the `signoff` command (1.6d) for its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7
platform. Verilator runs the bench. Python 3 with NumPy runs the model.

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model self-test, sign-off lock, design, bench, coverage and mutants, the flow through global placement, equivalence of the placed netlist, the early sign-off run on the placed DEF, and the floorplan, scan and SLVT checks |
| `make bench` | The twelve bench runs through the sign-off command |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make synthesis`, `make floorplan`, `make place` | The flow up to a stage, in `build/pdec` |
| `make cts`, `make grt`, `make route`, `make finish`, `make gds` | The clock tree, global route, detailed route with fill, final database and GDS of the base layout |
| `make eco` | The ECO on the routed base layout (slew, setup and hold repair, and the unread inputs' pins moved out of the corners), its final database and GDS (the layout that sign-off reads) |
| `make handoff` | GDS, netlist, parasitics, constraints, a timing model for each corner, abstract LEF and pin table in `build/pdec/handoff` |
| `make own-checks` | The project's own checks on the ECO layout: floorplan and scan structure, SLVT share, clock arrivals, scan flush, four-state check after reset and two bench runs on the final netlist |
| `make signoff` | Everything above from the sources, the whole sign-off run with `--record`, and the own checks |
| `make clock-report CLOCK_STAGE=4_cts` | Clock arrivals at the registers after a stage |
| `make pictures`, `make routed-picture` | The placed layout with the congestion map, and the routed layout |

The test command is `make ci`. `.ci/run` installs what it needs and calls it.
Its run from a clean clone of be09236, with an empty HOME, took 516 s on this
machine (early sign-off 322 s, flow through placement 126 s, equivalence
41 s, with the function checks beside them). A clean clone builds the signed-off layout with
`make eco handoff` in about 10 minutes on 6 threads; `make signoff` took
166 minutes in r14 from a clean clone (-j 3); in r15 the sign-off run
took 99 minutes at -j 5. DRC, the gate-level runs and the mutants take
the longest.
