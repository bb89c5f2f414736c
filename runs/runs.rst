Runs
====

One row per run that decided something. Slack figures are at SS with 5% derates; before
the tree they use ideal clocks. Each name has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - rclk WNS / TNS (ps)
     - cclk WNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - what it decided
   * - synth-ta16
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 7,933 (63,348 cells)
     - ``TA_STATES`` = 8
   * - flow_place (no repair)
     - detailed placement
     - -236.4 / -20,196
     - -99.9
     - not run
     - not run
     - not run
     - 6,344
     - placement repair needed; fanout buffer chains found
   * - flow_place
     - detailed placement, global route estimate
     - -7.0 / -13.3
     - +9.4
     - not run
     - 0
     - not run
     - 6,781 (50,100 instances)
     - placed timing inside the 5% trial bound
   * - flow_cts (first good tree)
     - trial tree
     - as flow_place
     - as flow_place
     - not run
     - not run
     - not run
     - as flow_place
     - rclk insertion 343 func, 394 shift, 382 capture; skew 57
   * - flow_cts (final trial)
     - trial tree
     - as flow_place
     - as flow_place
     - not run
     - not run
     - not run
     - as flow_place
     - rclk insertion 327 func, 346 shift, 366 capture (over 350); skew 56
   * - flow_cts (AO211 output cell)
     - trial tree
     - as flow_place
     - as flow_place
     - not run
     - not run
     - not run
     - as flow_place
     - rclk insertion 328 func, 333 shift, 352 capture with the port driver (339 from the pin)
   * - flow_route_trial
     - detailed route, stopped (DRT-0255)
     - +0.4 / 0 at global route after repair
     - +4.1
     - +8.0 at SS and FF after repair (1,033 hold buffers)
     - 0
     - not run
     - 6,925 (cell area from ``signoff`` placement)
     - macros on M4 tracks; tie cells per pin; gating check cut in the flow SDC
   * - flow2 (superseded RTL)
     - detailed route, stopped by hand at iteration nine
     - +0.3 / -0.5 at global route after repair
     - not read
     - +8.0 at SS and FF (986 hold buffers)
     - 0
     - 23 router markers
     - 11,168 um2 design area at global route
     - RTL with the packed TA history; superseded by the reversal fix
   * - flow3 (frozen RTL)
     - detailed route (64 iterations), fill, GDS
     - -1.0 / -1.0 at global route after repair
     - +17.0
     - +8.0 at SS and FF (837 hold buffers)
     - 0
     - 7 router markers from iteration twenty
     - 11,085 um2 design area at global route
     - the frozen design's first routed layout; sign-off in runs/signoff.rst
   * - signoff-flow3
     - full sign-off run on flow3's 6_final
     - -10.4 / -10.4 (one read-word endpoint; rclk and cclk met)
     - met
     - -4.7 at FF in shift (4 endpoints); func and capture +1.4
     - 0
     - 7 router markers, 6 DRC (M4.W.3)
     - 6,923 (49,197 placed cells)
     - open: slack, electrical, IR 3.97%, routing, DRC
   * - flow_pdn (grid trial)
     - static drop on flow3's layout, grid rebuilt
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - as flow3
     - narrow-macro M5 grid and M8/M9 at 10.8 um: worst drop 3.97% to 1.29% (OpenROAD, VDD)
   * - flow4
     - ``make signoff`` from a clean clone: GDS, sign-off, views, own checks
     - +0.1 / 0 at global route after repair
     - +20.6
     - -2.8 at FF against the 8 ps margin (1,235 hold buffers)
     - 0
     - 0 router markers
     - 11,153 um2 design area at global route
     - the flow3 fixes close routing, DRC and the cclk skew; record in runs/flow_route.rst
   * - signoff-flow4
     - full sign-off run on flow4's 6_final (inside ``make signoff``)
     - +0.5 (setup met at SS in every mode)
     - met
     - -0.5 at FF on one SRAM write enable; 2 pins over the slew limit
     - 0
     - 0 router markers, 0 DRC in 50 windows
     - 6,991 (49,933 placed cells)
     - open: IR 2.16% at the reversal column, one hold endpoint, 2 slew pins
   * - signoff-flow4-eco
     - ECO stage on flow4 (sign-off's extraction), then sign-off on 7_eco
     - +15.4 (met in every mode)
     - met
     - +2.8 (met in every mode and corner)
     - 0
     - 0 router markers, 0 DRC in 50 windows
     - 6,993 (49,967 placed cells)
     - the ECO closes slack and slew; open: IR 2.16% (the grid of flow4)
   * - flow5
     - ``make signoff`` from a clean clone (M7 straps at 5.4 um)
     - -0.3 at global route after repair
     - +20.4
     - +8.1 at FF after repair (1,235 hold buffers)
     - 0
     - 0 router markers
     - 11,153 um2 design area at global route
     - the grid that meets the static drop limit; record in runs/flow_route.rst
   * - signoff-flow5
     - full sign-off run on flow5's 6_final (inside ``make signoff``)
     - -1.9 (one endpoint)
     - met
     - -0.43 at FF on one SRAM write enable; 2 pins over the slew limit
     - 0
     - 0 router markers, 0 DRC in 50 windows
     - 6,991 (49,924 placed cells)
     - IR 1.56% closes; open before the ECO: slack, electrical
   * - flow5-eco (three attempts)
     - ECO stage on flow5: repair done, detailed route stopped
     - not judged
     - not judged
     - not judged
     - not run
     - DRT-1231 on the SE pin of ``u_vd_ta.u_traceback.bank_q[124]_reg``, each time
     - 48 changed cells (12 slew buffers, 14 flavour swaps, 21 hold buffers)
     - clearing wires around the changes and padding new cells did not help; cause open
   * - flow5-eco (fourth attempt)
     - ECO stage on flow5 with tile-edge wires cleared: routed, filled, GDS
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router markers, 0 antenna violations (sign-off not run)
     - 20 changed cells, 19 cut nets cleared
     - DRT-1231 cause found and fixed; record in runs/flow5_eco.rst
   * - flow6
     - ``make final`` from a clean clone (flow margins, scan pins, cclk chain)
     - +15.3 at global route after repair (margin 15)
     - +51.4
     - +8.0 at FF after repair; SRAM pins +8.1 over 16 ps
     - 0
     - 0 router markers
     - 11,174 um2 design area at global route
     - the pre-route fixes of runs/flow_margins.rst; record in runs/flow_route.rst
   * - signoff-flow6
     - full sign-off run on flow6's 6_final (inside ``make signoff``)
     - +23.5 (setup met in every mode and corner)
     - met
     - -15.0 at FF in capture on ``scan_in[31]``; no slew miss
     - 0
     - 0 router markers, 0 DRC in 50 windows
     - 7,011.9
     - slew and SRAM hold closed, cclk skew 14.8 ps; the capture-mode scan input goes to the ECO
   * - flow6-eco
     - ECO stage on flow6 (sign-off's extraction, capture-mode reference of ``scan_in[31]``)
     - not timed by the flow
     - not timed by the flow
     - -14.9 at FF before, +5.6 after repair
     - 0
     - 0 router markers, 0 antenna violations
     - 20 new cells (11 slew, 9 hold buffers)
     - routes clean on its first attempt in 27 minutes
   * - signoff-flow6-eco
     - full sign-off run on flow6's 7_eco (inside ``make signoff``)
     - +23.8 (met in every mode and corner)
     - met
     - +2.1 (met in every mode and corner)
     - 0
     - 0 router markers, 0 DRC in 50 windows
     - 7,013.4 (50,275 placed cells)
     - **SIGNOFF PASS**, 28 checks; runs/signoff.csv recorded from it
   * - release-1.0
     - ``signoff run --release`` on flow6's 7_eco, same clone (commit 71ff1b5)
     - +23.8
     - met
     - +2.1
     - 0
     - 0 router markers, 0 DRC in 50 windows
     - 7,013.4 (50,275 placed cells)
     - **SIGNOFF PASS**, 29 checks, record check against runs/signoff.csv; record in runs/release.rst
   * - rebuild-1.0
     - clean clone of commit 8eb8e52: 1.0 stages and their ECO to ``7_eco.gds``
     - as flow6 (not timed again)
     - as flow6
     - as flow6
     - 0
     - 0 router markers
     - as flow6
     - ``7_eco.def`` equal byte for byte to release 1.0's; record in runs/release_1_1.rst
   * - eco11
     - 1.1 logic diff and functional ECO on ``7_eco``, global route; detailed route
       stopped by hand in this build folder, done in the clean clone
     - -79.0 worst changed bit at global route, against the 1,151 ps request-word
       bound (the estimate reads unchanged bits down to -161.4)
     - not timed
     - met at placement (estimate)
     - not read
     - not run
     - 881 cells added, 506 removed
     - cut points at most four cells deep, patch mapped for delay; record in
       runs/eco11.rst
   * - signoff-eco11
     - ``make signoff`` in the clean clone: 1.1 ECO, route, GDS and the sign-off command
       on ``build/r1.1/flow/8_function``
     - -137.8 / -2,529 (request-word bound, 24 endpoints)
     - met
     - +2.35 (shift, FF)
     - 0
     - 0 router markers, 0 DRC
     - 7,055.3 (50,650 placed cells)
     - **SIGNOFF FAIL**, 27 passed; slack, electrical (67 slew pins) and record open;
       cause in runs/eco11.rst
   * - release-1.1
     - ``signoff run --release`` on eco11's ``8_function``, same clone (commit 95b34f4)
     - -137.8
     - met
     - +2.35
     - 0
     - 0 router markers, 0 DRC
     - 7,055.3 (50,650 placed cells)
     - **SIGNOFF FAIL**, 27 passed; slack, electrical and record failed; record in
       runs/release_1_1.rst

   * - eco11b
     - 1.1 ECO with a branch buffer on each 1.0 net that new cells read, detailed route,
       and a repair round on sign-off's extraction of the routed ECO layout, in the
       clean clone (commits 9aa316e to 89f865e)
     - +151.3 at global route on the request-word bound; +79.9 against the flow's
       1,151 ps bound on the extraction, rclk +23.8
     - +61.9 on the extraction (flow SDC)
     - met (five endpoints inside the 5 ps repair margin)
     - not printed by the incremental global route, which wrote no congestion report
     - 0 router markers
     - 1,533 cells added, 506 removed; the repair round changed nothing
     - branch buffers isolate the new loads; record in runs/eco11b.rst
   * - signoff-eco11b
     - ``make signoff SIGNOFF_ARGS=--record`` in the clean clone: the sign-off command on
       ``build/r1.1/flow/9_function_eco``
     - +23.8 / 0 (request-word bound +104.9)
     - met
     - +1.9 (shift, FF)
     - 0
     - 0 router markers, 0 DRC
     - 7,102.5 (51,302 placed cells)
     - **SIGNOFF PASS**, 29 passed; 1.1 figures written to runs/signoff.csv; record in
       runs/eco11b.rst
   * - release-1.1b
     - ``signoff run --release`` on eco11b's ``9_function_eco``, same clone (commit
       89f865e, with the figures that signoff-eco11b recorded)
     - +23.8
     - met
     - +1.9
     - 0
     - 0 router markers, 0 DRC
     - 7,102.5 (51,302 placed cells)
     - **SIGNOFF PASS**, 30 passed, record among them; release 1.1; record in
       runs/release_1_1.rst
   * - fold-950
     - release 1.1 folded into rtl/, tb/, model/ and tests/; constraints and bench at
       1,052.6 ps; function checks only
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not run
     - lock, design, bench, coverage and mutants pass at 950 MHz; record in
       runs/fold_950.rst
   * - trial950-1
     - folded 1.1 RTL, synthesis at 1,053 ps, placement repair with 5% derates and SLVT
       allowed; no RTL change for speed
     - +10.0 / 0 placed, ideal clocks, every mode (bounds +40.9)
     - +34.2
     - not run
     - not run
     - not run
     - 10,712 incl. macros (46,289 cells, 0.7% SLVT)
     - inside the -53 ps trial bound only at the repair's margin; the RTL changes
       for speed go ahead; record in runs/trial950.rst
   * - rtl950
     - RTL changes for speed (traceback word select, filter copies and magnitude, metric
       copies), synthesis at 1,053 ps
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 10,188.8 synthesized (49,591 cells, +2.0%)
     - unit benches, planted faults, bench, coverage and mutants pass; synthesis keeps
       all 778 copy flops; record in runs/rtl950.rst
   * - views20
     - views of the 1.1 layout, compared with flat timing at 4 and 20 fF
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not changed
     - output delay tables built from flat timing at each load point; 0 of 924 arcs
       unsafe at 20 fF (832 before); record in runs/handoff.rst
   * - pass1-place
     - 2.0 RTL, spares, held die, placement stage of the first full pass
     - +9.7 / 0 placed, ideal clocks, every mode (bounds +38.2)
     - +27.9
     - not run
     - not run
     - not run
     - 10,889 incl. macros (47,158 cells, 0.5% SLVT), 52.7% of the usable core at start
     - inside the trial bound on the 2.0 netlist; record in runs/trial950.rst
   * - rc20
     - clone of 8276153, one ``make signoff SIGNOFF_ARGS=--record``: synthesis to the ECO
       on the extraction, route and GDS
     - +21.4 on 6_final's extraction (flow SDC), before the ECO
     - +45.2
     - met at SS; -0.5 at FF inside the flow's margins, 27 buffers
     - 0
     - 0 router markers (route and ECO route)
     - 7,079.7 (50,508 placed cells)
     - the 2.0 layout; record in runs/rc20.rst
   * - signoff-rc20
     - the sign-off command on rc20's ``build/flow/7_eco``, recording the
       ``lakina_rcd_950`` figures
     - +20.6 / 0
     - met
     - +3.3 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 7,079.7 (50,508 placed cells)
     - **SIGNOFF PASS lakina_rcd_950**, 28 passed; record in runs/rc20.rst
   * - rel20
     - clone of 554f89f, one ``make signoff``: synthesis to the ECO, route, GDS, sign-off,
       views, model comparison and own checks
     - as rc20, byte for byte
     - as rc20
     - as rc20
     - 0
     - 0 router markers (route and ECO route)
     - 7,079.7 (50,508 placed cells)
     - the release build of 2.0, exit status 0 in 12,917 s; record in runs/release_2_0.rst
   * - signoff-rel20
     - the sign-off command inside rel20's make call, compared with the rc20 rows
     - +20.6 / 0
     - met
     - +3.3 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 7,079.7 (50,508 placed cells)
     - **SIGNOFF PASS lakina_rcd_950**, 29 passed, record among them; record in
       runs/release_2_0.rst
   * - release-2.0
     - ``signoff run --release`` on rel20's ``build/flow/7_eco``, same clone (commit
       554f89f)
     - +20.6 / 0
     - met
     - +3.3 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 7,079.7 (50,508 placed cells)
     - **SIGNOFF PASS lakina_rcd_950**, 29 passed at the release bars; release 2.0;
       record in runs/release_2_0.rst
   * - signoff-r1.0
     - ``make signoff-r1.0`` from a clone of 2902112: commit 71ff1b5 unpacked and its own
       ``make signoff`` run
     - +23.8 / 0
     - met
     - +2.1 (FF)
     - 0
     - 0 router markers, 0 DRC
     - release 1.0's, byte for byte
     - **SIGNOFF PASS lakina_rcd**, 28 passed, lock N/A; release 1.0 stays buildable and
       signable; record in runs/release_2_0.rst
   * - signoff-r1.1
     - ``make signoff-r1.1`` in the same clone, its ``build/flow`` seeded with
       signoff-r1.0's 1.0 stages: the 1.1 steps of commit c7be181
     - +23.8 / 0
     - met
     - +1.9 (FF)
     - 0
     - 0 router markers, 0 DRC
     - release 1.1's, byte for byte
     - **SIGNOFF PASS lakina_rcd**, 29 passed, lock N/A; record in runs/release_2_0.rst
   * - eco21
     - 2.1 ECO on ``build/flow/7_eco``: 12 spares rewired, routed; sign-off layout and
       timing checks only
     - -2.4 / -3.7
     - met
     - -59.4 (shift, FF)
     - 0
     - 0 router markers; DRC not run
     - 7,079.7 (no cell changed)
     - setup on ``rdata_q[0]`` and ``rdata_q[14]`` and hold in shift on the new flop
       miss (review findings G1, G2); record in runs/eco21.rst
   * - eco21b
     - second 2.1 ECO: bit 0 in the front end, hold delay on the clear term, bit 14
       after its D net; routed; layout and timing checks
     - -2.4 / -2.4
     - met
     - met
     - 0
     - 0 router markers; DRC stopped
     - 7,079.7 (no cell changed)
     - hold met; bit 14 still 2.4 ps short; record in runs/eco21.rst
   * - eco21c
     - third 2.1 ECO: bit 14 on the register term of its read gate; routed;
       ``make signoff-r2.1 SIGNOFF_ARGS=--record`` in the working build
     - +20.6 / 0
     - met
     - +2.4 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 7,079.7 (50,508 placed cells, 13 spares used)
     - **SIGNOFF PASS lakina_rcd_950_r2_1**, 29 passed; views, model comparison, own
       checks and the GDS and LEF comparisons with 2.0 passed; record in runs/eco21.rst
   * - rel21
     - clone of c020a82, one ``make signoff``: the 2.0 build and its sign-off, views and
       own checks, then the 2.1 ECO, its route, GDS, sign-off, views, model comparison,
       own checks and the GDS and LEF comparisons
     - 2.0 as rel20, byte for byte; 2.1 +20.6 / 0
     - met
     - +3.3 (2.0), +2.4 (2.1), FF
     - 0
     - 0 router markers (all three routes), 0 DRC
     - 7,079.7 (50,508 placed cells, 13 spares used in 2.1)
     - the release build of 2.1, exit status 0 in 12,014 s; **SIGNOFF PASS
       lakina_rcd_950**, 29 passed, and **SIGNOFF PASS lakina_rcd_950_r2_1**, 30 passed,
       record checks among them; record in runs/release_2_1.rst
   * - release-2.1
     - ``signoff run signoff/lakina_rcd_950_r2_1.toml --release`` on rel21's
       ``build/r2.1/flow/8_spares``, same clone (commit c020a82)
     - +20.6 / 0
     - met
     - +2.4 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 7,079.7 (50,508 placed cells, 13 spares used)
     - **SIGNOFF PASS lakina_rcd_950_r2_1**, 30 passed at the release bars; release 2.1;
       record in runs/release_2_1.rst
   * - reroute-null
     - runs/reroute_probe.tcl on rel21's 2.0 layout: the ECO route's incremental global
       and detailed route with nothing changed (one run to the end, one stopped after
       the first pass)
     - not timed
     - not timed
     - not timed
     - 0
     - 72 spacing markers in the first pass (M1 14, M2 58), 0 at the end
     - 7,079.7 (no cell changed)
     - the router redraws the same 57 nets as the 2.1 ECO route with nothing changed, so
       their redraw does not come from the ECO; record in runs/release_2_1.rst
   * - rst12
     - clone of 2defa64 (benches with ``rrst_n`` at 12 ns), one ``make signoff``: both
       releases built, signed off and checked as in rel21
     - 2.0 and 2.1 as rel21, byte for byte; +20.6 / 0
     - met
     - +3.3 (2.0), +2.4 (2.1), FF
     - 0
     - 0 router markers, 0 DRC
     - 7,079.7 (50,508 placed cells, 13 spares used in 2.1)
     - exit status 0 in 10,628 s; **SIGNOFF PASS lakina_rcd_950**, 29 passed, and
       **SIGNOFF PASS lakina_rcd_950_r2_1**, 30 passed, bench and gatesim with the 12 ns
       resets and the record checks among them; record in runs/rst12.rst
   * - release-2.0-rst12
     - ``signoff run signoff/lakina_rcd_950.toml --release`` on rst12's
       ``build/flow/7_eco``, same clone
     - +20.6 / 0
     - met
     - +3.3 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 7,079.7 (50,508 placed cells)
     - **SIGNOFF PASS lakina_rcd_950**, 29 passed at the release bars; record in
       runs/rst12.rst
   * - release-2.1-rst12
     - ``signoff run signoff/lakina_rcd_950_r2_1.toml --release`` on rst12's
       ``build/r2.1/flow/8_spares``, same clone
     - +20.6 / 0
     - met
     - +2.4 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 7,079.7 (50,508 placed cells, 13 spares used)
     - **SIGNOFF PASS lakina_rcd_950_r2_1**, 30 passed at the release bars; record in
       runs/rst12.rst
