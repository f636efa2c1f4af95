# Arica-PDEC

Arica-PDEC (`pdec`) is the uplink control polar decoder pool of a 5G NR
base-station baseband chip. It decodes PUCCH and UCI-on-PUSCH polar codewords
of 3GPP TS 38.212, clause 5.3.1, from rate-recovered LLRs with CRC-aided
successive cancellation list decoding at list size 8, for N = 32 to 1,024
with CRC6 and parity-check bits or CRC11. Three SCL engines share two sorters,
a page allocator and ten SRAMs behind a crossbar. The block is a flat ASAP7
layout at 900 MHz, with an AHB-Lite control port at 450 MHz. Release 1.2
adds the register JOBS_FAILED to the signed-off layout of release 1.1 as a
functional ECO.

![Routed layout](runs/pictures/routed.png)

The picture shows the routed layout of release 1.2 (run r20; signal and
clock wiring, the supply straps hidden), which is that of release 1.1 with
the ECO's cells in the far west: the control strip and the reliability and
west decision memories in the far west, u_llr0 and u_llr1, the engines,
crossbar and sorters in the middle with the two channel memories just east
of the center line and u_dec1 after a channel east of them, u_llr4 alone
in the east inner column, and u_llr2 and u_llr3 in the east.
runs/pictures/placed.png marks the center line, and
runs/pictures/congestion.png draws the global route's overflow.

## Status

Release 1.2 is the layout that commit 971dd82 builds (final DEF MD5
78b20de2, run r20, runs/r20_functional_eco.rst), and it is **signed off**:
its whole sign-off run under the release bars, in a clean clone brought to
ab26d42, ended with SIGNOFF PASS (32 checks passed; antenna and levels not
applicable). Later commits add records, documents and own checks, and
change no input of the layout. The clean clone rebuilt the final DEF of
1.1 (7d5635de) and of 1.2 (78b20de2) byte for byte, and in it the own
checks of both layouts (floorplan, scan chains traced through each final
DEF, SLVT share of the logic cells, clocks, scan flush, four-state check
with JOBS_FAILED read after reset, two gate-level bench runs, check-sdc,
check-model) and the proof of the ECO's final netlist against the patched
RTL passed. The first release run of the final layout failed only
`record`, because the record run had computed no goals and
`runs/signoff.csv` lacked one figure; the figure was recorded and the run
repeated. The release run of an earlier ECO layout (45eb9066) had failed
`clocks` on clock gates that drifted from their flip-flops (r20,
section 4).

Release 1.1 is commit 50756fa, and it is **not signed off**: its whole
sign-off run under the release bars (run r19, runs/r19_release.rst), made
by `make signoff` in a clean clone, failed only the power goal of 1.1,
90.79 mW against 88.0 mW, which signoff/pending lists. Every other check
and the project's own checks passed. Its views stay in `views/`, and its
layout is the start of release 1.2's ECO. Release 1.0 (commit 92ae8a0, run
r18) is signed off; its run under the same bars ended with SIGNOFF PASS.
Both build from their commits as before (sections below). Release 1.2's
clean clone rebuilt the final DEF of 1.1 (MD5 7d5635de) on the way to the
ECO, and the base's whole run there ended as r19's did, open on the power
goal alone (r20, section 4).

The RTL is frozen at commit 69160ac (doc/plan.rst, section 6.1). Its die is
512.800 x 128.200 um (65,741 um2, 4.00:1) and its core 499.824 x 115.560 um
at 46.0% utilization.

## Release 1.2

Release 1.2 adds one register to the layout of release 1.1, as the
specification gives it (doc/interface.rst, section 5.1):

| Offset | Name | Type | Function |
|---|---|---|---|
| 0x034 | JOBS_FAILED | RO | Results sent with error code 0 and pass = 0 |

It counts like JOBS_DONE, in the same cycle, on `clk`, wrapping, and is
cleared by the core reset and not by the fabric reset. The mapped range
ends at 0x034, and 0x038 and above stay unmapped. Software tells the
releases apart by a read of 0x034, which has wait states from 1.2 on and
none before.

The change is a functional ECO on the final database of release 1.1
(final DEF MD5 7d5635de), under the specification's rule for ECOs (plan,
section 8). The RTL, bench, tests, constraints and flow scripts of 1.1
stay as they are, so `make` still builds its layout; the RTL change and
the bench change are the patches of `eco/`, which make applies to a copy
in `build/feco/src`. `make feco` synthesizes the patched RTL with the
synthesis script of 1.1, finds the registers whose logic changed from the
elaborated RTL of both versions, copies their cones from the patched
netlist into the database, removes the gates left without a load, places
the new cells in the gaps that the fill leaves with every other cell held,
hangs the new clock gates on the tree net of the nearest existing gate,
stitches the new flip-flops into nearby scan chains, routes and repairs
only what changed, and writes the final database and GDS
(runs/r20_functional_eco.rst). The proof of its final netlist against the
patched RTL, with `scan_en` at 0, passed. The ECO has its own sign-off
configuration, signoff/pdec_feco.toml, with the locked limits, a
`[frozen]` table that keeps pins, pin order, outline, placement and clock
tree of 1.1 (but for the ECO's own cells and the removed gates), and its
own goals: setup slack at least 20 ps and power at most 91.1 mW.

The ECO's figures are given in the following table, from the sign-off
command's record run on the working build (`--only
bench,size,placement,routing,power,slack,exceptions,constrained,frozen,clocks
--record`, final DEF MD5 78b20de2) and the ECO stage's log, against the
release run of 1.1 (r19).

| Figure | Release 1.1 (r19) | Release 1.2 (r20) |
|---|---|---|
| Registers whose logic changed | | 32 new (JOBS_FAILED) and 42 (read_core, bus decode, held access) |
| Cells added (frozen check) | | 392: 32 flip-flops, 5 clock gates, 278 gates of the new cones, 77 of the repairs |
| Cells removed, resized, moved | | 189 gates of the old cones; 0 resized; 0 moved |
| Nets routed again | | 1,306 |
| Worst setup, func SS (goal of 1.2: >= 20 ps) | +32.0 ps | +32.0 ps |
| Worst hold, FF | +4.8 ps | +5.5 ps |
| Shift setup at SS | +247.3 ps | +230.5 ps |
| Power, workload at TT (goal of 1.2: <= 91.1 mW) | 90.79 mW | 90.79 mW (+0.005 mW) |
| Clock network power (sign-off's clock group) | 9.78 mW | 9.79 mW |
| Wire length | 2.784 m | 2.787 m |
| Placed cells (all but taps and fill), cell area | 133,958, 19,202 um2 | 134,161 (+203), 19,229 um2 |
| clk port skew at SS, TT, FF (limit 55.55 ps) | 23.7, 23.7, 23.2 ps | 23.4, 23.5, 23.0 ps |
| Clock slew at TT (limit 60 ps) | 49.8 ps | 49.8 ps |
| clk register arrivals at SS, late (mean) | 322.6 to 410.2 ps (360.4 ps) | 322.6 to 410.2 ps (360.7 ps) |
| Scan chains | 15 clk chains of 1,329 and 1,330 flops | chains 0 to 3 of 1,336 to 1,338 flops, the others as before; 225 um of scan wire added |

The chip team receives release 1.2's views from `eco/views/`, written by
`make feco-views` from the ECO's final layout; `views/` keeps those of
release 1.1. Both sets have the same abstract and pin order (but for their
headers); the timing models and the stand-alone constraints of 1.2 differ
from 1.1's by under 1 ps (doc/integration.rst, section 2).

## Release 1.1

Release 1.1 is the layout that `make signoff` builds from commit
50756fa, on the RTL, outline and memory sites of release 1.0. It
changes the layout's clock tree and repairs, and keeps every check of 1.0
(runs/r19_release.rst):

- The clock tree aims at a clock slew of 60 ps on its levels and 56 ps at
  the registers rather than the libraries' 37.5 ps, is bounded at 60 ps of
  skew rather than 40 ps, and takes only LVT buffers of x6f to x24. It holds 934
  buffers against 2,353, and its mean latency at SS fell from 499.6 ps
  to 360.4 ps (doc/plan.rst, section 6.6).
- The setup repairs before the ECO aim at the limit rather than 30 ps past
  it, and no stage before the ECO takes a new SLVT cell. The ECO repairs
  setup to 20 ps on the extracted layout, the guard band that release 1.1
  keeps at sign-off. `make repair-report` gives the cells that each step
  adds by kind and the worst setup ends on the global routes against the
  extracted layout.
- signoff/pdec.toml holds the targets of 1.1 as goals: power at most
  88.0 mW on the workload and setup slack at least 20 ps.
- The hand-off views were written again from the new layout (final DEF
  MD5 7d5635de); their pin places are unchanged. The tree's latency is
  about 140 ps shorter, so a top balanced to 1.0's models must be balanced
  again (doc/integration.rst, section 4).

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

## Release 1.0

Release 1.0 is commit 92ae8a0, signed off by its whole sign-off run under
the release bars (run r18, runs/r18_release.rst). It builds from its
commit as it did: `git checkout 92ae8a0` in a clean clone, then `make
PNR_THREADS=8 SIGNOFF_WHOLE_JOBS=6 SIGNOFF_WHOLE_FLAGS=--release signoff`,
which gives its final DEF (MD5 44830a35) and its committed views. Its
lock check compares the limits and benches, which are the same in both
releases.

## Targets and results

The following table holds each target of the specification and of releases
1.1 and 1.2 against the figures of release 1.0 (run r18, commit 92ae8a0),
release 1.1 (run r19, commit 50756fa) and release 1.2 (run r20, commit
971dd82, from its release run).

| Target | Specification | 1.0 (r18) | 1.1 (r19) | 1.2 (r20) |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +44.5 ps in func at SS; +246.2 ps at TT, +317.5 ps at FF | +32.0 ps in func at SS; +216.8 ps at TT, +296.5 ps at FF | +32.0 ps in func at SS; +218.8 ps at TT, +296.3 ps at FF |
| Setup guard band (goal of 1.1 and 1.2) | >= 20 ps at sign-off | (none) | +32.0 ps | +32.0 ps |
| Hold at FF | >= 0 | +2.2 ps in func and shift at FF; +11.6 ps at SS, +11.4 ps at TT | +4.8 ps in func and shift at FF; +15.6 ps at SS, +15.9 ps at TT | +5.5 ps in func and shift at FF; +15.6 ps at SS, +15.9 ps at TT |
| Shift mode, 10 ns | setup and hold >= 0 | setup +278.3 ps at SS, +565.9 ps at TT, +722.5 ps at FF; hold as in func | setup +247.3 ps at SS, +510.5 ps at TT, +660.5 ps at FF; hold as in func | setup +230.5 ps at SS, +510.2 ps at TT, +660.2 ps at FF; hold as in func |
| Fabric clock | 2.222 ns | met (the worst slacks above cover both clocks) | met | met |
| Throughput, N = 256, K = 60 | interval x engines <= 4,096 cycles | 856.47 x 3 = 2,569 cycles | 856.47 x 3 = 2,569 cycles | 856.47 x 3 = 2,569 cycles |
| Engines | 3 to 6 | 3 | 3 | 3 |
| Sorter round trip, no contention | <= 10 cycles | 7 cycles | 7 cycles | 7 cycles |
| Allocator, back-to-back grants | 1 page a cycle | 1.00 cycles a page | 1.00 cycles a page | 1.00 cycles a page |
| Allocator, free to grant | next cycle | 1 cycle | 1 cycle | 1 cycle |
| Result bit-exact with the model | all runs | 16 of 16 bench items on the RTL; 24 of 24 gate-level runs | 16 of 16 bench items on the RTL; 24 of 24 gate-level runs (synthesized and final netlists, three random starts and all ones each) | 16 of 16 bench items on the patched RTL; 24 of 24 gate-level runs |
| Line and branch coverage | >= 90% | 99.85% of lines, 99.30% of branches | 99.85% of lines, 99.30% of branches | 99.85% of lines, 99.31% of branches |
| Mutants | 26 of 30 general, 14 of 20 control | 27 of 30 and 18 of 20 | 27 of 30 and 18 of 20 | 27 of 30 and 18 of 20; 19 of 19 own mutants of the new logic caught |
| Placed cells | about 50,000 (estimate) | 136,062 logic cells (synthesis 106,540) | 133,958 logic cells (synthesis 106,540), 6,121 taps and end caps, 199,339 filler and decap cells, 10 memories | 134,161 placed cells (synthesis 107,305), 32 flip-flops and 5 clock gates more |
| Outline | 4:1, 46% starting utilization, die at most 65,744 um2 | die 512.800 x 128.200 um (65,741 um2, 4.00:1) | as 1.0 | as 1.0 |
| SLVT share | <= 25% of cells | 7.62% of logic cells (7.40% of all instances) | 0.47% of logic cells (0.39% of all instances) | 0.48% of logic cells (0.40% of all instances) |
| Power, sustained workload at TT (goal of 1.1: <= 88.0 mW; of 1.2: <= 91.1 mW) | (reported) | 94.68 mW | 90.79 mW | 90.79 mW |
| Static IR drop | 3% per rail | 0.87% VDD, 1.28% VSS | 0.81% VDD, 1.04% VSS (memory power from the specification's figures, an estimate) | 0.81% VDD, 1.04% VSS |
| DRC and LVS | no class beyond a stock block's; LVS clean | DRC passed on 136 of 676 windows; LVS passed; routing clean | DRC passed on 136 of 676 windows (96,689 markers in 14 stock rules, not judged); LVS passed; routing: 0 opens, shorts and rule violations | DRC passed on 136 of 676 windows (97,821 markers in 14 stock rules, not judged); LVS passed; routing: 0 opens, shorts and rule violations |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7 | signals on M2 to M7 |

Power, drop and the memory paths' timing rest on the memories' typical-only
models and the specification's memory figures, so they are estimates. The
cell count is 2.7 times the estimate: each engine synthesizes to about
22,000 cells against the plan's 9,000, so `NUM_ENGINES` is 3, the count
nearest the estimate. doc/plan.rst, section 5.1, gives the size by unit as
built against the first estimate (`make unit-cells`).

The following table compares the layout figures of release 1.1 with those
of release 1.0 (runs/r19_release.rst gives the sources and the trials
between them).

| Figure | 1.0 (r18) | 1.1 (r19) |
|---|---|---|
| Power, workload at TT | 94.68 mW | 90.79 mW |
| of which the memories (their Liberty views and the specification's figures) | 25.74 + 35.0 mW | 25.74 + 35.0 mW |
| Clock tree buffers (cells, power) | 2,363, 12.50 mW | 944, 8.67 mW |
| Flip-flops | 12.07 mW | 12.16 mW |
| Clock gates | 1.23 mW | 1.12 mW |
| Other logic | 4.56 mW | 4.35 mW |
| Repair buffers and inverters (rebuffer) | 16,278, 2.37 mW | 15,221, 2.14 mW |
| Slew, load and long-wire buffers | 5,404, 1.02 mW | 6,620, 1.44 mW |
| Gates rebuilt by the repair, hold cells | 0.13, 0.06 mW | 0.12, 0.05 mW |
| clk register arrivals at SS, late (mean) | 474.3 to 579.8 ps (499.6 ps) | 322.6 to 410.2 ps (360.4 ps) |
| clk port skew at SS and FF, limit 55.55 ps | 22.5 and 16.6 ps | 23.7 and 23.2 ps (hclk 1.2 and 1.9 ps) |
| Global-route overflow before detailed routing | 6,274 | 2,458 |
| Wire length (sign-off) | 2.77 m | 2.78 m |
| Worst setup, func SS | +44.5 ps | +32.0 ps |
| Worst hold, FF | +2.2 ps | +4.8 ps |
| SLVT share (all instances, logic cells) | 7.40%, 7.62% | 0.39%, 0.47% |
| Hold cells in the final netlist | 5,459 | 4,510 |
| Logic cells | 136,062 | 133,958 |
| CI run (`.ci/run`, clean clone) | 752 s | 956 s (under the release run's load) |

## Open items and known weaknesses

Release 1.2 leaves the following open, beside those of 1.1 below, which it
keeps:

- The counter's wrap at 2^32 is not tested: the bench cannot set the
  counter and 2^32 results are out of reach, as for JOBS_DONE (design
  review, finding E7). 0x03C is not accessed by the bench; 0x038 and other
  unmapped offsets are.
- The changed registers are found from the elaborated RTL and by random
  simulation, and the edits take nets from the layout by their structure;
  only the proof of the final netlist against the patched RTL, with
  `scan_en` at 0, shows the result right. It passed (29 s in the release
  run). The shift path of the new flip-flops is covered by the chain trace
  of the layout check and the scan flush.
- Chains 0 to 3 hold 1,336 to 1,338 flip-flops and the others 1,329 and
  1,330: a shift takes 8 cycles more than an even share would, so that the
  new links stay short (225 um of wire against 6.6 mm).
- Legalization moved 4 new cells over 12 rows (the first new clock gate by
  4.7 um), since the gaps near the counter are few.
- The power goal of 1.1 (88.0 mW) stays missed in 1.2 (90.79 mW), and its
  row stays in signoff/pending for the base's configuration.
- The two whole sign-off runs need more than the machine's 48 GB side by
  side at six jobs each (r20: the kernel stopped the base's run), so
  `make signoff` runs them one after the other (55 and 56 minutes in the
  release run of r20).

Release 1.1 leaves the following open:

- Power on the workload is 90.79 mW against the goal of 88.0 mW of release
  1.1 (signoff/pending). The new tree took 3.8 mW off the tree buffers (12.50 to 8.67 mW);
  trials with the repairs' power recovery (every move taken back), the
  placer's full routing target (0.9 mW less, but clk port registers up
  to 68 and 97 ps from their mean against the limit of 55.55 ps) and registers lined
  up for their clock (setup 40 ps short before the ECO) gave no layout
  nearer the goal (runs/r19_release.rst). Of the standard cells' power,
  the flip-flops' own clock power (12.2 mW) and the leaf nets of the tree
  (their pin and wire capacitance, 5.2 mW) set most of what is left.
- The tree's buffers take 8.67 mW on the workload against the aim of
  7.0 mW; its 934 buffers and its mean latency of 360.4 ps at SS meet
  their aims of 1,300 and 400 ps.
- The layout holds 133,958 logic cells against the aim of 122,000:
  timing-driven global placement keeps about 12,000 buffers and inverters
  for the netlist's high-fanout selects and enables, and a placement that
  kept none of them needed more cells later (134,193).
- The global route overflows by 2,458 tracks against the platform's 25%
  reserve (6,274 in release 1.0), in the middle band of the die; every
  overflowing gcell edge has free tracks and detailed routing clears it.
  The plan asks for none.
- On the global routes made again after the repairs, the worst setup ends
  read up to 166 ps worse than once extracted, and of the extracted
  layout's 100 worst ends the estimate overstated 8 by over 5 ps and one
  by 18.1 ps. No margin is kept for this before the ECO, which repairs
  setup on the extracted layout.
- Global placement slides 35 connected AHB-Lite pins of the west edge to
  4.1 to 7.4 um from the south-west corner. The ECO moves them out again
  on the routed layout (58 pins by 3.36 um), so the delivered layout keeps
  every pin 7.48 um from the corners, but the base layout does not: pins
  fixed after the pin step doubled the overflow (r16), and pins moved after
  global placement gave a placement whose tree missed the clk port skew
  (r18 trial).
- The model check's tolerance was derived on two layouts of release 1.0
  (doc/integration.rst, section 8.3) and holds on the layout of 1.1 with
  its terms measured again (r19); a new layout may need more, and
  `make model-tolerance` tells.
- The ECO's detailed routing can lay a net far longer than its global
  route in the crowded middle band (235 um for 55 in r17); the ECO
  extracts its result and routes such nets again, for up to six rounds,
  and reports what remains. Its own timing of new nets is an estimate on
  their global routes. Its setup repair may use SLVT cells, which no
  earlier stage takes (457 in release 1.1).
- The placed cell count is 2.7 times the 50,000-cell estimate.
- Hold at FF is thin (+4.8 ps), met.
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
- DRC is judged on 136 of the die's 676 windows (96,689 markers in 14 stock rules), the sample that the sign-off command
  draws; the markers in the rules that stock blocks break too are not
  judged.

## Layout

| Item | Where |
|---|---|
| RTL, one module per file | `rtl/` (top `pdec`, parameters in `pdec_pkg`) |
| Specification | `doc/plan.rst`, `doc/interface.rst`, `doc/units.rst` |
| Design review | `doc/design_review.rst` |
| Integration notes: hand-off set, pins, clocks, budgets, supply, scan, models against layout | `doc/integration.rst` |
| Released hand-off views (abstract, timing models, pin order, memory power, stand-alone constraints) | `views/` (release 1.1), `eco/views/` (release 1.2) |
| Patches of release 1.2 (RTL, bench, four-state check) and the mutants of its logic | `eco/` |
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
| `make ci` | The landing checks: model self-test, sign-off lock, design, bench, coverage and mutants, the flow through global placement, equivalence of the placed netlist, the early sign-off run on the placed DEF, the floorplan checks, the scan chains traced through the placed DEF from `scan_in` to `scan_out` (16 chains, one clock each, every flop but the four reset-synchronizer stages on exactly one, clk chains at most one flop apart), the SLVT share of the logic cells, and the planted faults that these two checks must fail (two links of chain 3 swapped, 26% of the logic cells SLVT) |
| `make bench` | The twelve bench runs through the sign-off command, then each again in Verilator from random flip-flop starts, seeds 1 to 3 |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make synthesis`, `make floorplan`, `make place` | The flow up to a stage, in `build/pdec` |
| `make cts`, `make grt`, `make route`, `make finish`, `make gds` | The clock tree, global route, detailed route with fill, final database and GDS of the base layout |
| `make eco` | The ECO on the routed base layout (corner pins moved, slew, setup and hold repair, extraction and routing again by rounds), its final database and GDS (the layout that sign-off reads) |
| `make handoff` | GDS, netlist, parasitics, stand-alone constraints of each mode and corner, a timing model for each corner, abstract LEF, pin table and memory power table in `build/pdec/handoff` |
| `make views` | Copies the released views of `make handoff` into `views/`, for a commit |
| `make own-checks` | The project's own checks on the ECO layout: floorplan, scan chains traced through the final DEF, SLVT share of the logic cells, clock arrivals, scan flush, four-state check after reset, two bench runs on the final netlist, the hand-off constraints (`check-sdc`) and the models and abstract against the layout (`check-model`) |
| `make model-tolerance` | The terms of `check-model`'s tolerance measured on the final layout, and whether the check's tolerance covers them |
| `make unit-cells UNIT_DEF=... UNIT_NETLIST=...` | Cells by unit of a netlist and a layout DEF, beside the first estimate |
| `make feco` | The functional ECO of release 1.2 on the final layout of 1.1: the patched copy of the sources, synthesis of the patched RTL, the changed registers and their cones, the ECO stage, its final database and GDS |
| `make feco-views`, `make feco-own-checks`, `make feco-equiv` | Release 1.2's hand-off set in `build/feco/handoff` and its views copied into `eco/views/`; the own checks on the ECO layout; the proof of its netlist against the patched RTL |
| `make feco-bench`, `make feco-mutants` | The sign-off command's lock, design and bench checks on the ECO's configuration; the mutants of the ECO's own logic against the patched bench |
| `make feco-except`, `make feco-except-write` | Check, or write, the removed gates in the frozen table of signoff/pdec_feco.toml |
| `make signoff` | Everything above from the sources for both layouts, the whole sign-off run of each (`SIGNOFF_WHOLE_FLAGS` for the base, `FECO_SIGNOFF_FLAGS` for the ECO, by default `--record`; a release run gives `--release`, which compares the figures with the recorded ones), and the own checks and the ECO's proof |
| `make clock-report CLOCK_STAGE=4_cts` | Clock arrivals at the registers after a stage |
| `make repair-report` | The cells that each stage adds, removes and resizes by kind, and the worst setup ends on the global routes against the extracted layout |
| `make pictures`, `make routed-picture` | The placed layout with the congestion map, and the routed layout |

The test command is `make ci`. `.ci/run` installs what it needs and calls it.
Its run from a clean clone of 4162b29, with an empty HOME, passed 10 of
10 steps in 512 s on this machine, beside the base's whole sign-off run
of r20's release run (flow through placement 192 s, the planted faults of
the layout and SLVT checks 9 s, equivalence 38 s, with the function checks
of the base and of the ECO's patched copy beside them); release 1.1's took
956 s under the load of its release run.
A clean clone builds the base's final layout with `make PNR_THREADS=8 eco`
in about 11 minutes, and the hand-off views take 11 to 14 more; the ECO of
release 1.2 takes about 5 minutes more (`make PNR_THREADS=8 feco`), and
its views 15. The flow gives the same final DEF on 7 and on 8 threads and
in clean clones (r17, r18, r19), and the ECO the same final DEF and views
in a clean clone (r20). DRC, the gate-level runs and the mutants take the longest in the
whole sign-off run.
