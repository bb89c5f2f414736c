# Lakina-RCD

Lakina-RCD is the read-channel detector of the disk drive controller. It takes two
equalized 8-bit samples per read clock, marks thermal-asperity regions from a
baseline-shift detector, decodes every sample with two radix-4 Viterbi detectors (16
states on the normal target, 8 on a 1-D^2 filtered target), takes each bit from one
detector or the other by its mark, and hands bytes with a per-byte TA flag to the sector
decoder on the controller clock. It is one flat ASAP7 block, `lakina_rcd`, for 850 MHz
rclk at SS (0.63 V, 100 C), with 15 SRAMs and three clock modes (functional, scan shift,
at-speed capture) on one layout and one clock tree. Release 1.1 adds the register
`TA_BYTES`, the count of TA-flagged bytes in the last sector, for the drive firmware's
defect log, as a functional ECO on the release 1.0 layout.

![release 1.1 layout by unit](runs/eco11_units.png)

The routed layout of release 1.1 (run `eco11`, 180.8 x 121.2 um die), cells coloured by
unit, with the cells that the ECO added in red: the normal detector's survivor banks
along the north edge and the TA detector's along the south, the realignment banks on
the west edge where the samples enter, the reversal buffers and the output FIFO east of
the middle, and the PLL keep-out in the north-east corner. The ECO's gates lie between the
two detector arrays, beside the target tables whose entries the read data selects, and
at the south-east beside the register file and the FIFO. `make picture
FINAL=build/r1.1/flow/8_function PICTURE_ADDED=build/r1.1/flow/eco_changes.txt` draws it.

## Status

**Release 1.1 is not signed off; release 1.0 stays the signed-off release.** In a clean
clone with the locked limits beside it, make rebuilt the release 1.0 layout byte for
byte from committed files (`rebuild-1.0`), and `make signoff` then built release 1.1 by
its ECO and ran the sign-off command on it (`signoff-eco11`): **SIGNOFF FAIL, 27
checks passed, failed: slack, electrical, record**. Function, equivalence with the 1.1
netlist, the frozen check against 1.0, routing, DRC, LVS, the grid, static drop, power,
crossings, hold everywhere and setup in every other mode and corner pass. Two misses
remain, both caused by the ECO's loads on 1.0 nets that its own repair was not allowed
to buffer:

- setup in func and capture at SS, -137.8 ps on the request-word bound (1,176 ps) from
  `u_regs.u_port.addr_q[1]` to `rdata_q[27]`, 24 endpoints (1.0: +47.9 ps on the same
  group);
- slew at SS, 67 pins over 320 ps, worst 401.8 ps at the ECO gate `eco11_cell571`.

The record check fails because the ECO moves the recorded figures. The three rows
stand in signoff/pending with their cause and the next step (runs/eco11.rst). The
views, their loading check, the model comparison and every own check pass on the 1.1
layout; the four-state run passed once its bench expected the new `ID`, in a make call
of its own (runs/release_1_1.rst).

From the same clone, `signoff run signoff/lakina_rcd_r1_1.toml --release` on the same
layout gave **SIGNOFF FAIL: 27 passed; failed: slack, electrical, record**, as the
release bars allow nothing open (runs/release_1_1.rst). There is therefore no release
1.1 yet.

## Targets and measured results

Every figure is from `signoff-eco11` (the sign-off run on `build/r1.1/flow/8_function`
in the clean clone) or from the own checks in the same `make signoff`, unless the row
names another run (runs/runs.rst). Figures on SRAM paths, power and static drop rest on
the kit's typical-only SRAM views and on the requirements' SRAM power figures, so they
are estimates.

| target | requirement | measured on release 1.1 | run |
|---|---|---|---|
| rclk | 850 MHz at SS, 5% OCV, extracted | **missed**: -137.8 ps at SS in func and capture on the request-word bound, 24 endpoints; met in shift and at TT and FF | `signoff-eco11` |
| cclk | 800 MHz at SS | met | `signoff-eco11` |
| hold | 8 ps uncertainty, SS and FF | met everywhere, worst +2.35 ps (shift, FF); +4.5 ps in func at FF | `signoff-eco11` |
| throughput | 2 bits per rclk | 2000 bits per 1000 cycles | `signoff-eco11` (bench) |
| port budgets | 470 / 560 / 2500 / 5000 ps | `sdc`, `clocks` and `constrained` pass | `signoff-eco11` |
| slew, capacitance | Liberty and SDC limits | **missed**: 67 pins over 320 ps at SS, worst 401.8 ps; capacitance met | `signoff-eco11` |
| skew in rclk and cclk | at most 80 ps in every mode | rclk 41.0 ps, cclk 74.2 ps (capture, SS; 69.3 ps on 1.0), table below | own clock check, extracted |
| insertion | at most 350 ps from the pin | rclk 312.6 ps (capture, SS), cclk 228.2 ps, table below | own clock check, extracted |
| SLVT share | at most 35% | 1.2% (617 of 50,650 cells) | own check |
| utilization | 53% at start | 52.7% of the usable core at floorplan (1.0); 52.7% placed and routed | `flow6`, `signoff-eco11` |
| outline | 1.5 to 1, frozen die | core 178.6 x 119.1 um (1.500), die 180.8 x 121.2 um, unchanged from 1.0 | `signoff-eco11` |
| static IR drop | 2% per rail | 1.56% VDD (10.9 mV), estimate (79.2 mW workload power, estimate) | `signoff-eco11` |
| DRC, LVS, routing | clean | 0 router markers; 0 DRC markers in the windows that the deck ran; LVS passes | `signoff-eco11` |
| scan | 32 chains, rclk within 10% | 30 rclk (172 to 174 flops), 1 cclk (127), 1 regclk (80); shift through all 32 chains (5,408 flops) passes on the 1.1 netlist | own checks |
| clock controllers | 20 handoffs, one and two pulses | pass on the 1.1 netlist, and three bad inputs rejected | own checks (`make occ`) |
| placed cells | about 50,000 (estimate) | 50,650 placed (48,603 synthesized for 1.1) | `signoff-eco11` |
| coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 28 of 30 and 19 of 20 | `signoff-eco11` |

The own clock check reads skew and insertion from the clock pin through the controller
to every flop and SRAM clock pin, per clock, mode and corner, on the extracted 1.1
layout (`make own-checks`; doc/clock_table.rst, run `eco11`). Every entry meets 80 ps
and 350 ps. The 27 new flops hang on existing rclk leaf buffers, and rclk's figures
moved by at most 3.4 ps from release 1.0; cclk's capture skew rose from 69.3 to 74.2 ps
at SS on the new extraction, although the ECO did not touch its tree.

| clock | mode | skew SS / TT / FF (ps) | insertion SS / TT / FF (ps) |
|---|---|---|---|
| rclk | func | 41.0 / 33.7 / 32.6 | 290.1 / 230.0 / 202.1 |
| rclk | shift | 40.9 / 33.7 / 32.7 | 301.5 / 233.0 / 200.0 |
| rclk | capture | 40.9 / 33.7 / 32.6 | 312.6 / 245.1 / 212.6 |
| cclk | func | 17.2 / 15.7 / 15.4 | 164.5 / 130.1 / 113.4 |
| cclk | shift | 17.2 / 15.7 / 15.3 | 220.0 / 166.6 / 139.3 |
| cclk | capture | 74.2 / 52.6 / 41.1 | 228.2 / 174.0 / 146.0 |

## Release 1.1

Release 1.1 adds the read-only register `TA_BYTES` (0x00A): the number of bytes with
the TA flag in the last sector completed at the FIFO write side, for the drive
firmware's defect log, and changes `ID` to 0x52434402 (doc/interface.rst, section TA
byte count). The specification section and the ECO plan were read by one reader before
the RTL, and the eight faults found are rows E1 to E8 of doc/design_review.rst. The
frozen RTL and the 1.0 scripts are unchanged: the RTL and test changes are patches in
eco/r1.1/, which make applies to a copy in `build/r1.1/src`.

The 1.1 RTL is synthesized with the 1.0 settings. The logic diff (`scripts/eco_diff.py`)
compares every endpoint's cone with the 1.0 netlist and settles the 3,603 that differ
in structure by SAT proofs: 27 new registers (the write side's count and done pulse,
and `TA_BYTES` itself) and 13 read data bits differ. The patch reuses 139 frozen nets
that are proved equal, is mapped again for delay, and goes into the 1.0 layout by the
ECO stage (`flow/eco_function.tcl`, doc/eco.rst, runs/eco11.rst):

| ECO figure | value |
|---|---|
| cells added | 881 (854 patch cells and the 27 new flops) |
| cells removed | 506 (the 1.0 gates of the replaced read data cones) |
| cells resized, cells moved | 0, 0 |
| nets routed again | 1,774 cleared and routed by the ECO; 2,618 whose wires differ from 1.0 by the frozen check's count (the difference between the two was not analysed) |
| new clock sinks | 27, on 6 existing leaf buffers of rclk, each at most 11.2 um from its buffer |
| scan | the 27 new flops in 14 of the 30 rclk chains, at most two each; rclk chains of 172 to 174 flops |
| frozen against 1.0 | PASS, 6 of 6 items: placement, pins, pin order, outline and clock tree, with the new sinks and removed cells excepted (signoff/lakina_rcd_r1_1_frozen.toml) |

Slack and other figures against release 1.0 (both from sign-off with extracted
parasitics, `signoff-flow6-eco` and `signoff-eco11`):

| figure | release 1.0 (`signoff-flow6-eco`) | release 1.1 (`signoff-eco11`) |
|---|---|---|
| setup, func and capture, SS | +23.8 ps | -137.8 ps (request-word bound) |
| setup, func, TT / FF | +238.4 / +329.8 ps | +237.4 / +329.7 ps |
| setup, shift, SS / TT / FF | +999.5 / +1049.2 / +1078.6 ps | +995.1 / +1046.1 / +1076.3 ps |
| hold, func SS / TT / FF | +24.0 / +12.9 / +5.9 ps | +22.1 / +12.8 / +4.5 ps |
| hold, shift FF (worst) | +2.1 ps | +2.35 ps |
| pins over the slew limit | 0 | 67 |
| placed cells, cell area | 50,275, 7,013.4 um2 | 50,650, 7,055.3 um2 |
| wire length | 273,179 um | 291,512 um |
| workload power, static drop | 79.0 mW, 1.56% | 79.2 mW, 1.56% |

The ECO's gates reuse 1.0 address decode nets that already had fanouts of 15 to 29,
and the resizer held every net that a 1.0 cell drives (a net whose loads it may not
touch cannot be buffered, RSZ-3006), so the added loads and their long wires slowed
the 1.0 read data paths too: the worst endpoint, `rdata_q[27]`, is a bit that the ECO
did not change. The flow's global-route estimate read these paths about 200 ps worse
than extraction, and the ECO's repair therefore judged the new bits only against the
unchanged ones, which were no better. The next step is to give each reused net one new
buffer beside its driver for the new loads, and to repair on sign-off's extraction as
the 1.0 ECO stage does (runs/eco11.rst).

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
floorplan and scan targets. Delivered by `make signoff` of that time (now `make
signoff-r1.0`) in `build/flow/`: the routed database `7_eco.odb`, `7_eco.gds`, and in
`views/` the abstract LEF, a Liberty model per corner, the logical and power-aware
netlists, the SPEF and the SDC of func, shift and capture, all loaded once by `make
views-check`; the clock controller simulation is `make occ` (doc/integration.rst).
Nothing stayed open against that sign-off. The views of the current flow have a late
and an early Liberty model per corner in place of the single model of release 1.0,
whose earliest clock-to-output was taken from its latest path. A clean clone rebuilt
the release 1.0 layout byte for byte from committed files before the 1.1 ECO
(`rebuild-1.0`, runs/release_1_1.rst).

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
floorplan and scan target check with its self-test. It passed all 11 steps in 877 s on
a clean clone of commit 0c803b0 with the locked limits beside it (the later commits
change documents only).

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
- The late and early Liberty models equal flat timing at the SDC's 4 fF load and
  BUFx4 driver only. Off that load an output follows the driver's slope without
  derates, and the clock-tree arcs stay as `write_timing_model` writes them, so a chip
  that loads an output well above 4 fF times it flat (doc/integration.rst).
- Sign-off counts the SRAMs' power twice: it adds the requirements' 17.2 mW to the
  38.6 mW that the kit's SRAM views already give the same instances (doc/integration.rst,
  section Power). The static drop check passes at the higher figure, so nothing fails,
  and a chip budget should use 40.4 mW of the 79.0 mW.
- The ECO copies a patch that is mapped again for delay, so its gates are not the 1.1
  synthesized netlist's; the equivalence check proves the layout against that netlist.
  The global-route estimate of the flow reads the request-word paths about 200 ps worse
  than sign-off's extraction (runs/eco11.rst), so the ECO's own repair judged those
  paths only against the unchanged bits.
- A `crst_n` edge that falls inside the setup window of the count flops (review finding
  E1) cannot be simulated at zero delay; the fix rests on its structure, and the FIFO
  unit bench checks the count of every done pulse across resets.
- The three SPEF corners that the views write are the same file, since the kit has one
  set of extraction rules.
