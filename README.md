# Lakina-RCD

Lakina-RCD is the read-channel detector of the disk drive controller. It takes two
equalized 8-bit samples per read clock, marks thermal-asperity regions from a
baseline-shift detector, decodes every sample with two radix-4 Viterbi detectors (16
states on the normal target, 8 on a 1-D^2 filtered target), takes each bit from one
detector or the other by its mark, and hands bytes with a per-byte TA flag to the sector
decoder on the controller clock. It is one flat ASAP7 block, `lakina_rcd`, for 850 MHz
rclk at SS (0.63 V, 100 C), with 15 SRAMs and three clock modes on one layout.

**Status: not signed off.** The RTL is frozen. One `make signoff` on a clean clone
(run `flow5`) rebuilt the design to a routed, filled GDS, ran the sign-off command in
full in all three modes at SS, TT and FF (`signoff-flow5`), the views and the own
checks. Every check passes except two that stand in signoff/pending with their
figures: setup -1.9 ps on one endpoint and hold -0.43 ps on one SRAM write enable, and
two scan-input pins over the slew limit. The ECO stage closed the same kind of misses on
the previous layout (`signoff-flow4-eco`: slack and slew met), but on `flow5` its
detailed route stops with DRT-1231 on a pin without access. Every own check passes.

![routed layout](runs/flow5_route.png)

Routed layout of `flow5` (M2 to M7, 180.8 x 121.2 um die; the M5 to M7 straps are the
regular mesh): survivor banks along the north (normal detector) and south (TA detector)
edges, realignment banks on the west edge, reversal buffers and the output FIFO east of
the middle, the PLL keep-out empty in the north-east corner.

## RTL freeze

The RTL is frozen at commit e549414 (the reversal read flag). The outline that the 53%
starting utilization gave is a die of 180.792 x 121.230 um (21,917 um2) around a core of
178.632 x 119.070 um (21,270 um2), 1.5 to 1. Any RTL change from here needs a reason from
a report, a review or a failing test, named in its commit.

## Targets and measured results

Figures name the run that made them (runs/runs.rst). `flow5` is the frozen RTL with
the flow of commit a94e93a; `signoff-flow5` is the sign-off run inside its
`make signoff`.

| target | requirement | measured | run |
|---|---|---|---|
| rclk | 850 MHz at SS, 5% OCV, extracted | setup met on every rclk endpoint but one: -1.9 ps on `u_vd_normal.u_traceback.merge_state[0]` (func and capture); +15.4 ps after the ECO on flow4 | `signoff-flow5` |
| cclk | 800 MHz at SS | met | `signoff-flow5` |
| hold | 8 ps uncertainty, SS and FF | met everywhere but one SRAM write enable, -0.43 ps at FF; +2.8 ps after the ECO on flow4 | `signoff-flow5` |
| throughput | 2 bits per rclk | 2000 bits per 1000 cycles | `signoff-flow5` (bench) |
| port budgets | 470 / 560 / 2500 / 5000 ps | from the mean clock arrival; `sdc` and `clocks` pass | `signoff-flow5` |
| skew in rclk and cclk | at most 80 ps every mode | rclk 42.4 ps worst; cclk 73.8 ps worst (func, SS), counting the controller's own flops | own clock check on `flow5`, extracted |
| insertion | at most 350 ps from the pin | rclk 301.5 func, 324.2 capture (SS); cclk 231.2 (SS) | own clock check on `flow5`, extracted |
| SLVT share | at most 35% | 0.8% (402 of 49,924 cells) | own check on `flow5` |
| utilization | 53% at start | 52.7% of the usable core, 49.0% of the whole core at floorplan; 52.4% routed | `flow5`, `signoff-flow5` |
| outline | 1.5 to 1 | core 178.6 x 119.1 um (1.500), die 180.8 x 121.2 um | `flow5` |
| static IR drop | 2% per rail | 1.56% VDD, 1.24% VSS (79.0 mW workload power) | `signoff-flow5` |
| DRC, routing | clean | 0 router markers; 0 DRC markers in the 50 windows that the deck ran on | `signoff-flow5` |
| scan | 32 chains, rclk within 10% | 30 rclk (172 to 173 flops, 0.6% apart), 1 cclk (127), 1 regclk (80); shift simulation through all chains passes on the final netlist | own checks |
| clock controllers | 20 handoffs, one and two pulses | pass on the final netlist | own checks |
| placed cells | about 50,000 (estimate) | 49,924 placed cells (50,134 synthesized) | `signoff-flow5` |
| coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 28 of 30 and 19 of 20 | `signoff-flow5` |

Insertion is read at SS with the 5% late derate, from the clock pin (doc/plan.rst,
clock tree and insertion budget): the SDC's driving cell on the clock port adds about
12 ps before the pin and is not the block's. The clock figures come from the own clock
check (`make own-clock`) on `flow5`'s routed layout with the SPEF that the views
extract, for every mode at SS, TT and FF; clock-pin slew is at most 66 ps.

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
check with its self-test. It took 814 s on a clean clone of commit 66395ee.

The flow runs stage by stage, each stage rerun only when the content of its inputs or
settings changes: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `repair` (after the
tree, SS and FF), `route` (global and detailed), `final` (fill, final views, GDS),
`eco` (a repair on sign-off's own extraction of the routed layout, with every other
cell locked and only the touched nets and their neighbours' routed again), `picture`,
`views` (abstract LEF, netlists, SPEF, Liberty per corner, mode SDCs) and `own-checks`.
`make signoff` rebuilds everything from a clean checkout to GDS, runs the sign-off
command in full on `FINAL` (default `build/flow/6_final`; `FINAL=build/flow/7_eco` after
an ECO), then the views and the own checks, and fails if any of them fails;
`SIGNOFF_ARGS=--record` writes the run's figures to runs/signoff.csv. On `flow5` it
took 126 minutes on 15 cores, an hour of it in detailed routing. `build/` is a link to
a cache folder and is never committed.

## Own checks

`make own-checks` runs on the final layout: the scan shift simulation through all 32
chains on the final netlist, each clock controller's 20 handoffs on the final netlist,
the four-state run, skew, insertion and clock-pin slew per clock, mode and corner on
the extracted parasitics, the SLVT share, and the floorplan and scan targets. Each has a
bad-input run that must be rejected. The design is flat, so flat timing across a
hierarchy does not apply.

## Open items

Each stands in signoff/pending with its figure (run `signoff-flow5` on `flow5`).

- Timing: setup -1.9 ps at SS on one endpoint (`u_vd_normal.u_traceback.beat_q[18]` to
  `merge_state[0]`) and hold -0.43 ps at FF on the write enable of
  `u_vd_normal.u_bank0.u_ram`. The flow's hold repair left 4.3 ps against its 8 ps
  margin on that bank's pins.
- Slew: `u_events.u_mark_queue.mem[1][8]` and `mem[1][9]` SI at 0.3725 and 0.3625 ns
  against 0.32. Both are scan inputs whose port buffers stand near x = 25 um on the
  south edge, 140 um from the first flop of their chain, and repair after global route
  left them; the chain heads or the scan_in pins need to move toward each other.
- The ECO stage (`make eco`) repairs both kinds on sign-off's own extraction. On `flow4`
  it closed slack (+15.4 / +2.8 ps) and slew (`signoff-flow4-eco`); on `flow5` its
  detailed route stopped three times with DRT-1231 on the SE pin of
  `u_vd_ta.u_traceback.bank_q[124]_reg`, with the wires around the changes cleared and
  the new cells padded a site, so its layout has not been judged. The flop is unchanged
  and far from every change; it is an SE pin, as in the flow3 ECO, which points at a
  cleared scan-enable net whose every SE pin is routed again.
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
