# Arica-PDEC

Arica-PDEC (`pdec`) is the uplink control polar decoder pool of a 5G NR
base-station baseband chip. It decodes PUCCH and UCI-on-PUSCH polar codewords
of 3GPP TS 38.212, clause 5.3.1, from rate-recovered LLRs with CRC-aided
successive cancellation list decoding at list size 8, for N = 32 to 1,024
with CRC6 and parity-check bits or CRC11. Three SCL engines share two sorters,
a page allocator and ten SRAMs behind a crossbar. The block is a flat ASAP7
layout at 900 MHz, with an AHB-Lite control port at 450 MHz.

![Placed layout](runs/pictures/placed.png)

The picture shows the placement of run r05: control strip and reliability and
decision memories in the west, the engines, crossbar and sorters in the
middle, the east memories facing inward. The green line is the center line.

## Status

The design is **not signed off**. The RTL, the reference model and the bench
are complete at full size, and the layout flow ends at global placement with
timing met at the slow corner. Clock tree, routing, GDS and the whole sign-off
run are not done yet. The open items are in `signoff/pending` and below.

## Targets and results

The following table holds each target of the specification against the latest
measured figure, with the run that gave it. Bench figures come from the
sign-off command's bench check; layout figures from the flow (runs/runs.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +29.3 ps after placement repair, -54.4 ps at legal placement, -100.4 ps after global placement (no tree, no routing) | r05, 7a2f6bc |
| Hold at FF | >= 0 | not measured (no clock tree) | |
| Fabric clock | 2.222 ns | +533 ps after placement | r05, 7a2f6bc |
| Throughput, N = 256, K = 60 | interval x engines <= 4,096 cycles | 856.47 x 3 = 2,569 cycles (2,638 a codeword per engine in steady state) | bench workload, 9ec5284 |
| Engines | 3 to 6 | 3 (read from ENGINES) | bench workload, 78f2711 |
| Sorter round trip, no contention | <= 10 cycles | 7 cycles | bench sorter, 78f2711 |
| Allocator, back-to-back grants | 1 page a cycle | 1.00 cycles a page | bench alloc, 78f2711 |
| Allocator, free to grant | next cycle | 1 cycle | bench alloc, 78f2711 |
| Result bit-exact with the model | all runs | 12 of 12 bench runs pass | bench, 7a2f6bc |
| Line and branch coverage | >= 90% | 99.85% of lines, 99.30% of branches | f1609d9 |
| Mutants | 26 of 30 general, 14 of 20 control | 27 of 30 and 18 of 20 | f1609d9 |
| Placed cells | about 50,000 (estimate) | 126,770 cells and 6,072 taps (synthesis 108,915) | r05, 7a2f6bc |
| Outline | 4:1, 46% starting utilization | core 58,101 um2 at 4:1 (about 482 x 120.5 um), 46.1%; die 495.453 x 133.583 um | r05, 7a2f6bc |
| SLVT share | <= 25% of cells | 3.20% of placed cells (scripts/check_vt.py) | r05, 7a2f6bc |
| Static IR drop | 3% per rail | 2.42% VDD, 2.26% VSS after placement at SS (estimate, no routed grid) | r04, dceb05c |
| Signal layers | M1 to M7, M8 and M9 for power | set in flow/config.mk and flow/pdn.tcl | |

The cell count is more than twice the estimate: each engine synthesizes to
about 23,500 cells against the plan's 9,000, so `NUM_ENGINES` is 3, the count
nearest the estimate (runs/r01_engine_count.rst).

## Open items and known weaknesses

- Clock tree, routing, fill, GDS and the whole sign-off run have not been
  done; hold at the fast corner, shift-mode timing, DRC, LVS and the routed
  IR drop are unmeasured. RTL freeze has not been declared.
- Setup is -100.4 ps after global placement and -54.4 ps at legal placement;
  the placement timing repair closes it. The sorter's last stage (30 cells)
  and the engine's leaf-to-metric path lead (runs/r05_worst_paths.txt).
- Global route after placement overflows by 13,346 tracks, mostly over
  u_llr4 and at the middle memories' pins, and 3,508 nets cross the center
  line against about 2,200 in the plan (runs/r05_rtl_paths.rst).
- The placed cell count is 2.5 times the 50,000-cell estimate.
- The grid doubles the M1 rails on M2, and M8 carries only the ring, because
  M8 straps over the rows stop the grid builder; the specification asks for
  M1 rails and M8 and M9 straps.
- Five mutants survive (runs/r11_mutant_survivors.rst). A flip metric bit of
  engine 0, a sorter merge term, a zero test of an engine 2 g lane and the
  channel memory select of engine 2 are equivalent by hand arguments, not
  by a proof. Engine 2's decision memory select is caught only from a start
  with that flip-flop at 0, which the check does not use.
- The scan chains are stitched but not yet flushed by a simulation, and the
  four-state check of control outputs after reset is not written yet.
- The equivalence proof holds scan_en at 0 and leaves out the clock-domain
  crossing (see the equivalence notes under tools/).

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
| `make pictures` | The layout picture and the congestion map |

The test command is `make ci`. `.ci/run` installs what it needs and calls it.
