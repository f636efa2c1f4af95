# Arica-PDEC

Arica-PDEC (`pdec`) is the uplink control polar decoder pool of a 5G NR
base-station baseband chip. It decodes PUCCH and UCI-on-PUSCH polar codewords
of 3GPP TS 38.212, clause 5.3.1, from rate-recovered LLRs with CRC-aided
successive cancellation list decoding at list size 8, for N = 32 to 1,024
with CRC6 and parity-check bits or CRC11. Three SCL engines share two sorters,
a page allocator and ten SRAMs behind a crossbar. The block is a flat ASAP7
layout at 900 MHz, with an AHB-Lite control port at 450 MHz.

![Routed layout](runs/pictures/routed.png)

The picture shows the routed layout of release 1.0 (run r18; signal and
clock wiring, the supply straps hidden): the control strip and the
reliability and west decision memories in the far west, u_llr0 and u_llr1,
the engines, crossbar and sorters in the middle with the two channel
memories just east of the center line and u_dec1 after a channel east of
them, u_llr4 alone in the east inner column, and u_llr2 and u_llr3 in the
east. runs/pictures/placed.png marks the center line, and
runs/pictures/congestion.png draws the global route's overflow.

## Status

The block is **signed off**. Release 1.0 is commit 92ae8a0. Its whole
sign-off run under the release bars (run r18, runs/r18_release.rst) was
made by `make signoff` with `SIGNOFF_WHOLE_FLAGS=--release` and
`SIGNOFF_WHOLE_JOBS=6` in a clean clone of 0ab26b3, which built the layout
and views and was then brought to 92ae8a0; the commits between add the
committed views, the model check's tolerance, documents and
runs/signoff.csv, none an input of a build stage, so nothing was built
again. The run ended with `SIGNOFF PASS pdec: 31 passed; not applicable:
frozen, antenna, levels`, in 87 minutes at -j 6, with lock, rebuilt (the
nine committed views equal the ones just built), goals (the die's
65,741 um2 against 65,744), faults (5 of 5) and record (22 of 22) among
the passed checks.

The project's own checks then ran in the same `make signoff` (`make
own-checks`): all passed, in 18 minutes. The floorplan check
passed every rule, the pins' 7.48 um from the die corners among them; the
SLVT share (7.40%), the scan flush of all 16 chains, the four-state check
after reset, the two gate-level bench runs, check-sdc (largest difference
0.001 ps) and check-model (the models against the layout within the
tolerances of doc/integration.rst, section 8.3, and the abstract against
the DEF) passed.
The figures of the recorded checks (bench, size, placement, routing, power,
slack, exceptions and constrained, all passing) come from a run with
`--record` on the working build, which holds the same final DEF (MD5
44830a35) as the clean clone.

Release 1.0 keeps the base layout of r17, the first release run, which
failed its electrical check and the model check. The ECO now extracts its
routed result after each round and routes again alone the net of any pin
that misses its slew limit there (its routing had laid two nets four times
longer than their global routes), which cleared the two slew misses; it
also moves the pins that global placement slid into a die corner. The model check's tolerance was derived again from terms measured
on the layout (runs/r18_release.rst).

The layout was rebuilt for the frozen outline and its repairs moved to
their causes (runs/r16_closure.rst): the die is 4:1, each memory has its
own clock buffer, the double-width clock rule is on the trunk only, every
stage's estimate reads the extraction rules, the hold repairs pad only the
ends that miss their margin, and the test controls are buffered before
routing. Against r15, the hold cells fell from about 15,200 to 5,459 and
the register clock arrivals at SS from a spread of 201.5 ps to 105.5 ps.
The global route still overflows against the platform's reserve (below).

The RTL is frozen at commit 69160ac (doc/plan.rst, section 6.1). Its die is
512.800 x 128.200 um (65,741 um2, 4.00:1) and its core 499.824 x 115.560 um
at 46.0% utilization.

## Release 1.0

Release 1.0 is the layout that `make signoff` builds from commit
92ae8a0, with the whole sign-off run under its release bars (run r18).
It is signed off (see the status above). A first release run, of commit
7e2eb11 (run r17, runs/r17_release.rst), failed its electrical check;
that commit is not the release.
The chip team receives the following files. Those kept in `views/` are
committed, and the sign-off run compares each with the one just built
(check `rebuilt`); the others are built by `make handoff` into
`build/pdec/handoff`. doc/integration.rst gives the use of each.

| File | Kept | Source |
|---|---|---|
| pdec.lef | views | abstract of the final layout, flow/write_views.tcl |
| pdec_slow.lib, pdec_fast.lib | views | timing models at SS and FF, each written in a session of its own, flow/write_views.tcl |
| pdec_pins.csv | views | pin order of the final DEF, flow/write_views.tcl |
| pdec_sram_power.csv | views | memory power figures of the sign-off power and drop checks, scripts/sram_power.py |
| pdec_func_slow.sdc, pdec_func_fast.sdc, pdec_shift_slow.sdc, pdec_shift_fast.sdc | views | constraints that stand alone, with the layout's clock arrivals as numbers, scripts/handoff_sdc.tcl |
| 6_final.gds, 6_final.v, 6_final.spef | build | the ECO's final layout, netlist and extracted parasitics |

## Targets and results

The following table holds each target of the specification against the
figure of release 1.0 (run r18, commit 92ae8a0).

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +44.5 ps in func at SS; +246.2 ps at TT, +317.5 ps at FF |
| Hold at FF | >= 0 | +2.2 ps in func and shift at FF; +11.6 ps at SS, +11.4 ps at TT |
| Shift mode, 10 ns | setup and hold >= 0 | setup +278.3 ps at SS, +565.9 ps at TT, +722.5 ps at FF; hold as in func |
| Fabric clock | 2.222 ns | met (the worst slacks above cover both clocks) |
| Throughput, N = 256, K = 60 | interval x engines <= 4,096 cycles | 856.47 x 3 = 2,569 cycles |
| Engines | 3 to 6 | 3 |
| Sorter round trip, no contention | <= 10 cycles | 7 cycles |
| Allocator, back-to-back grants | 1 page a cycle | 1.00 cycles a page |
| Allocator, free to grant | next cycle | 1 cycle |
| Result bit-exact with the model | all runs | 16 of 16 bench items on the RTL; 24 of 24 gate-level runs (synthesized and final netlists, three random starts and all ones each) |
| Bench from random starts | (bench) | 36 of 36 runs, seeds 1 to 3 (`make bench`) |
| Line and branch coverage | >= 90% | 99.85% of lines, 99.30% of branches |
| Mutants | 26 of 30 general, 14 of 20 control | 27 of 30 and 18 of 20 |
| Placed cells | about 50,000 (estimate) | 136,062 logic cells, 6,121 taps and end caps, 200,311 filler and decap cells, 10 memories (synthesis 106,540) |
| Outline | 4:1, 46% starting utilization, die at most 65,744 um2 | die 512.800 x 128.200 um (65,741 um2, 4.00:1), core 499.824 x 115.560 um at 46.0% |
| SLVT share | <= 25% of cells | 7.40% of all instances (scripts/check_vt.py; r15 3.80%) |
| Power, sustained workload at TT | (reported) | 94.68 mW (memories from the specification's figures, an estimate) |
| Static IR drop | 3% per rail | 0.87% VDD, 1.28% VSS (sign-off ir check at 94.68 mW; memory power from the specification's figures, an estimate) |
| DRC and LVS | no class beyond a stock block's; LVS clean | DRC passed on 136 of 676 windows (94,582 markers in 13 rules that stock blocks also break, not judged); LVS passed by tracing metal to cell pins (the kit has no LVS deck); routing: 0 opens, shorts and rule violations |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 |

The cell count is 2.7 times the estimate: each engine synthesizes to about
22,000 cells against the plan's 9,000, so `NUM_ENGINES` is 3, the count
nearest the estimate. doc/plan.rst, section 5.1, gives the size by unit as
built against the first estimate (`make unit-cells`).

The following table compares the closure figures of release 1.0 (r18)
with r15, the last layout signed off before the frozen outline, and r17,
the first release run (runs/r17_release.rst and runs/r18_release.rst give
the sources).

| Figure | r15 | r17 | r18, release 1.0 |
|---|---|---|---|
| Die | 493.737 x 133.154 um, 3.71:1 | 512.800 x 128.200 um, 4.00:1 | as r17 |
| Global-route overflow before detailed routing | 13,693 | 6,274 (best 4,297 in r16) | as r17 (same base layout) |
| Hold cells after the tree, on the global routes, in the ECO | 4,685, 7,990, 2,539 | 3,702, 453, 1,037 (278 more at placement) | 3,702, 453, 1,035 (278 at placement) |
| Hold cells in the final netlist | 15,630 | 5,461 | 5,459 |
| clk register arrivals at SS, late | 266.9 to 468.4 ps | 474.2 to 577.6 ps | 474.3 to 579.8 ps |
| clk port skew at SS, limit 55.55 ps | 54.8 ps | 22.6 ps (FF 16.6 ps; hclk 2.4 and 1.0 ps) | 22.5 ps (FF 16.6 ps; hclk 2.3 and 1.0 ps) |
| Worst setup, func SS | +61.1 ps | +44.5 ps | +44.5 ps |
| Worst hold, FF | +9.3 ps | +2.3 ps | +2.2 ps |
| ECO slew repair | 60 buffers on 28 nets, all test controls | 14 buffers on 14 data nets; 2 pins over the limit after its routing | 14 buffers on 14 data nets, then 2 nets routed again alone; no pin over the limit |
| Pins nearer than 7.48 um to a die corner | 0 | 35 (r17's record said 20; the floorplan check counts 35) | 0 (58 moved by the ECO) |
| Logic cells | 141,732 | 136,064 | 136,062 |
| Wire length (sign-off) | 2.20 m | 2.77 m | 2.77 m |
| Power, workload at TT | 89.71 mW | 94.68 mW | 94.68 mW |

Four figures moved the wrong way against r15, for the following reasons.
Hold at FF fell to +2.2 ps because every repair now pads only the ends
that miss its margin of 10 ps on the flow's own extraction, where r15's
repairs also kept slack in hand at ends that met it (2,539 ECO cells for
10 ends); sign-off reads the padded ends up to 7.6 ps worse. Setup at SS
fell to +44.5 ps because the worst paths now end at clock-gate enables,
whose gates are clocked about 130 ps before the registers in a tree whose
mean latency rose from 406 to 500 ps. Power rose by 5.5% with the wire
length, which the placer's lower routing target (0.75 of capacity) spread
by a quarter, and with a clock tree of 2,353 buffers against 1,161. The
SLVT share rose from 3.80% to 7.40% because the setup repairs now aim
30 ps past the limit and swap more cells to SLVT on the way.

## Open items and known weaknesses

- The global route overflows by 6,274 tracks against the platform's 25%
  reserve (best 4,297 in r16), on M6 most, in the middle band of the die;
  every overflowing gcell edge has free tracks and detailed routing clears
  it. Ten attempts and their figures are in runs/r16_closure.rst. The
  overflow moves by 3,000 either way between runs with small changes.
- Global placement slides 35 connected AHB-Lite pins of the west edge to
  4.1 to 7.4 um from the south-west corner. The ECO moves them out again
  on the routed layout (58 pins by 3.36 um), so the delivered layout keeps
  every pin 7.48 um from the corners, but the base layout does not: pins
  fixed after the pin step doubled the overflow (r16), and pins moved after
  global placement gave a placement whose tree missed the clk port skew
  (r18 trial).
- The model check's tolerance was derived again on the release layout and
  a trial layout (doc/integration.rst, section 8.3): the clock pin's term
  grew with the clock pin's net (14.35 fF against 9.58 fF on r15). The
  figures derived on r15 failed on r17 and r18 at FF outputs, by up to
  0.40 ps. A third layout may need more; `make model-tolerance` tells.
- The ECO's detailed routing can lay a net far longer than its global
  route in the crowded middle band (235 um for 55 in r17); the ECO now
  extracts its result and routes such nets again, for up to six rounds,
  and reports what remains. Its own timing of new nets is an estimate on
  their global routes.
- The tree's latency rose from a mean of 406 ps (r15) to 500 ps at SS, and
  the tree holds 2,353 buffers against 1,161. The worst setup paths now
  run into clock-gate enables, whose gates are clocked about 130 ps before
  the registers.
- The placed cell count is 2.7 times the 50,000-cell estimate.
- Hold at FF is thin (+2.2 ps), and setup at SS +44.5 ps, both met.
- The grid doubles the M1 rails on M2, and M8 carries only the ring,
  because M8 straps over the rows stop the grid builder.
- Five mutants survive (runs/r11_mutant_survivors.rst), argued equivalent
  by hand, not by a proof.
- The bench's random-start runs use the project's own functional models of
  the two kit cells that the RTL instantiates (tb/cells/asap7_cells.sv),
  because under Verilator the kit's model of DFFASRHQNx1 releases the
  reset synchronizer two edges early.
- The equivalence proof holds scan_en at 0 and leaves out the scan outputs
  and the clock-domain crossing; the scan path is covered by the project's
  own flush of all 16 chains. No ATPG patterns are delivered and no fault
  coverage has been measured.
- The timing models cover the mission mode only; `rst_n` must be timed
  with them as a clocked input (doc/integration.rst, section 8.2).
- DRC is judged on 136 of the die's 676 windows, the sample that the
  sign-off command draws; 94,607 markers lie in 13 rules that stock blocks
  break too and are not judged.

## Layout

| Item | Where |
|---|---|
| RTL, one module per file | `rtl/` (top `pdec`, parameters in `pdec_pkg`) |
| Specification | `doc/plan.rst`, `doc/interface.rst`, `doc/units.rst` |
| Design review | `doc/design_review.rst` |
| Integration notes: hand-off set, pins, clocks, budgets, supply, scan, models against layout | `doc/integration.rst` |
| Released hand-off views (abstract, timing models, pin order, memory power, stand-alone constraints) | `views/` |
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
| `make bench` | The twelve bench runs through the sign-off command, then each again in Verilator from random flip-flop starts, seeds 1 to 3 |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make synthesis`, `make floorplan`, `make place` | The flow up to a stage, in `build/pdec` |
| `make cts`, `make grt`, `make route`, `make finish`, `make gds` | The clock tree, global route, detailed route with fill, final database and GDS of the base layout |
| `make eco` | The ECO on the routed base layout (corner pins moved, slew, setup and hold repair, extraction and routing again by rounds), its final database and GDS (the layout that sign-off reads) |
| `make handoff` | GDS, netlist, parasitics, stand-alone constraints of each mode and corner, a timing model for each corner, abstract LEF, pin table and memory power table in `build/pdec/handoff` |
| `make views` | Copies the released views of `make handoff` into `views/`, for a commit |
| `make own-checks` | The project's own checks on the ECO layout: floorplan and scan structure, SLVT share, clock arrivals, scan flush, four-state check after reset, two bench runs on the final netlist, the hand-off constraints (`check-sdc`) and the models and abstract against the layout (`check-model`) |
| `make model-tolerance` | The terms of `check-model`'s tolerance measured on the final layout, and whether the check's tolerance covers them |
| `make unit-cells UNIT_DEF=... UNIT_NETLIST=...` | Cells by unit of a netlist and a layout DEF, beside the first estimate |
| `make signoff` | Everything above from the sources, the whole sign-off run (`SIGNOFF_WHOLE_FLAGS`, by default `--record`; a release run gives `--release` instead, which compares the figures with the recorded ones), and the own checks |
| `make clock-report CLOCK_STAGE=4_cts` | Clock arrivals at the registers after a stage |
| `make pictures`, `make routed-picture` | The placed layout with the congestion map, and the routed layout |

The test command is `make ci`. `.ci/run` installs what it needs and calls it.
Its run from a clean clone of 92ae8a0, with an empty HOME, passed 8 of 8
checks in 752 s on this machine while the release run used it too (early
sign-off 433 s, flow through placement 227 s, equivalence 55 s, with the
function checks beside them).
A clean clone builds the final layout with `make PNR_THREADS=8 eco` in
about 9 minutes, and the hand-off views take 11 to 14 more; the flow gives
the same final DEF on 7 and on 8 threads and in clean clones (r17, r18). DRC, the gate-level runs and the
mutants take the longest in the whole sign-off run.
