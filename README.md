# Arica-PDEC

Arica-PDEC (`pdec`) is the uplink control polar decoder pool of a 5G NR
base-station baseband chip. It decodes PUCCH and UCI-on-PUSCH polar codewords
of 3GPP TS 38.212, clause 5.3.1, from rate-recovered LLRs with CRC-aided
successive cancellation list decoding at list size 8, for N = 32 to 1,024
with CRC6 and parity-check bits or CRC11. Three SCL engines share two sorters,
a page allocator and ten SRAMs behind a crossbar. The block is a flat ASAP7
layout at 900 MHz, with an AHB-Lite control port at 450 MHz.

![Routed layout](runs/pictures/routed.png)

The picture shows the routed layout of run r10 (signal and clock wiring; the
supply straps are hidden): the control strip and the reliability and west
decision memories in the far west, u_llr0 and u_llr1, the engines, crossbar
and sorters in the middle with the two channel memories just east of the
center line, and u_dec1 over u_llr4, u_llr2 and u_llr3 in the east.
runs/pictures/routed_middle.png shows the middle 60 um.

## Status

The design is **not signed off**. The RTL is frozen at commit 69160ac
(doc/plan.rst, section 6.1), with a die of 493.737 x 133.154 um (65,743 um2)
and a core of 480.762 x 120.150 um (57,764 um2) at 46% utilization. The flow
runs from the RTL to a routed, filled layout and its GDS, then a scripted
timing ECO on the routed database (flow/eco.tcl) whose result is the layout
that the sign-off command reads. On that layout (run r12) the sign-off
command's checks were read in three runs on one database: every check that
reported passed except the slew limit at SS on 164 scan enable pins, which
the ECO of r13 repairs. Six checks (gatesim, mutants, routing, levels, goals and
faults) had not reported when this was written, so the whole run is not
complete; bench, coverage and mutants pass in CI at 7b968d0. The layout of
the committed flow (r13) passed the electrical and slack checks, whose
figures stand in runs/signoff.csv; the other checks were not run on it.
The open items are in `signoff/pending` and below.

## Targets and results

The following table holds each target of the specification against the latest
measured figure, with the run that gave it. Bench figures come from the
sign-off command's bench check. Layout figures come from the sign-off command
on the ECO layouts of r12 and r13 (runs/r12_eco_signoff.rst and
runs/r13_slew_eco.rst); r13 is the layout that the committed flow builds.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +61.1 ps in func at SS; +236.6 ps at TT, +306.6 ps at FF | r13, 7b968d0 |
| Hold at FF | >= 0 | +9.3 ps in func and shift at FF; +21.5 ps at SS, +16.1 ps at TT | r13, 7b968d0 |
| Shift mode, 10 ns | setup and hold >= 0 | setup +396.4 ps at SS, +632.8 ps at TT, +763.4 ps at FF | r13, 7b968d0 |
| Fabric clock | 2.222 ns | met (the worst slacks above cover both clocks) | r13, 7b968d0 |
| Throughput, N = 256, K = 60 | interval x engines <= 4,096 cycles | 856.47 x 3 = 2,569 cycles (2,638 a codeword per engine in steady state) | bench workload, 9ec5284 |
| Engines | 3 to 6 | 3 (read from ENGINES) | bench workload, 78f2711 |
| Sorter round trip, no contention | <= 10 cycles | 7 cycles | bench sorter, 78f2711 |
| Allocator, back-to-back grants | 1 page a cycle | 1.00 cycles a page | bench alloc, 78f2711 |
| Allocator, free to grant | next cycle | 1 cycle | bench alloc, 78f2711 |
| Result bit-exact with the model | all runs | 12 of 12 bench runs pass | bench, f1609d9 |
| Line and branch coverage | >= 90% | 99.85% of lines, 99.30% of branches | f1609d9 |
| Mutants | 26 of 30 general, 14 of 20 control | 27 of 30 and 18 of 20 | f1609d9 |
| Placed cells | about 50,000 (estimate) | 141,732 logic cells, 5,995 taps and end caps, 193,204 filler and decap cells, 10 memories (synthesis 106,550) | r13, 7b968d0 |
| Outline | 4:1, 46% starting utilization | core 57,764 um2 at 4:1 (480.762 x 120.150 um), 46.0%; die 493.737 x 133.154 um | r10, 05cb16a |
| SLVT share | <= 25% of cells | 3.80% of all instances (scripts/check_vt.py) | r13, 7b968d0 |
| Static IR drop | 3% per rail | 0.95% VDD, 0.61% VSS (sign-off ir check; memory power from the specification's figures, an estimate) | r12, d147dd6 |
| DRC and LVS | no class beyond a stock block's; LVS clean | DRC passed on 140 of 700 windows (102,088 markers in 15 rules that stock blocks also break, not judged); LVS passed by tracing metal to cell pins (the kit has no LVS deck) | r12, d147dd6 |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 (scripts/check_layout.py) | r13, 7b968d0 |

The cell count is more than twice the estimate: each engine synthesizes to
about 23,500 cells against the plan's 9,000, so `NUM_ENGINES` is 3, the count
nearest the estimate (runs/r01_engine_count.rst).

The project's own checks on the r13 layout (`make own-checks`) passed:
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

- No sign-off run has been made of every check on one layout of the
  committed flow. The whole run on r12 was read in parts: its timing-side
  checks in one run, DRC and the remaining checks in two runs of their own
  on the same layout (runs/r12_eco_signoff.rst), and gatesim, mutants,
  routing, levels, goals and faults had not reported on that layout. On r13, the layout that
  the committed flow builds, only the electrical and slack checks and the
  project's own checks were run.
- The repairs before routing time the layout with the functional
  constraints, in which the scan enable and test mode are constants, so
  they never see the slew on the scan enable tree (164 pins over 320 ps at
  SS on r12). The ECO repairs it after routing (r13); the flow's own slew
  repairs do not yet release the case analysis.
- The ECO's hold repair inserted 2,539 delay and buffer cells for 10
  endpoints under its 4 ps margin; the repair went on adding cells after
  the worst endpoint had passed. The cause was not found.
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
- Five mutants survive (runs/r11_mutant_survivors.rst). A flip metric bit of
  engine 0, a sorter merge term, a zero test of an engine 2 g lane and the
  channel memory select of engine 2 are equivalent by hand arguments, not
  by a proof. Engine 2's decision memory select is caught only from a start
  with that flip-flop at 0, which the check does not use.
- The bench built with a random start state of every flip-flop stops at
  1 ns on the reach assertion of the crossbar (rtl/pdec_xbar.sv, line 422),
  before reset takes effect. The sign-off bench does not start the RTL that
  way, and the cause was not traced.
- The equivalence proof holds scan_en at 0 and leaves out the scan outputs
  and the clock-domain crossing (see the equivalence notes under tools/);
  the scan path is covered by the project's own flush of all 16 chains.
- The hand-off timing models and abstract are written (`make handoff`) but
  no check compares them with the layout.


## Layout

| Item | Where |
|---|---|
| RTL, one module per file | `rtl/` (top `pdec`, parameters in `pdec_pkg`) |
| Specification | `doc/plan.rst`, `doc/interface.rst`, `doc/units.rst` |
| Design review | `doc/design_review.rst` |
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
| `make eco` | The timing ECO on the routed base layout, its final database and GDS (the layout that sign-off reads) |
| `make handoff` | GDS, netlist, parasitics, constraints, a timing model for each corner, abstract LEF and pin table in `build/pdec/handoff` |
| `make own-checks` | The project's own checks on the ECO layout: floorplan and scan structure, SLVT share, clock arrivals, scan flush, four-state check after reset and two bench runs on the final netlist |
| `make signoff` | Everything above from the sources, the whole sign-off run with `--record`, and the own checks |
| `make clock-report CLOCK_STAGE=4_cts` | Clock arrivals at the registers after a stage |
| `make pictures`, `make routed-picture` | The placed layout with the congestion map, and the routed layout |

The test command is `make ci`. `.ci/run` installs what it needs and calls it.
Its run from a clean clone of 05cb16a took 992 s on this machine (early sign-off
575 s, flow through placement 277 s, equivalence 79 s, with the function
checks beside them). A clean clone builds the layout of r13 with
`make eco handoff own-checks` in about 11 minutes on 6 threads; the whole
sign-off run takes over 1.5 hours at -j 3, most of it in DRC.
