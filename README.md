# Lakina-RCD

Lakina-RCD is the read-channel detector of the disk drive controller. It takes two
equalized 8-bit samples per read clock, marks thermal-asperity regions from a
baseline-shift detector, decodes every sample with two radix-4 Viterbi detectors (16
states on the normal target, 8 on a 1-D^2 filtered target), takes each bit from one
detector or the other by its mark, and hands bytes with a per-byte TA flag to the sector
decoder on the controller clock. It is one flat ASAP7 block, `lakina_rcd`, for 850 MHz
rclk at SS (0.63 V, 100 C), with 15 SRAMs and three clock modes on one layout.

**Status: @STATUS@** The RTL is frozen. One `make signoff` on a clean clone (run
`flow5`) rebuilt the design to a routed, filled GDS and ran the sign-off command in
full, the views and the own checks; the ECO stage on sign-off's own extraction of that
layout and a second sign-off run on the ECO's layout followed in the same clone
(`signoff-flow5-eco`). @VERDICT@

![routed layout](runs/flow5_eco_route.png)

Routed layout of `flow5` after its ECO (M2 to M7, 180.8 x 121.2 um die): survivor
banks along the north (normal detector) and south (TA detector) edges, realignment
banks on the west edge, reversal buffers and the output FIFO east of the middle, the
PLL keep-out empty in the north-east corner.

## RTL freeze

The RTL is frozen at commit e549414 (the reversal read flag). The outline that the 53%
starting utilization gave is a die of 180.792 x 121.230 um (21,917 um2) around a core of
178.632 x 119.070 um (21,270 um2), 1.5 to 1. Any RTL change from here needs a reason from
a report, a review or a failing test, named in its commit.

## Targets and measured results

Figures name the run that made them (runs/runs.rst). `flow5` is the frozen RTL with
the flow of commit a94e93a; `signoff-flow5-eco` judges its ECO's layout.

| target | requirement | measured | run |
|---|---|---|---|
| rclk | 850 MHz at SS, 5% OCV, extracted | @RCLK@ | `signoff-flow5-eco` |
| cclk | 800 MHz at SS | met | `signoff-flow5-eco` |
| hold | 8 ps uncertainty, SS and FF | @HOLD@ | `signoff-flow5-eco` |
| throughput | 2 bits per rclk | 2000 bits per 1000 cycles | `signoff-flow5-eco` (bench) |
| port budgets | 470 / 560 / 2500 / 5000 ps | from the mean clock arrival; `sdc` and `clocks` pass | `signoff-flow5-eco` |
| skew in rclk and cclk | at most 80 ps every mode | @SKEW@ | own clock check on the ECO's layout, extracted |
| insertion | at most 350 ps from the pin | @INS@ | own clock check on the ECO's layout, extracted |
| SLVT share | at most 35% | @VT@ | own check on the ECO's layout |
| utilization | 53% at start | 52.7% of the usable core, 49.0% of the whole core at floorplan; @UTIL@ routed | `flow5`, `signoff-flow5-eco` |
| outline | 1.5 to 1 | core 178.6 x 119.1 um (1.500), die 180.8 x 121.2 um | `flow5` |
| static IR drop | 2% per rail | @IR@ (79.0 mW workload power) | `signoff-flow5-eco` |
| DRC, routing | clean | @DRC@ | `signoff-flow5-eco` |
| scan | 32 chains, rclk within 10% | 30 rclk (172 to 173 flops, 0.6% apart), 1 cclk (127), 1 regclk (80); shift simulation through all chains passes on the ECO's netlist | own checks |
| clock controllers | 20 handoffs, one and two pulses | pass on the ECO's netlist | own checks |
| placed cells | about 50,000 (estimate) | @CELLS@ placed cells (50,134 synthesized) | `signoff-flow5-eco` |
| coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 28 of 30 and 19 of 20 | `signoff-flow5-eco` |

Insertion is read at SS with the 5% late derate, from the clock pin (doc/plan.rst,
clock tree and insertion budget): the SDC's driving cell on the clock port adds about
12 ps before the pin and is not the block's. The clock figures come from the own clock
check (`make own-clock`) on the ECO's routed layout with the SPEF that the views
extract, for every mode at SS, TT and FF.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rcd_pkg.sv` holds the sizes |
| tb/ | top-level testbench `lakina_rcd_tb.sv`; SRAM models in tb/models/ |
| model/ | bit-exact reference model in Python and its tests |
| tests/ | case generator and cases, unit benches, scan, clock controller and four-state runs |
| constraints/ | SDC for func, shift, capture and the implementation flow |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| scripts/ | own checks: targets, clock tree, scan chains, SLVT share |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off of record: only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus
Verilog 13, Python 3 with numpy, KLayout, and the ASAP7 platform in `$FLOW_HOME`.

## Commands

The test command (what CI runs):

    bash .ci/run

It runs `signoff run signoff/lakina_rcd.toml --only lock,design,bench,coverage,mutants`,
the model's tests, the flow through global and detailed placement (failing on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database, and the floorplan and scan target
check with its self-test. It took 954 s on a clean clone of commit 684996e.

The flow runs stage by stage, each stage rerun only when the content of its inputs or
settings changes: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `repair` (after the
tree, SS and FF), `route` (global and detailed), `final` (fill, final views, GDS),
`eco` (a repair on sign-off's own extraction of the routed layout, with every other
cell locked and only the touched nets and their neighbours' routed again), `picture`,
`views` (abstract LEF, netlists, SPEF, Liberty per corner, mode SDCs) and `own-checks`.
`make signoff` rebuilds everything from a clean checkout to GDS, through the ECO stage,
runs the sign-off command in full on `FINAL` (default `build/flow/7_eco`;
`FINAL=build/flow/6_final` judges the layout before the ECO), then the views and the
own checks, and fails if any of them fails; `SIGNOFF_ARGS=--record` writes the run's
figures to runs/signoff.csv. On 15 cores it takes about two hours to the routed layout's
sign-off and 1.5 more through the ECO. `build/` is a link to a cache folder and is never
committed.

## Own checks

`make own-checks` runs on the final layout: the scan shift simulation through all 32
chains on the final netlist, each clock controller's 20 handoffs on the final netlist,
the four-state run, skew, insertion and clock-pin slew per clock, mode and corner on
the extracted parasitics, the SLVT share, and the floorplan and scan targets. Each has a
bad-input run that must be rejected. The design is flat, so flat timing across a
hierarchy does not apply.

## Open items

Each stands in signoff/pending with its figure (run `signoff-flow3` on `flow3`).

- Timing: setup -10.4 ps at SS on one endpoint of the register file's read-word bound,
  hold -4.7 ps at FF in shift on four endpoints from `scan_in[15]`, and 32 pins over
  the 0.32 ns slew limit. The ECO stage (`make eco`) repairs them on sign-off's own
  extraction (15 slew buffers, 2 resized cells, 18 hold buffers), but its detailed
  route reran a full first iteration over the die and did not finish, so its layout
  has not been judged.
- Static IR drop 3.97% on VDD and 3.84% on VSS, worst at the output FIFO register
  file, against 2%.
- 7 router markers (4 M4 spacing at SRAM pins, 3 M5 rect-only on rclk at its pin) and 6
  DRC markers (M4.W.3, where the double-width clock trunk rule makes vertical M4 an even
  multiple of its minimum width).
- cclk skew 86.1 ps in func at SS, between the controller's own flops and the earliest
  cclk sink.
- Four mutants survive the top-level bench (within the bars), and a unit bench catches
  each: the DROP_COUNT saturation, which needs 65,535 drops (tests/unit/infra), the
  reset term of the TA detector's metric clock gate, which the erased beats after every
  reset hide (tests/unit/vd), the reset of the input stage's output registers, which the
  synchronizer's two reset cycles hide (tests/unit/dp), and the FIFO read enable
  (tests/unit/infra).
- The four-state run cannot catch the history clock gate without its reset term
  (review finding R3): Icarus takes the unknown enable at power-up as clock edges, which
  reset the history anyway.
- The three SPEF corners that the views write are the same file, since the kit has one
  set of extraction rules.
