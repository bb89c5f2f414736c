signoff-flow3: first full sign-off run
======================================

``signoff run signoff/lakina_rcd.toml -D flow=build/flow3 -j 12 --record`` on the
routed and filled layout of the frozen RTL (``build/flow3/6_final``), 1,119 s. The
verdict was SIGNOFF FAIL: 7 checks passed outright, 18 failed only because their
pending rows had nothing left to fail on (those rows are gone now), and five were open
on their rows. The pending list now names exactly the five open checks and the own
clock skew miss; the run has not been repeated against it. runs/signoff.csv holds the
run's figures.

What passed
-----------

Bench, design, coverage (100% of lines and branches), mutants (28 of 30, 19 of 20),
size (50,134 synthesized cells), gate-level simulation on the synthesized and the final
netlist from three random starts and all ones, equivalence to the synthesized netlist,
the comparison with the RTL (3 of 17,264 points on random cycles only), structure,
crossings, placement (49,197 placed cells, 52.1% utilization), macros, grid, antenna,
power (78.8 mW on the workload, 55.8 mW of it the SRAMs' figures), LVS, corners,
parasitics, clocks, SDC, constraints, exceptions and the throughput goal.

What is open
------------

==========  =========================================================================
check       result
==========  =========================================================================
slack       setup -10.4 ps at SS in func and capture, one endpoint
            (``u_regs.u_port.addr_q[1]`` to ``u_regs.u_file.rdata_q[0]``, the 1,176 ps
            read-word bound); hold -4.7 ps at FF in shift, 4 endpoints from
            ``scan_in[15]``. rclk and cclk paths meet setup at SS; hold meets in func
            and capture at every corner (+1.4 ps at FF).
electrical  32 pins over the 0.32 ns slew limit at SS, worst 0.3365 ns.
ir          3.97% on VDD and 3.84% on VSS (27.8 mV), worst at the output FIFO register
            file, against 2%.
routing     7 router markers: 4 M4 spacing at SRAM pins, 3 M5 rect-only on rclk at its
            pin.
drc         6 M4.W.3 markers where the double-width clock trunk rule puts an even
            multiple of the minimum width on vertical M4.
==========  =========================================================================

The ECO stage (``make eco``) read this run's SS and FF extraction and found 9 slew
nets, 8 setup and 19 hold endpoints (15 slew buffers, 2 resized cells, 18 hold
buffers) and legalized them with every other cell locked (35 cells moved, 29 nets
cleared). Its detailed route then began a full first iteration over the whole die, as
long as the first route, and was stopped unfinished at the end of the session, so the
ECO's layout was not judged. The stage needs the router held to the cleared nets. The trunk rule needs an odd width
multiple on M4, the FIFO macro a denser grid, and the SRAM pin markers a look at their
access; each of those is a change before routing.

signoff-flow4: sign-off inside one make signoff
===============================================

``make signoff`` on a clean clone of commit 615641f (run ``flow4``) ran
``signoff run signoff/lakina_rcd.toml -D flow=build/flow -D layout=build/flow/6_final
-j 8`` after the GDS, 1,105 s. Verdict SIGNOFF FAIL: 23 checks passed; routing and drc
failed only because their pending rows (from flow3) had nothing left to fail on; ir,
slack and electrical were open. The lock check had nothing to compare in that clone,
which had no locked limits beside it; CI compares them.

==========  =========================================================================
check       result
==========  =========================================================================
slack       setup met at SS in every mode (+0.5 ps worst, func and capture); hold
            -0.48 ps at FF in every mode on one endpoint,
            ``u_vd_normal.u_survivor.bank_we[0]_reg/QN`` to the write enable of
            ``u_vd_normal.u_bank0.u_ram``. The flow's repair had left 4.3 ps against
            its 8 ps margin on that bank's pins.
electrical  2 pins over the 0.32 ns slew limit at SS, both scan inputs:
            ``u_events.detector_beat_q[8]_reg/SI`` 0.4005 ns and
            ``u_events.u_mark_queue.mem[1][9]_reg/SI`` 0.3442 ns.
ir          2.16% on VDD (15.1 mV) at the reversal array ``u_vd_normal.u_rev0.u_ram``,
            1.71% on VSS, against 2%.
routing     0 router markers.
drc         0 markers in the 50 windows the deck ran on.
==========  =========================================================================

Passed as well: bench, design, coverage (100% and 100%), mutants, size (50,134
synthesized cells), placement (49,933 placed cells, 52.4%), gatesim, equiv, rtl,
structure, crossings, macros, grid, power (79.0 mW), LVS, corners, parasitics, clocks,
SDC, constrained, exceptions and the throughput goal. Within the same target the own
checks passed on the final layout (scan shift through 32 chains, both controllers'
handoffs, four-state, SLVT 0.8%, the floorplan and scan targets, and the clock tree:
rclk skew at most 42.9 ps and insertion at most 321.6 ps from the pin in capture at SS,
cclk skew at most 73.4 ps in func at SS), except that the targets check's bad-input
run stopped on the routed layout (it looked for a net without a wire to plant its
fault on); it plants the wire on a net of its own since commit d410456 and catches
all ten faults on flow4's layout.

signoff-flow4-eco: the ECO stage on flow4
=========================================

``make eco`` in the same clone (commit b13319f) read sign-off's SS and FF extraction
of ``flow4``'s routed layout (``signoff run --only parasitics``) with the flow SDC and
its margins, and repaired it: 16 buffers on 9 slew nets, 2 resized cells and 18 hold
buffers (36 cells), legalized with every other cell locked. The wires of the 432 nets
on those cells and on the 205 cells beside them were cleared, and the detailed route
ran 1,490, 176, 121, then 0 markers (31.7 minutes, while ``flow5`` routed beside it);
the stage took 2,357 s. ``make signoff FINAL=build/flow/7_eco`` (with
``scripts/check_targets.py`` from d410456) then judged the ECO's layout, 1,344 s:

==========  =========================================================================
check       result
==========  =========================================================================
slack       met in every mode and corner: setup +15.4 ps, hold +2.8 ps.
electrical  no pin over a limit.
ir          2.16% on VDD at ``u_vd_normal.u_rev0.u_ram``, as before (the ECO leaves
            the grid alone).
routing     0 router markers.
drc         0 markers in the 50 windows.
record      setup_slack_ns moved from the -10.4 ps of runs/signoff.csv (flow3) by more
            than the record's tolerance; the file is rewritten by the run that is
            recorded.
==========  =========================================================================

slack, electrical, routing and drc failed only on their pending rows, which had
nothing left to fail on. Placed cells 49,967, power 79.0 mW.

signoff-flow5: sign-off inside make signoff, M7 at 5.4 um
=========================================================

``make signoff`` on ``flow5`` (``-D layout=build/flow/6_final -j 8``), 1,170 s. Verdict
SIGNOFF FAIL: 23 checks passed; routing, ir and drc failed only on their pending rows;
slack and electrical were open.

==========  =========================================================================
check       result
==========  =========================================================================
slack       setup -1.9 ps at SS in func and capture on one endpoint
            (``u_vd_normal.u_traceback.beat_q[18]_reg`` to ``merge_state[0]_reg``);
            hold -0.43 ps at FF in every mode on the write enable of
            ``u_vd_normal.u_bank0.u_ram``, as in flow4.
electrical  2 pins over the 0.32 ns slew limit at SS: ``u_events.u_mark_queue.mem[1][8]``
            and ``mem[1][9]`` SI, 0.3725 and 0.3625 ns (scan inputs from their port
            buffers, runs/flow_route.rst).
ir          1.56% on VDD (10.9 mV), 1.24% on VSS.
routing     0 router markers.
drc         0 markers in 50 windows.
==========  =========================================================================

Placed cells 49,924, utilization 52.4%, power 79.0 mW, 1,005 um of M7 signal wire. The
own checks in the same target passed: scan shift through 32 chains (354 cycles), both
controllers' handoffs, four-state, the clock tree (rclk skew at most 42.4 ps, insertion
at most 324.2 ps from the pin in capture at SS; cclk skew at most 73.8 ps in func at
SS), SLVT 0.8%, and the floorplan and scan targets with all ten of their bad inputs
caught.

The first ``make eco`` on flow5 (commit 686e3ea) repaired 7 slew nets with 12 buffers,
swapped 14 cells' flavour and added 21 hold buffers, cleared the wires of 566 nets on
those 48 cells and the 258 cells within 0.5 um and a row of them, and its detailed route
then stopped with DRT-1231 on the SE pin of ``u_vd_ta.u_traceback.bank_q[124]_reg``; the
retry could not name the pin, since the log gives it with its brackets escaped. The
stage then cleared the cells within 2 um and two rows (1,601 nets on 48 changed cells
and 892 beside them; commit 4600c1e), and a third attempt padded the 34 new cells by a
site on each side before legalizing them (commit 8f952ad). Both stopped the same way on
the same pin, and the retry still found no pin in the log, whose last lines are written
only when the process ends. The stage is left out of ``make signoff``'s default, and
the cause is open. A rerun of the stage's repair alone showed that flop unchanged
(SDFHx1 in LVT before and after) with no changed cell near it; the pin is an SE pin, as
was the one that stopped flow3's ECO (``u_vd_normal.u_bmu.q_mag1[55]_reg/SE``), so the
likely path is a cleared scan-enable net, whose every SE pin is then routed again.

The run was repeated on the same layout against the new pending list, with
``--record`` (commit 17c6467, ``-j 10``, 816 s): SIGNOFF OPEN, 25 checks passed, slack
and electrical open on their rows with the figures above. runs/signoff.csv holds its
figures.

The cause was found later, and it was not a scan-enable net: the stuck net was never
cleared, and the router stopped on a retained wire that ends without extension on a
routing tile edge over the pin (runs/flow5_eco.rst). With those wires cleared too, the
stage routed flow5 clean on its first attempt.

signoff-flow6: the flow margins and the scan pins, before the ECO
=================================================================

``make signoff SIGNOFF_ARGS=--record`` on ``flow6`` with the layout before the ECO
(``-D layout=build/flow/6_final -j 8``; clone at commit a9604e4, whose stage inputs
equal f0825b9's), 1,018 s for the sign-off command. Verdict SIGNOFF FAIL: 26 checks
passed, electrical failed only on its pending row (nothing over the limit any more),
and slack was open.

==========  =========================================================================
check       result
==========  =========================================================================
slack       setup met in every mode and corner, worst +23.5 ps; hold met everywhere
            but one endpoint in capture: ``scan_in[31]`` to
            ``u_regs.u_port.addr_q[1]_reg/SI``, -9.6 ps at SS, -13.8 ps at TT and
            -15.0 ps at FF (runs/flow_margins.rst gives the cause).
electrical  no pin over the 0.32 ns slew limit.
ir          1.56% on VDD (10.9 mV), 1.24% on VSS (8.7 mV).
routing     0 router markers.
drc         0 markers in 50 windows.
==========  =========================================================================

Power 79.0 mW, cell area 7,011.9 um2, 273,185 um of wire. The views and their loading
check passed (13 loads, and the three bad inputs rejected). The own checks on this
layout gave cclk skew 14.8 ps and rclk skew 43.0 ps in func at SS (73.8 and 42.4 ps on
flow5), and scan shift, both controllers' handoffs and the four-state run passed.

signoff-flow6-eco: the ECO stage on flow6, and SIGNOFF PASS
===========================================================

``make eco`` on ``flow6`` (commit 090cf16 for flow/eco.tcl; every other stage input as
in f0825b9, so no earlier stage ran again) read the sign-off command's extraction of
6_final, counted the register chain's ``scan_in[31]`` hold from the register domain's
own arrival as capture does, and repaired on it:

.. code-block:: text

   ECO scan_in[31] hold counted from u_regs.u_port.reg_rdata_q[19]_reg/CLK
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 7 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -14.938 | -20.187 | u_regs.u_port.addr_q[1]_reg/SI
       final |       0 |       9 |            0 |    +0.0% |   5.567 |   0.000 | u_regs.u_file.t_on_q[3]_reg/D
   ECO 20 new or resized cells, 50255 locked
   ECO 903 nets to route again, on 20 changed cells and the 501 cells beside them
   ECO 20 nets with wires cut at a tile edge cleared: _03097_ _06022_ net9080 ...
   eco 153.78 s 2546764 kB
   eco route 1 1640.37 s 20228448 kB

The slew repair added 11 buffers on 6 nets (against the flow's 10% margin; none was
over sign-off's limit) and the hold repair 9 buffers. Its route ran 1,841, 158, 105, 1,
then 0 markers on the first attempt, with no antenna violation and an empty violation
report; the stage took 30 minutes.

``make signoff SIGNOFF_ARGS=--record`` then judged ``build/flow/7_eco`` (commit 32a6171,
``-j 8``), 1,013 s for the sign-off command. Verdict **SIGNOFF PASS lakina_rcd: 28
passed**; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults and record (the figures were written to runs/signoff.csv).

==========  ========================================================================
check       result
==========  ========================================================================
slack       63 of 63: setup +23.8 ps at SS (func and capture,
            ``u_vd_normal.u_traceback.beat_q[12]`` to ``decode_state[0]``), hold
            +2.1 ps at FF in shift (output hold at ``scan_out[30]``), +2.8 ps at FF in
            capture, +5.9 ps at FF in func
electrical  19 of 19, no pin over a limit
ir          1.56% on VDD (10.9 mV), 1.24% on VSS
routing     0 router markers
drc         0 markers in 50 windows
lvs         7 of 7
placement   50,275 placed cells, 52.5% utilization
power       79.0 mW at TT on the workload
==========  ========================================================================

Bench (18 runs), coverage (100% of lines and branches), mutants (28 of 30, 19 of 20),
gate-level simulation (24 runs on the synthesized and final netlists), equivalence,
the RTL comparison, structure, crossings, macros, grid, corners, parasitics, clocks,
SDC, constraints, exceptions, size and the goals (throughput, and the die at 21,917.4
against 21,918 um2) passed as well.
