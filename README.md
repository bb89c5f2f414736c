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
defect log, as a functional ECO on the release 1.0 layout. Release 2.0, in work on this
branch, is the 950 MHz rclk speed grade: the 1.1 function on the same die, placed and
routed again.

![release 1.1 layout by unit](runs/eco11b_units.png)

The routed layout of release 1.1 (run `eco11b`, 180.8 x 121.2 um die), cells coloured by
unit, with the cells that the ECO added in red: the normal detector's survivor banks
along the north edge and the TA detector's along the south, the realignment banks on
the west edge where the samples enter, the reversal buffers and the output FIFO east of
the middle, and the PLL keep-out in the north-east corner. The ECO's gates lie between the
two detector arrays, beside the target tables whose entries the read data selects, and
at the south-east beside the register file and the FIFO. At commit c7be181, `make picture
FINAL=build/r1.1/flow/9_function_eco PICTURE_ADDED="build/r1.1/flow/eco_changes.txt
build/r1.1/flow/9_function_eco_changes.txt"` draws it.

## Status

**Release 2.0 (950 MHz rclk) is in work and not signed off.** The release 1.1 patches
are folded into rtl/, tb/, model/ and tests/, which now equal release 1.1's function
and bench. The constraints, the design description and the sign-off configuration
(`signoff/lakina_rcd_950.toml`, level `lakina_rcd_950`) are at 950 MHz. The layout is
not built yet. The 1.1 bench, its coverage and the mutants pass on the folded RTL at
1.0526 ns (`fold-950`, runs/runs.rst).

**Release 1.1 is signed off** at commit c7be181, and release 1.0 at commit 71ff1b5.
`make signoff-r1.1` and `make signoff-r1.0` unpack each commit into
`build/release/r1.1` or `build/release/r1.0` and run that commit's own `make signoff`
there, with its own limits, bench and runs/signoff.csv (none of them run yet from this
commit). The rest of this section and the tables below describe release 1.1 as signed off. In a clean clone with the locked limits beside it, make
rebuilt the release 1.0 layout byte for byte from committed files (`rebuild-1.0`).
`make signoff SIGNOFF_ARGS=--record` then built release 1.1 by its ECO (run `eco11b`:
logic diff, ECO with branch buffers, route, sign-off extraction and a repair round that
found nothing to change) and gave **SIGNOFF PASS lakina_rcd: 29 passed**
(`signoff-eco11b`), writing the 1.1 figures to runs/signoff.csv. The views, their
loading check, the model comparison, their bad inputs and every own check passed in the
same make call. From the same clone, `signoff run signoff/lakina_rcd_r1_1.toml
--release` gave **SIGNOFF PASS lakina_rcd: 30 passed**, the record check among them
(`release-1.1b`, runs/release_1_1.rst). signoff/pending is empty.

The clone's stages were built by several make calls as the commits came: the 1.0
layout at commit 8eb8e52, the 1.1 ECO and its route at 9aa316e, the repair round at
9597262, and the sign-off at 89f865e. Each later call reran only the stages whose
inputs had changed in content.

## Targets and measured results

Every figure is from `signoff-eco11b` (the sign-off run on
`build/r1.1/flow/9_function_eco` in the clean clone) or from the own checks in the same
`make signoff`, unless the row names another run (runs/runs.rst). Figures on SRAM
paths, power and static drop rest on the kit's typical-only SRAM views and on the
requirements' SRAM power figures, so they are estimates.

| target | requirement | measured on release 1.1 | run |
|---|---|---|---|
| rclk | 850 MHz at SS, 5% OCV, extracted | met, +23.8 ps at SS in func and capture; +104.9 ps on the request-word bound | `signoff-eco11b` |
| cclk | 800 MHz at SS | met | `signoff-eco11b` |
| hold | 8 ps uncertainty, SS and FF | met everywhere, worst +1.9 ps (shift, FF); +4.9 ps in func at FF | `signoff-eco11b` |
| throughput | 2 bits per rclk | 2000 bits per 1000 cycles | `signoff-eco11b` (bench) |
| port budgets | 470 / 560 / 2500 / 5000 ps | `sdc`, `clocks` and `constrained` pass | `signoff-eco11b` |
| slew, capacitance | Liberty and SDC limits | met, worst slew 304.1 ps of 320 at SS, worst load 16.7 of 23.0 fF | `signoff-eco11b` |
| skew in rclk and cclk | at most 80 ps in every mode | rclk 41.0 ps, cclk 70.8 ps (capture, SS; 69.3 ps on 1.0), table below | own clock check, extracted |
| insertion | at most 350 ps from the pin | rclk 311.4 ps (capture, SS), cclk 225.0 ps, table below | own clock check, extracted |
| SLVT share | at most 35% | 1.2% (617 of 51,302 cells) | own check |
| utilization | 53% at start | 52.7% of the usable core at floorplan (1.0); 53.0% of the core placed and routed | `flow6`, `signoff-eco11b` |
| outline | 1.5 to 1, frozen die | core 178.6 x 119.1 um (1.500), die 180.8 x 121.2 um, unchanged from 1.0 | `signoff-eco11b` |
| static IR drop | 2% per rail | 1.56% VDD (10.9 mV), estimate (79.2 mW workload power, estimate) | `signoff-eco11b` |
| DRC, LVS, routing | clean | 0 router markers; 0 DRC markers in the windows that the deck ran; LVS passes | `signoff-eco11b` |
| scan | 32 chains, rclk within 10% | 30 rclk (172 to 174 flops), 1 cclk, 1 regclk; shift through all 32 chains (5,408 flops) passes on the 1.1 netlist | own checks |
| clock controllers | 20 handoffs, one and two pulses | pass on the 1.1 netlist, and three bad inputs rejected | own checks (`make occ`) |
| placed cells | about 50,000 (estimate) | 51,302 placed (48,603 synthesized for 1.1) | `signoff-eco11b` |
| coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 28 of 30 and 19 of 20 | `signoff-eco11b` |

The own clock check reads skew and insertion from the clock pin through the controller
to every flop and SRAM clock pin, per clock, mode and corner, on the extracted 1.1
layout (`make own-checks`; doc/clock_table.rst, run `eco11b`). Every entry meets 80 ps
and 350 ps. The 27 new flops hang on existing rclk leaf buffers. Against release 1.0
(`flow6`) every figure moved by at most 3.2 ps, cclk's too, although the ECO did not
touch its tree. The cause was not analysed; the wires routed again beside the tree are
the likely one, since they change its extracted load.

| clock | mode | skew SS / TT / FF (ps) | insertion SS / TT / FF (ps) |
|---|---|---|---|
| rclk | func | 41.0 / 34.6 / 33.6 | 289.0 / 229.8 / 202.0 |
| rclk | shift | 41.0 / 34.6 / 33.5 | 301.3 / 233.5 / 200.4 |
| rclk | capture | 41.0 / 34.6 / 33.6 | 311.4 / 244.9 / 212.5 |
| cclk | func | 17.4 / 16.0 / 15.6 | 164.3 / 130.1 / 113.4 |
| cclk | shift | 17.4 / 16.0 / 15.6 | 218.7 / 165.8 / 138.8 |
| cclk | capture | 70.8 / 50.3 / 39.5 | 225.0 / 171.8 / 144.5 |

## Release 1.1

Paths, scripts and targets named in this section and the next are those of the release
commits (c7be181 and 71ff1b5). From this commit, `make signoff-r1.1` and `make
signoff-r1.0` build them under `build/release/r1.1/` and `build/release/r1.0/`.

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
ECO stage (`flow/eco_function.tcl`, doc/eco.rst). A new cell never loads a 1.0 net:
each 1.0 net that the patch reads gets a branch buffer beside its driver. After the
route, a second repair round reads the sign-off command's extraction of the ECO layout
(`flow/eco_function_repair.tcl`); on run `eco11b` it found nothing to repair, so the
final layout `9_function_eco` is the routed ECO layout (runs/eco11b.rst).

| ECO figure | value |
|---|---|
| cells added | 1,533 (854 patch cells, the 27 new flops and 652 branch buffers); none in the second round |
| cells removed | 506 (the 1.0 gates of the replaced read data cones) |
| cells resized, cells moved | 0, 0 |
| nets routed again | 2,434 cleared and routed by the ECO; 3,461 whose wires differ from 1.0 by the frozen check's count (the difference between the two was not analysed) |
| new clock sinks | 27, on 6 existing leaf buffers of rclk, each at most 8.4 um from its buffer |
| scan | the 27 new flops in 14 of the 30 rclk chains, at most two each; rclk chains of 172 to 174 flops |
| frozen against 1.0 | PASS, 6 of 6 items: placement, pins, pin order, outline and clock tree, with the new sinks and removed cells excepted (signoff/lakina_rcd_r1_1_frozen.toml) |

Slack and other figures against release 1.0 (both from sign-off with extracted
parasitics, `signoff-flow6-eco` and `signoff-eco11b`):

| figure | release 1.0 (`signoff-flow6-eco`) | release 1.1 (`signoff-eco11b`) |
|---|---|---|
| setup, func and capture, SS | +23.8 ps | +23.8 ps (the same rclk path) |
| setup, request-word bound, SS | +47.9 ps | +104.9 ps |
| setup, func, TT / FF | +238.4 / +329.8 ps | +237.0 / +329.3 ps |
| setup, shift, SS / TT / FF | +999.5 / +1049.2 / +1078.6 ps | +994.9 / +1045.9 / +1076.2 ps |
| hold, func SS / TT / FF | +24.0 / +12.9 / +5.9 ps | +21.9 / +12.0 / +4.9 ps |
| hold, shift FF (worst) | +2.1 ps | +1.9 ps |
| pins over the slew limit | 0 | 0 (worst 304.1 ps of 320) |
| placed cells, cell area | 50,275, 7,013.4 um2 | 51,302, 7,102.5 um2 |
| wire length | 273,179 um | 294,927 um |
| workload power, static drop | 79.0 mW, 1.56% | 79.2 mW, 1.56% |

The gain on the request-word bound was not traced path by path. The likely cause is
that the ECO removed the 1.0 read mux gates of the 13 replaced bits from the address
decode nets, while the new gates hang on branch buffers.
The first attempt (`eco11`, runs/eco11.rst) loaded those decode nets directly and
missed the bound by 137.8 ps and the slew limit at 67 pins, since the repair may not
buffer a net that 1.0 cells load.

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
(`rebuild-1.0`, runs/release_1_1.rst). runs/signoff.csv now holds release 1.1's
figures (`signoff-eco11b`); 1.0's are in its history at commit 71ff1b5.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rcd_pkg.sv` holds the sizes |
| tb/ | top-level testbench `lakina_rcd_tb.sv`; SRAM models in tb/models/ |
| model/ | bit-exact reference model in Python and its tests |
| tests/ | case generator and cases, unit benches, scan, clock controller and four-state runs |
| constraints/ | SDC for func, shift, capture and the implementation flow |
| flow/ | Yosys and OpenROAD scripts, one per stage, the ECO stages, views and settings |
| scripts/ | own checks (targets, clock tree and its table, scan chains, SLVT share, model comparison) |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off of record: only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus
Verilog 13, Python 3 with numpy, KLayout with its Python module, git and GNU patch (for the earlier releases), and the
ASAP7 platform in `$FLOW_HOME`.

## Commands

The test command (what CI runs):

    bash .ci/run

It runs `signoff run signoff/lakina_rcd_950.toml --only lock,design,bench,coverage,mutants`
on the RTL and testbench, the reference model's tests, the unit benches of the FIFO,
register block and clock controllers, the flow through global and detailed placement
(failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the floorplan
and scan target check with its self-test. It passed all 9 steps in 1,230 s on a clean
clone of commit a3c4ab0 with the locked limits beside it and an empty HOME.

The flow runs stage by stage, each stage rerun only when the content of its inputs or
settings changes: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `repair` (after the
tree, SS and FF), `route` (global and detailed), `final` (fill, GDS) and `eco`. The
routed database is a build output and is never committed: `make final` writes it as
`build/flow/6_final.odb` (with DEF, netlist, SDC and GDS beside it), and `make eco`
writes the repaired layout as `build/flow/7_eco.*`. The ECO stage reads the sign-off
command's own extraction of `6_final`, repairs slew, setup and hold, legalizes only new
and resized cells, routes the touched nets again in sessions of their own (failing with
the pins named if the router stops on a pin without access three times), and refills.

`make signoff` rebuilds the layout from a clean checkout, runs the sign-off command in
full with `signoff/lakina_rcd_950.toml`, then `make views` (abstract LEF, logical and
power-aware netlists, SPEF, a late and an early Liberty model per corner, the mode
SDCs, GDS, in `build/flow/views/`), `make views-check` (each view loaded once in the
tool an integrator would use) with its bad inputs, `make views-compare` (every model
arc against flat timing) with its bad inputs, and `make own-checks`, and fails if any
of them fails. `SIGNOFF_ARGS=--record` writes the run's figures to runs/signoff.csv,
whose `lakina_rcd_950` rows are the ones compared; the `lakina_rcd` rows stay release
1.1's. `make signoff-r1.1` and `make signoff-r1.0` rebuild and sign off the earlier
releases from their commits, each in its own folder under `build/release/`; only
PATH, HOME, FLOW_HOME and PYTHON_EXE pass into those builds, and the lock check reads
N/A there, since no locked copy lies beside the folder. Other targets: `make picture`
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
  `flow6`, 70.8 ps on `eco11b`). Lining the flops up between the two modes' arrivals would leave both near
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
- The late and early Liberty models equal flat timing at the SDC's 4 fF load and are
  safe at 20 fF, where `make views-compare` now judges them too (on the 1.1 layout,
  0 of 924 output arcs unsafe, at most 0.42 ps late and 1.36 ps early of pessimism).
  Between the table's points the safety rests on sampled segments, not a proof, and
  the output transition tables and the clock-tree arcs stay as `write_timing_model`
  writes them. An input driven slower than the SDC's BUFx4 is timed flat
  (doc/integration.rst).
- Sign-off counts the SRAMs' power twice: it adds the requirements' 17.2 mW to the
  38.6 mW that the kit's SRAM views already give the same instances (doc/integration.rst,
  section Power). The static drop check passes at the higher figure, so nothing fails,
  and a chip budget should use 40.4 mW of the 79.0 mW.
- The ECO copies a patch that is mapped again for delay, so its gates are not the 1.1
  synthesized netlist's; the equivalence check proves the layout against that netlist.
  The flow's global-route estimate read the request-word paths of the first ECO run
  about 200 ps worse than sign-off's extraction (runs/eco11.rst), which is why the ECO
  repairs a second time on the extraction.
- `make signoff-r1.0` and `make signoff-r1.1` were not run from this commit. Each
  compares with the runs/signoff.csv of its own release commit.
- The ECO's route ran once; its DRT-1231 handling (three attempts, the stuck nets
  routed again) was not exercised on release 1.1.
- A `crst_n` edge that falls inside the setup window of the count flops (review finding
  E1) cannot be simulated at zero delay; the fix rests on its structure, and the FIFO
  unit bench checks the count of every done pulse across resets.
- The three SPEF corners that the views write are the same file, since the kit has one
  set of extraction rules.
