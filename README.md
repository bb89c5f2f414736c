# Lakina-RCD

Lakina-RCD is the read-channel detector of the disk drive controller. It takes two
equalized 8-bit samples per read clock, marks thermal-asperity regions from a
baseline-shift detector, decodes every sample with two radix-4 Viterbi detectors (16
states on the normal target, 8 on a 1-D^2 filtered target), takes each bit from one
detector or the other by its mark, and hands bytes with a per-byte TA flag to the sector
decoder on the controller clock. It is one flat ASAP7 block, `lakina_rcd`, for 850 MHz
rclk at SS (0.63 V, 100 C), with 15 SRAMs and three clock modes (functional, scan shift,
at-speed capture) on one layout and one clock tree.

![final layout by unit](runs/flow6_units.png)

The routed layout of `flow6` after its ECO (180.8 x 121.2 um die), cells coloured by
unit: the normal detector's survivor banks along the north edge and the TA detector's
along the south, the realignment banks on the west edge where the samples enter, the
reversal buffers and the output FIFO east of the middle, and the PLL keep-out in the
north-east corner. SRAMs are shaded in their unit's colour. `make picture` draws it.

## Status

**Signed off.** In a clean clone with the locked limits beside it (run `flow6`), the
flow rebuilt the frozen design to a routed, filled GDS (stages of commit f0825b9), the
ECO stage repaired it on sign-off's own extraction (commit 090cf16), and `make signoff`
on that layout (commit 32a6171) gave **SIGNOFF PASS** for `lakina_rcd` in func, shift
and capture at SS, TT and FF (`signoff-flow6-eco`: 28 checks passed, none open); the
views, their loading check and every own check passed in the same target. The steps ran
as separate make calls in that clone, since the ECO joined the default only after the
first sign-off of `6_final`; the content stamps show that no stage input changed
between the commits, and a fresh `make signoff` runs the same stages in one call.
signoff/pending is empty. Release 1.0 is described below.

## Targets and measured results

Every figure is from `signoff-flow6-eco` (the sign-off run on `build/flow/7_eco`) or
from the own checks in the same `make signoff`, unless the row names another run
(runs/runs.rst). Figures on SRAM paths, power and static drop rest on the kit's
typical-only SRAM views and on the requirements' SRAM power figures, so they are
estimates.

| target | requirement | measured | run |
|---|---|---|---|
| rclk | 850 MHz at SS, 5% OCV, extracted | setup met in every mode and corner, worst +23.8 ps (func and capture, SS) | `signoff-flow6-eco` |
| cclk | 800 MHz at SS | met | `signoff-flow6-eco` |
| hold | 8 ps uncertainty, SS and FF | met everywhere, worst +2.1 ps (shift, FF, output hold at `scan_out[30]`); +5.9 ps in func at FF | `signoff-flow6-eco` |
| throughput | 2 bits per rclk | 2000 bits per 1000 cycles | `signoff-flow6-eco` (bench) |
| port budgets | 470 / 560 / 2500 / 5000 ps | from the mean clock arrival; `sdc`, `clocks` and `slack` pass | `signoff-flow6-eco` |
| slew, capacitance | Liberty and SDC limits | no pin over a limit | `signoff-flow6-eco` |
| skew in rclk and cclk | at most 80 ps in every mode | rclk 42.4 ps, cclk 69.3 ps (capture, SS), table below | own clock check, extracted |
| insertion | at most 350 ps from the pin | rclk 309.2 ps (capture, SS), cclk 223.0 ps, table below | own clock check, extracted |
| SLVT share | at most 35% | 1.2% (621 of 50,275 cells) | own check |
| utilization | 53% at start | 52.7% of the usable core at floorplan; 52.5% placed and routed | `flow6`, `signoff-flow6-eco` |
| outline | 1.5 to 1, frozen die | core 178.6 x 119.1 um (1.500), die 180.8 x 121.2 um (21,917 um2 against 21,918) | `signoff-flow6-eco` |
| static IR drop | 2% per rail | 1.56% VDD (10.9 mV), 1.24% VSS, estimate (79.0 mW workload power, estimate) | `signoff-flow6-eco` |
| DRC, LVS, routing | clean | 0 router markers; 0 DRC markers in the 50 windows that the deck ran; LVS passes | `signoff-flow6-eco` |
| scan | 32 chains, rclk within 10% | 30 rclk (172 to 173 flops), 1 cclk (127), 1 regclk (80); shift through all chains passes on the final netlist | own checks |
| clock controllers | 20 handoffs, one and two pulses | pass on the final netlist, and three bad inputs rejected | own checks (`make occ`) |
| placed cells | about 50,000 (estimate) | 50,275 placed (50,134 synthesized) | `signoff-flow6-eco` |
| coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 28 of 30 and 19 of 20 | `signoff-flow6-eco` |

The own clock check reads skew and insertion from the clock pin through the controller
to every flop and SRAM clock pin, per clock, mode and corner, on the extracted final
layout (`make own-clock`; doc/clock_table.rst, run `flow6`). Insertion leaves out the
SDC's driving cell on the clock port (about 12 ps at SS), which is not the block's.
Figures on SRAM clock pins rest on the typical-only SRAM view.

| clock | mode | skew SS / TT / FF (ps) | insertion SS / TT / FF (ps) |
|---|---|---|---|
| rclk | func | 42.4 / 36.0 / 34.8 | 288.0 / 229.4 / 201.7 |
| rclk | shift | 42.3 / 36.0 / 34.8 | 298.4 / 232.0 / 199.4 |
| rclk | capture | 42.3 / 36.0 / 34.8 | 309.2 / 243.7 / 211.6 |
| cclk | func | 16.0 / 14.5 / 14.0 | 161.8 / 127.5 / 110.6 |
| cclk | shift | 16.0 / 14.4 / 14.0 | 215.5 / 162.8 / 135.8 |
| cclk | capture | 69.3 / 48.4 / 37.2 | 223.0 / 169.5 / 141.9 |

Every entry meets 80 ps of skew and 350 ps of insertion. The SLVT share is 1.2% (621 of
50,275 placed cells; setup repair may now use SLVT on data paths).

## Release 1.0

Release 1.0 is commit 71ff1b5's layout: the stages of commit f0825b9 with the ECO stage
of commit 090cf16 (the later commits change records, documents and no stage input,
which the content stamps confirm, since no stage ran again). From the clean clone that
built it, `signoff run signoff/lakina_rcd.toml --release` on the same layout gave
**SIGNOFF PASS lakina_rcd: 29 passed** (the record check among them, against
runs/signoff.csv), with nothing failed or open, in 18 minutes (runs/release.rst).

Signed off: function (bench, coverage, mutants, gate-level simulation, equivalence),
crossings, setup and hold in func, shift and capture at SS, TT and FF with extracted
parasitics and 5% OCV, port budgets, slew and capacitance, placement, routing, the
power grid and static drop, DRC and LVS, and the size and outline goals; by the own
checks, scan shift through every chain, both clock controllers' handoffs, the
four-state run, skew and insertion per clock, mode and corner, the SLVT share, and the
floorplan and scan targets. Delivered by `make signoff` in `build/flow/`: the routed
database `7_eco.odb`, `7_eco.gds`, and in `views/` the abstract LEF, a Liberty model per
corner, the logical and power-aware netlists, the SPEF and the SDC of func, shift and
capture, all loaded once by `make views-check`; the clock controller simulation is
`make occ` (doc/integration.rst). Nothing stays open against the sign-off; the open
items below are improvements and known weaknesses, each with its reason.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rcd_pkg.sv` holds the sizes |
| tb/ | top-level testbench `lakina_rcd_tb.sv`; SRAM models in tb/models/ |
| model/ | bit-exact reference model in Python and its tests |
| tests/ | case generator and cases, unit benches, scan, clock controller and four-state runs |
| constraints/ | SDC for func, shift, capture and the implementation flow |
| flow/ | Yosys and OpenROAD scripts, one per stage, the ECO stages, views and settings |
| eco/ | release 1.1 as patches on the frozen RTL and tests, and its design description |
| scripts/ | own checks (targets, clock tree and its table, scan chains, SLVT share, model comparison), the ECO's logic diff and frozen table |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off of record: only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus
Verilog 13, Python 3 with numpy, KLayout with its Python module, GNU patch, and the
ASAP7 platform in `$FLOW_HOME`.

## Commands

The test command (what CI runs):

    bash .ci/run

It applies the release 1.1 patches (`make r1.1-sources`), runs
`signoff run signoff/lakina_rcd_r1_1.toml --only lock,design,bench,coverage,mutants` on
the 1.1 RTL and testbench, the tests of both reference models and the 1.1 unit benches
of the FIFO, register block and clock controllers, the flow through global and detailed
placement (failing on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply), `signoff run --early` on the placed database, and the
floorplan and scan target check with its self-test. CI_TIME_TBD

The 1.0 flow runs stage by stage, each stage rerun only when the content of its inputs
or settings changes: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `repair` (after
the tree, SS and FF), `route` (global and detailed), `final` (fill, GDS) and `eco`. The
routed database is a build output and is never committed: `make final` writes it as
`build/flow/6_final.odb` (with DEF, netlist, SDC and GDS beside it), and `make eco`
writes the repaired layout as `build/flow/7_eco.*`. The ECO stage reads the sign-off
command's own extraction of `6_final`, repairs slew, setup and hold, legalizes only new
and resized cells, routes the touched nets again in sessions of their own (failing with
the pins named if the router stops on a pin without access three times), and refills.

Release 1.1 adds `make r1.1-sources` (the patched copy in `build/r1.1/src`),
`make r1.1-synth` (1.1 synthesis with the 1.0 settings), and `make r1.1-eco`, which runs
the logic diff (`scripts/eco_diff.py`), the functional ECO on `build/flow/7_eco.odb`
(`flow/eco_function.tcl`) and its route (`flow/eco_function_route.tcl`), and writes
`build/r1.1/flow/8_function.*` with its GDS (doc/eco.rst).

`make signoff` rebuilds everything from a clean checkout: the 1.0 layout, then release
1.1 by its ECO. It checks the committed frozen table against the ECO's record, runs the
sign-off command in full with `signoff/lakina_rcd_r1_1.toml`, then `make views`
(abstract LEF, logical and power-aware netlists, SPEF, a late and an early Liberty model
per corner, the mode SDCs, GDS, in `build/r1.1/flow/views/`), `make views-check` (each
view loaded once in the tool an integrator would use) with its bad inputs,
`make views-compare` (every model arc against flat timing) with its bad inputs, and
`make own-checks` on the 1.1 layout, and fails if any of them fails.
`SIGNOFF_ARGS=--record` writes the run's figures to runs/signoff.csv. `make
signoff-r1.0` signs off the 1.0 layout as release 1.0 was. Other targets: `make picture`
(the layout picture, for the layout that `FINAL` names), `make occ` (the clock
controller simulation), `make model-table RUN=NAME` and `make clock-table RUN=NAME` (the
tables of the integration notes). `build/` is a link to a cache folder and is never
committed.

## Own checks

`make own-checks` runs on the final layout: the scan shift simulation through all 32
chains on the final netlist, each clock controller's 20 handoffs on the final netlist,
the four-state run, skew, insertion and clock-pin slew per clock, mode and corner on
the extracted parasitics, the SLVT share, and the floorplan and scan targets. Each has a
bad-input run that must be rejected. The design is flat, so flat timing across a
hierarchy does not apply.

## Open items and known weaknesses

signoff/pending is empty. Left open or noticed:

- The cclk controller's own flops are lined up with the func arrival of their domain.
  In capture the domain takes its pulses through the pulse gate, about 60 ps later, so
  cclk's worst skew moved from func (73.8 ps on `flow5`) to capture (69.3 ps at SS on
  `flow6`). Lining the flops up between the two modes' arrivals would leave both near
  35 ps; that changes the tree stage and waits for the next full run.
- The flow SDC counts every scan input from sclk's mean arrival over the whole block,
  while capture counts the register chain's `scan_in[31]` from the register domain's
  own arrival. The ECO stage times that port as capture does and repaired its hold
  (-15.0 ps at FF before the ECO); the flow SDC gets the same reference at the next
  full run (runs/flow_margins.rst).
- Three mutants survive the top-level bench (28 of 30 and 19 of 20, within the bars),
  and a unit bench catches each. The DROP_COUNT saturation needs 65,535 drops
  (tests/unit/infra). The reset term of the TA detector's metric clock gate is hidden
  by the erased beats after every reset (tests/unit/vd). The reset of the input stage's
  output registers is hidden by the synchronizer's two reset cycles (tests/unit/dp).
- The four-state run cannot catch the history clock gate without its reset term
  (review finding R3), because Icarus takes the unknown enable at power-up as clock
  edges. The bench's `reset_all` catches it with a reset inside a paused sector
  (runs/bench_tests.rst). No run fails when the fix of review finding R4 (the first
  realignment beats zeroed after a reset) is removed; doc/design_review.rst says so.
- The Liberty models take each output's earliest clock-to-output from its latest path
  (up to 95 ps late at SS on the final layout), and their input arcs leave out the block's 5%
  derates: the integration notes recommend flat timing of the boundary.
- The three SPEF corners that the views write are the same file, since the kit has one
  set of extraction rules.
