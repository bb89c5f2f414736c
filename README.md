# Lakina-RCD

Lakina-RCD is the read-channel detector of the disk drive controller. It takes two
equalized 8-bit samples per read clock, marks thermal-asperity regions from a
baseline-shift detector, decodes every sample with two radix-4 Viterbi detectors (16
states on the normal target, 8 on a 1-D^2 filtered target), takes each bit from one
detector or the other by its mark, and hands bytes with a per-byte TA flag to the sector
decoder on the controller clock. It is one flat ASAP7 block, `lakina_rcd`, with 15 SRAMs
and three clock modes (functional, scan shift, at-speed capture) on one layout and one
clock tree. Release 2.0 is the speed grade for the fastest recording zone: rclk at
950 MHz at SS (0.63 V, 100 C), with the function and register map of release 1.1
(`ID` reads 0x52434402), placed and routed again on the same die, keep-out and pin
sides. Release 2.1 adds the sticky status bit `TA_SEEN` (`ID` 0x52434403) as a
metal-only ECO on the 2.0 layout, built from its spare cells. Releases 1.0 and 1.1
(850 MHz) stay buildable from their commits.

![release 2.0 layout by unit](runs/rc20_units.png)

The routed layout of release 2.0 (run `rc20`, 180.8 x 121.2 um die, as release 1.1),
cells coloured by unit: the normal detector's survivor banks along the north edge and
the TA detector's along the south, the realignment banks on the west edge where the
samples enter, the reversal buffers and the output FIFO east of the middle, and the
PLL keep-out in the north-east corner. The grey dashes on a regular grid are the 38
clusters of spare cells. `make picture` draws it from `build/flow/7_eco`. The release
1.1 layout is pictured in runs/eco11b_units.png.

## Status

**Release 2.1 (metal-only ECO, `TA_SEEN`) is signed off by the command and released:
SIGNOFF PASS lakina_rcd_950_r2_1, 30 passed, at the release bars** (`release-2.1`,
runs/release_2_1.rst), in func, shift and capture at SS, TT and FF with extracted
parasitics, equivalence with the patched RTL and the `[frozen]` table against the 2.0
layout included. A clone of commit c020a82 with the locked limits beside it, an empty
build folder and an empty HOME ran one uninterrupted `make signoff` (run `rel21`,
3 h 20 min, exit status 0): it rebuilt the 2.0 layout byte for byte as `rel20` and
signed it off (SIGNOFF PASS lakina_rcd_950, 29 passed), then built the 2.1 ECO on it
and signed that off (SIGNOFF PASS lakina_rcd_950_r2_1, 30 passed, the record check
against `eco21c`'s rows among them). Views, their loading check, the model comparison,
the GDS and LEF comparisons with 2.0 and every own check of both releases passed in
the same call, with the start utilization listed as open for both. From the same
clone, `signoff run signoff/lakina_rcd_950_r2_1.toml --release` gave the same verdict.
Not applicable: antenna (the kit has no antenna rules), rebuilt, levels and faults.
Every 2.1 figure below names `eco21c`, the run that wrote the rows, and came out the
same in `rel21`.

**Both releases were signed off again with `rrst_n` held for its 12 ns minimum in the
benches** (doc/plan.rst, section Resets; run `rst12`, runs/rst12.rst). One `make
signoff` from a clean clone of commit 2defa64 beside the lock (10,628 s, exit status 0)
rebuilt both layouts as in `rel21`, with equal synthesis netlists, DEFs and final
netlists, and gave SIGNOFF PASS lakina_rcd_950, 29 passed, and SIGNOFF PASS
lakina_rcd_950_r2_1, 30 passed, with the bench on the RTL and on both netlists of each
release and the record checks among them. Its views and own checks passed as in
`rel21`, and `signoff run --release` on each level from the same clone gave the same
verdicts at the release bars. The later commits change documents and records only.

**Release 2.0 (950 MHz rclk) is signed off by the command and released: SIGNOFF PASS
lakina_rcd_950, 29 passed, at the release bars** (`release-2.0`, runs/release_2_0.rst),
in func, shift and capture at SS, TT and FF with extracted parasitics. A clone of
commit 554f89f with the locked limits beside it, an empty build folder and an empty
HOME built the layout from committed files in one uninterrupted `make signoff` (run
`rel20`, 3 h 35 min, exit status 0). Its sign-off gave SIGNOFF PASS lakina_rcd_950
with 29 passed, the record check against the `lakina_rcd_950` rows of
runs/signoff.csv among them. Views, their loading check, the model comparison at 4
and 20 fF, their bad inputs and every own check passed in the same call. From the
same clone, `signoff run signoff/lakina_rcd_950.toml --release` then gave the same
verdict. Not applicable in both: frozen (no [frozen] table), antenna (the kit has no
antenna rules), rebuilt, levels and faults. The commits of release 2.1 leave the 2.0
build as it was: the `rel21` call from commit c020a82 rebuilt the 2.0 layout byte for
byte and signed it off with the record check passed (runs/release_2_1.rst).

`rel20` rebuilt `rc20`'s layout byte for byte (synthesis netlist, DEF and netlist
after the ECO), and every sign-off figure equals `rc20`'s, so the figures below,
which name `rc20`, are the release's. `rc20` (runs/rc20.rst) was the first whole build
of 2.0; its make call wrote the `lakina_rcd_950` rows and ended failed on the scan
check's bad-input run, which did not know the spare flops then (fixed in b4aac12).

One own target stays open in signoff/pending, and release 2.0 is not signed off
against it: the start utilization on the held die is 52.72% of the usable core
against 53% (section Open items). The release asks for the die of release 1.1, and the
two cannot both be met with the 2.0 netlist. The own targets check reports it as
open and passes every other target.

Release 1.1 is signed off at commit c7be181, and release 1.0 at commit 71ff1b5.
`make signoff-r1.1` and `make signoff-r1.0` unpack each commit into
`build/release/r1.1` or `build/release/r1.0` and run that commit's own `make signoff`
there, with its own limits, bench and runs/signoff.csv. `make signoff-r1.0` ran from
commit 2902112: it rebuilt the release 1.0 layout byte for byte and gave SIGNOFF PASS
lakina_rcd, 28 passed, with the lock check N/A (no locked copy lies beside the
unpacked folder), and every own check of 1.0 passed. `make signoff-r1.1` then ran in
the same clone with the rebuilt 1.0 stages copied into its folder, so it ran the 1.1
steps only: it gave the release 1.1 layout byte for byte and SIGNOFF PASS lakina_rcd,
29 passed (lock N/A), and every own check of 1.1 passed (runs/release_2_0.rst).

## Release 2.1

Release 2.1 adds the sticky status bit `STATUS[14]` `TA_SEEN`, set by every byte that
`TA_BYTES` counts and cleared by writing 1, and changes `ID` to 0x52434403
(doc/interface.rst, section Changes of release 2.1). It is a metal-only ECO on the
routed 2.0 layout: the base layers, every cell, its place and the fill stay as 2.0
has them, and the logic is built from 13 of the 456 spare cells that 2.0 placed for
this. The mainline rtl/, tb/, model/ and tests/ stay 2.0's. The change is held in
eco/r2.1/ (RTL, tests and model patches, design description, tapped nets), and the ECO
stage is `flow/eco_spares.tcl` with its route `flow/eco_spares_route.tcl`, run by
`make r2.1-eco` from `build/flow/7_eco.odb` into `build/r2.1/flow/8_spares`. The plan
is in doc/eco.rst, and its review findings are rows G1 to G7 of doc/design_review.rst.
Level `lakina_rcd_950_r2_1` (`signoff/lakina_rcd_950_r2_1.toml`) includes the locked
`lakina_rcd_950.limits.toml` and a generated `[frozen]` table, and records its own rows
in runs/signoff.csv beside the 2.0 rows.

runs/eco21c_units.png pictures the 2.1 layout by unit with the used spares in red. The
ECO took three runs (runs/eco21.rst). The first missed setup by 2.4 ps on the read
data bits and hold in scan shift by 59.4 ps on the new flop, as the review foresaw.
The second met hold and missed setup by 2.4 ps on bit 14. The third, `eco21c`, moved
bit 14 onto the register term of its read data gate, and passed.

### The ECO

| item | release 2.1 (`eco21c`) |
|---|---|
| spares used | 13: NAND2 3, AO22 3, INV 2, NOR2 1, AOI22 1, XOR2 1, BUFx4 1, SDFH 1, in clusters 5, 6 and 7 |
| spares left | 443 of 456, with their 38 tie cells |
| cells added, removed, resized, moved | 0, 0, 0, 0 (`frozen`: base_layers, pins, pin_order, outline, clock_tree) |
| new clock sink | `spare_6_11` on `clknet_leaf_118_rclk_domain_regs`, the only `[frozen]` exception |
| nets changed by the ECO | 31 (tapped, new, tie, scan link and enable, clock leaf) |
| nets routed again | 88 by sign-off's count: the 31 of the ECO and 57 unchanged nets that the router redrew (34 clock root and trunk nets, 23 signal nets); 2 more differ in the order of their segments only (runs/rel21_rerouted.txt) |
| scan | chain 23 at 181 flops, the rclk chains at 180 and 181 |
| GDS layers that differ from 2.0 | M1 to M6 and V1 to V5; M7, V6 and above unchanged (base layers and placed cells equal) |
| ECO stage, route | 76 s, 2,045 s (one attempt, 0 router markers) |

### Targets and measured results of release 2.1

Every figure is from `signoff-eco21c` (the sign-off command on
`build/r2.1/flow/8_spares`, inside `make signoff-r2.1 SIGNOFF_ARGS=--record`) or from
the own checks of the same call, against the locked `lakina_rcd_950` limits.
Figures on SRAM paths, power and static drop rest on typical-only SRAM views and on
the requirements' SRAM power figures, so they are estimates.

| target | requirement | measured on release 2.1 | against 2.0 |
|---|---|---|---|
| rclk | 950 MHz at SS, 5% OCV, extracted | met, +20.6 ps at SS in func and capture | same path, +20.6 |
| cclk | 800 MHz at SS | met | met |
| hold | 8 ps uncertainty, SS and FF | met everywhere, worst +2.4 ps (FF) | +3.3 |
| new paths | met | setup +210.4 ps into the new flop, +62.9 ps into `rdata_q[14]`; hold +18.6 ps at FF (scan), +24.2 ps in shift | (new) |
| throughput | 2 bits per rclk | 2000 bits per 1000 cycles at 1.0526 ns | same |
| port budgets, slew, capacitance | as 2.0 | `sdc`, `clocks`, `constrained`, `electrical` pass | same |
| static IR drop | 2% per rail | 1.70% VDD (11.9 mV), estimate; 85.76 mW workload power, estimate | 1.70%, 85.76 mW |
| DRC, LVS, routing | clean | 0 router markers, 0 DRC markers in the windows run, LVS passes | same |
| outline, pins | frozen | `frozen` 6 of 6 | same |
| equivalence | patched RTL | `equiv` and `rtl` pass against the 2.1 synthesis and RTL | (new RTL) |
| coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 28 of 30 and 19 of 20 | same three survivors |
| skew, insertion, SLVT, scan, clock controllers | own checks | rclk skew 61.0 ps and insertion 336.2 ps from the pin (capture, SS), as 2.0; the 25 flops of the new flop's leaf moved by -0.9 to +1.6 ps; cclk skew 40.8 ps (func), 20.9 ps (capture); SLVT 1.7% (834 of 50,508); 32 chains, rclk 180 to 181 flops, shift through all 5,623 flops passes; both controllers pass 20 handoffs; four-state run passes with `ID` 0x52434403; targets pass but the start utilization, listed | |

## Release 2.0
## Release 2.0

Release 2.0 is a new place and route of the 1.1 function for rclk at 950 MHz (period
1,052.6 ps, 31.6 ps setup uncertainty), level `lakina_rcd_950`
(`signoff/lakina_rcd_950.toml`, limits in `signoff/lakina_rcd_950.limits.toml`, its own
rows in runs/signoff.csv). cclk, regclk, sclk, the port budgets, static drop, layers and
the die are as in release 1.1. The release 1.1 patches are folded into the sources, and
the top-level bench is the locked release 1.1 bench at 1.0526 ns. The plan for 950 MHz
is in doc/plan.rst, and its review findings are rows F1 to F9 of doc/design_review.rst.

What changed, each for this release:

- RTL (runs/rtl950.rst): the traceback selects its bank words ahead of the output
  register; the branch-metric filters are held in copies, each loading at most 8 error
  entries, and the saturated magnitude takes `y - g` or `g - y` by sign instead of a
  serial increment; every path metric is held twice, each copy loading two of the
  four successors' adders. Synthesis keeps the 778 copy flops and stops if any were
  merged.
- Vt: setup repair may swap data-path cells to SLVT from placement on, and the
  placement stage repairs with sign-off's 5% derates. The clock tree, its gates and the
  controller cells stay SLVT; hold buffers stay LVT and RVT.
- Floorplan: the die of release 1.1 is held (`CORE_SIZE`); 494 spare cells in 38
  clusters on a 21.6 um grid, inputs tied, outside the scan chains, checked by every
  stage and listed in `build/flow/spares.txt`.
- Clock tree: each controller's flops are lined up midway between their domain's func
  and capture arrivals.
- Flow SDC: `scan_in[31]` counts from the register domain's arrival, as in capture.
- Views: both Liberty models are built from flat timing at every load point of their
  output tables, and `make views-compare` judges 4 and 20 fF.

### Targets and measured results of release 2.0

Every figure is from `signoff-rc20` (the sign-off command on `build/flow/7_eco` of run
`rc20`) unless the row names another run; `signoff-rel20` and `release-2.0` gave the
same figures on the same layout. Figures on SRAM paths, power and static drop
rest on the kit's typical-only SRAM views and on the requirements' SRAM power figures,
so they are estimates.

| target | requirement | measured on release 2.0 | run |
|---|---|---|---|
| rclk | 950 MHz at SS, 5% OCV, extracted | met, +20.6 ps at SS in func and capture (TA detector's metric copies) | `signoff-rc20` |
| cclk | 800 MHz at SS | met | `signoff-rc20` |
| hold | 8 ps uncertainty, SS and FF | met everywhere, worst +3.3 ps (FF, every mode) | `signoff-rc20` |
| throughput | 2 bits per rclk | 2000 bits per 1000 cycles at 1.0526 ns | `signoff-rc20` (bench) |
| port budgets | 470 / 560 / 2500 / 5000 ps | `sdc`, `clocks` and `constrained` pass | `signoff-rc20` |
| slew, capacitance | Liberty and SDC limits | met, worst slew 282.4 ps of 320 at SS, worst load 18.8 of 23.0 fF (FF) | `signoff-rc20` |
| static IR drop | 2% per rail | 1.70% VDD (11.9 mV), 1.36% VSS, estimate (85.8 mW workload power, estimate) | `signoff-rc20` |
| DRC, LVS, routing | clean | 0 router markers; 0 DRC markers in the windows that the deck ran; LVS passes | `signoff-rc20` |
| outline | frozen die | die 180.792 x 121.230 um, as release 1.1 | `signoff-rc20` |
| utilization | 53% at start | 52.72% of the usable core at floorplan (open, see Open items); 52.9% placed and routed | `rc20`, `signoff-rc20` |
| placed cells | about 50,000 (estimate) | 50,508 placed (49,576 synthesized) | `signoff-rc20` |
| coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 28 of 30 and 19 of 20 | `signoff-rc20` |
| skew, insertion, SLVT, scan, clock controllers | own checks | rclk skew 61.1 ps and insertion 336.2 ps (capture, SS); cclk skew 40.4 ps (func), 21.1 ps (capture; 70.8 on 1.1); SLVT 1.7% (834 of 50,508); 32 chains, rclk 180 to 181 flops, shift through all passes; both controllers pass 20 handoffs | `rc20` own checks |

Against release 1.1, both from sign-off with extracted parasitics:

| figure | release 1.1 (`signoff-eco11b`, 850 MHz) | release 2.0 (`signoff-rc20`, 950 MHz) |
|---|---|---|
| rclk period | 1,176 ps | 1,052.6 ps |
| setup, func and capture, SS | +23.8 ps | +20.6 ps |
| setup, func, TT / FF | +237.0 / +329.3 ps | +221.5 / +320.0 ps |
| hold, func SS / TT / FF | +21.9 / +12.0 / +4.9 ps | +20.7 / +9.6 / +3.3 ps |
| worst slew | 304.1 ps | 282.4 ps |
| placed cells, cell area | 51,302, 7,102.5 um2 | 50,508, 7,079.7 um2 |
| synthesized cells | 48,603 | 49,576 |
| wire length | 294,927 um | 271,130 um |
| workload power, static drop VDD | 79.2 mW, 1.56% | 85.8 mW, 1.70% |
| Vt mix of placed cells (RVT / LVT / SLVT) | 38,988 / 11,697 / 617 (SLVT 1.2%) | 38,470 / 11,204 / 834 (SLVT 1.7%) |
| leakage at TT | 1.98 mW | 1.99 mW |
| spare cells | none | 456 spares and 38 tie cells in 38 clusters |

The plan's estimates held: 86.6 mW and 1.71% on VDD were expected (doc/plan.rst).
The worst setup path is the TA detector's add-compare-select loop between two metric
copies, as the plan's budget foresaw.

## Release 1.1

Paths, scripts and targets named in this section and the next are those of the release
commits (c7be181 and 71ff1b5). From this commit, `make signoff-r1.1` and `make
signoff-r1.0` build them under `build/release/r1.1/` and `build/release/r1.0/`.

**Release 1.1 is signed off** at commit c7be181. In a clean clone with the locked
limits beside it, make rebuilt the release 1.0 layout byte for byte from committed files (`rebuild-1.0`).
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

### Targets and measured results of release 1.1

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

### The change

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
| eco/ | release 2.1's patches (RTL, tests, model), design description and tapped nets, applied to a copy under `build/r2.1/src` |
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
register block and clock controllers, the same function checks, model tests and unit
benches on the release 2.1 copy (`make r2.1-sources`, `signoff run
signoff/lakina_rcd_950_r2_1.toml --only design,bench,coverage,mutants`), the flow
through global and detailed placement (failing on an unconstrained endpoint, an
unmatched constraint, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the floorplan and scan target check with its
self-test. It passed all 13 steps in 752 s on a clean clone of commit 9468d03 with
the locked limits beside it (lock check passed) and an empty HOME; the later commits
change documents only.

The flow runs stage by stage, each stage rerun only when the content of its inputs or
settings changes: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `repair` (after the
tree, SS and FF), `route` (global and detailed), `final` (fill, GDS) and `eco`. The
routed database is a build output and is never committed: `make final` writes it as
`build/flow/6_final.odb` (with DEF, netlist, SDC and GDS beside it), and `make eco`
writes the repaired layout as `build/flow/7_eco.*`. The ECO stage reads the sign-off
command's own extraction of `6_final`, repairs slew, setup and hold, legalizes only new
and resized cells, routes the touched nets again in sessions of their own (failing with
the pins named if the router stops on a pin without access three times), and refills.

`make signoff` runs `make signoff-r2.0`, then `make signoff-r2.1`. `make signoff-r2.0`
rebuilds the 2.0 layout from a clean checkout, runs the sign-off command in
full with `signoff/lakina_rcd_950.toml`, then `make views` (abstract LEF, logical and
power-aware netlists, SPEF, a late and an early Liberty model per corner, the mode
SDCs, GDS, in `build/flow/views/`), `make views-check` (each view loaded once in the
tool an integrator would use) with its bad inputs, `make views-compare` (every model
arc against flat timing) with its bad inputs, and `make own-checks`, and fails if any
of them fails. `SIGNOFF_ARGS=--record` writes the run's figures to runs/signoff.csv,
whose `lakina_rcd_950` rows are the ones compared; the `lakina_rcd` rows stay release
1.1's. `make signoff-r2.1` builds the 2.1 sources and synthesis, checks the tapped nets
(`eco_taps.py`) and the committed `[frozen]` table against the ECO's record, runs the
ECO on `build/flow/7_eco`, signs it off with `signoff/lakina_rcd_950_r2_1.toml`
(rows `lakina_rcd_950_r2_1`), and runs the views, their checks, the own checks and the
GDS and LEF comparisons with 2.0 on it, all under `build/r2.1/`. `make signoff-r1.1` and
`make signoff-r1.0` rebuild and sign off the earlier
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

signoff/pending holds one row, an own check's: the start utilization on the held die
is 52.72% of the usable core against 53% (the check's rounding floor is 52.72%). The
release asks for the die of release 1.1, whose 53% sizing came from release 1.0's
netlist, and the 2.0 netlist has 0.3% less cell area. A core sized afresh would be one
row lower and break the chip floorplan. Left open or noticed:

- Release 2.1: the ECO route redrew 57 nets whose pins did not change, 34 root and trunk
  nets of the clock tree and 23 signal nets, most of them far from the new wires, the
  same in all three runs (runs/eco21.rst). Probe `reroute-null` (runs/reroute_probe.tcl,
  runs/release_2_1.rst) found the cause outside the ECO: run on the 2.0 layout with
  nothing changed, the router's first pass marks 72 M1 and M2 spacing violations, each
  on one of those clock nets, and redraws the same 57 nets. Any later ECO route on the
  2.0 layout will redraw them too. Which spacing it applies on reading back, and why
  2.0's own route ended clean on the same wires, was not found. Their masks change with
  the ECO's. Holding them would need the held nets made special in a scratch session
  from the DEF and the new wiring spliced back; that was not done. The worst hold slack moved from +3.3 to
  +2.4 ps at FF on a path whose clock nets were redrawn.
- Release 2.1: the top-level bench cannot see the rclk cycle in which a byte is counted,
  so the exact collision of a set with a clearing write and the read in the cycle of a
  set are checked in the register block's unit bench (`+test=seen`); the top-level bench
  only brackets them. It reads its cases from the mainline `tests/cases`, not from
  the patched copy; the 2.1 patch leaves the cases as they are.
- Release 2.1: bit 14's term rests on a 2.0 select that is high for `STATUS`; the tap
  check's random draws and the equivalence check of the final netlist against the
  patched RTL both show it, and no separate proof was written.

- rclk skew rose from 41.0 ps on release 1.1 to 61.1 ps, and capture insertion at SS
  from 311.4 to 336.2 ps, 13.8 ps inside the 350 ps limit. The latest 8% of the rclk
  sinks are the normal detector's butterfly flops, whose count the metric copies
  doubled, on leaves with up to 39 ps of clock slew (runs/rc20.rst). How much of that
  spread falls inside the metric loop was not measured. A chip that balances rclk
  must use the 2.0 figures (doc/integration.rst).
- Against release 1.1, 62 of the 64 scan pins moved along the south edge, because the
  chains are stitched again by placement; every other pin and the straps are where
  1.1 has them.
- The rclk margin of the 2.0 layout is +20.6 ps at SS on the TA detector's metric loop,
  and hold at FF is +3.3 ps at its worst. Both met with the flow's margins; the loop
  has no further change in hand short of more SLVT (0.5% of the placed cells were SLVT
  before the tree).
- The unit bench of the detectors (`make -C tests/unit/vd run`, with the exhaustive
  magnitude check and `bad-faults`) is not part of CI.
- A first full pass (`pass1`, commit 355b137) was stopped in its detailed route in
  favour of `rc20`; its databases up to the repair after the tree equal `rc20`'s byte
  for byte.
- Releases 1.0 and 1.1 kept two thin spots that 2.0 changes: the cclk controller's
  flops were lined up with the func arrival only (cclk capture skew 70.8 ps on
  `eco11b`), and the flow SDC counted `scan_in[31]` from sclk's mean over the whole
  block, which the 1.0 ECO stage mended (runs/flow_margins.rst). Release 2.0 lines the
  flops up midway and gives the flow SDC the register domain's reference
  (runs/trial950.rst).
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
  safe at 20 fF, where `make views-compare` now judges them too (on the 2.0 layout,
  0 of 924 output arcs unsafe, at most 0.35 ps late and 9.30 ps early of pessimism;
  at 10 fF, in one comparison outside `make signoff`, 0 unsafe and at most 7.97 and
  15.27 ps).
  Between the table's points the safety rests on sampled segments, not a proof, and
  the output transition tables and the clock-tree arcs stay as `write_timing_model`
  writes them. An input driven slower than the SDC's BUFx4 is timed flat
  (doc/integration.rst).
- Sign-off counts the SRAMs' power twice: it adds the requirements' 17.2 mW to the
  42.8 mW that the kit's SRAM views already give the same instances at 950 and 800 MHz
  (doc/integration.rst, section Power). The static drop check passes at the higher
  figure, so nothing fails, and a chip budget should use 43.0 mW of the 85.8 mW.
- The ECO copies a patch that is mapped again for delay, so its gates are not the 1.1
  synthesized netlist's; the equivalence check proves the layout against that netlist.
  The flow's global-route estimate read the request-word paths of the first ECO run
  about 200 ps worse than sign-off's extraction (runs/eco11.rst), which is why the ECO
  repairs a second time on the extraction.
- `make signoff-r1.0` ran from commit 2902112 and passed (lock N/A by design).
  `make signoff-r1.1` passed in the same clone, but from the rebuilt 1.0 stages copied
  into its folder, not from an empty one (runs/release_2_0.rst).
- The integration notes give the 2.0 boundary figures; the notes of releases 1.0 and
  1.1 stand in their release commits.
- The ECO's route ran once in every 2.0 build; its DRT-1231 handling (three attempts,
  the stuck nets routed again) has not been exercised.
- A `crst_n` edge that falls inside the setup window of the count flops (review finding
  E1) cannot be simulated at zero delay; the fix rests on its structure, and the FIFO
  unit bench checks the count of every done pulse across resets.
- The 12 ns `rrst_n` minimum (review finding F3) rests on its derivation. The case it
  covers, a write acknowledged as the reset asserts with the acknowledge mask and the
  request-level path at their 1,052.6 ps bounds, needs those delays, and every bench
  here runs at zero delay, where 8 ns passed too.
- With the mark queue full, gaps in `rs_valid` can change which beats are forced on
  (doc/plan.rst, sections Beats and Events). The bench fills the queue only in its
  `marks` case, whose beats come without gaps, so this is not simulated here.
- The three SPEF corners that the views write are the same file, since the kit has one
  set of extraction rules.
