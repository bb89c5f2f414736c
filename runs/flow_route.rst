flow_route: routed runs of the full design
==========================================

Two routed runs followed the trial (``flow_route_trial``), in their own build folders
and at the flow's thread counts (6, and 8 for detailed routing). Both start from the
floorplan with the macros on their M4 tracks.

``flow2`` is the RTL with the packed TA history (commit 2c908e3), ``flow3`` the RTL
with the reversal read flag (commit e549414), which is the frozen RTL. Figures are the
flow's own, from OpenROAD's timer with the flow SDC at SS and FF with 5% derates, and the
placement or global route estimate. Sign-off's figures are in the record of the
sign-off run.

Repair after the tree and global route
--------------------------------------

====================================  ==========================  ==========================
figure                                flow2                       flow3
====================================  ==========================  ==========================
setup before repair (tree built)      -51.7 ps                    -51.2 ps
hold before repair (FF)               -89.1 ps                    -89.0 ps
hold buffers after the tree           894                         713
global route overflow                 0 (18.5% of resources)      0 (18.6%)
setup at global route after repair    +0.3 ps, TNS -0.5 ps        -1.0 ps, TNS -1.0 ps
hold at global route after repair     +8.0 ps                     +8.0 ps
====================================  ==========================  ==========================

Detailed routing
----------------

The first iteration is the long one. In ``flow2`` it left 16,013 violations, then 2,041,
1,309, 71, 40, 40, 26 and 23, where it stayed for three iterations: five M4 spacing
markers and 18 rect-only markers on M4 and M5. The run was stopped there, since its
RTL was already superseded and it held half the cores; its database was not written.

``flow3`` took the same course at first and then kept improving: 15,684 markers after
the first iteration, then 1,994, 1,419, 63, 34, 33, 33, 19, 16, 16, 16, 10 (iteration
eleven), 10 for nine iterations, and 7 from iteration twenty. The first iteration took
about 45 minutes while ``flow2`` routed beside it, and the later ones 35 s to 3 minutes
each, most of it on one core. A six-iteration stop was tried in the flow while the run
was at 33 markers and taken out again once it had gone on to 10; the run itself used the
router's default of 64 iterations.

flow4: the flow3 fixes, from a clean checkout
---------------------------------------------

``flow4`` is one ``make signoff`` on a clean clone of commit 615641f (the frozen RTL,
with the changes that the flow3 sign-off run called for: the clock trunk rule at the
minimum width with double spacing, SRAM clock drivers beside the leaf buffers, the
narrow-macro M5 grid and M8/M9 at 10.8 um, stacked SRAMs one row apart, a 10% slew
margin in repair, and the flow-only margins on the request-word bound and the scan
inputs' hold in ``constraints/flow.sdc``). The whole target took 121.6 minutes: the
stages to GDS, ``signoff run`` in full (1,105 s at -j 8), the views and the own checks.

====================================  ==========================
figure                                flow4
====================================  ==========================
setup before repair (tree built)      -30.6 ps, TNS -715 ps
hold before repair (FF)               -87.3 ps
hold buffers after the tree           1,235
global route overflow                 0 (18.8% of resources)
setup at global route after repair    +0.1 ps, TNS 0
hold at global route after repair     -2.8 ps at FF (sclk, against the 8 ps margin)
detailed route                        16,008, 1,830, 1,103, 18, 2, 2, 0 markers; 56 min
====================================  ==========================

The SRAM clock pins now come about as late as the flops around them, so the paths
into the SRAMs need more hold: 1,235 hold buffers after the tree against 713 in flow3.
Detailed routing ended clean after seven iterations, and the first took 17 minutes
with nothing else on the machine.

flow5: M7 straps every 5.4 um
-----------------------------

``flow5`` is one ``make signoff`` on a clean clone of commit a94e93a, which differs from
``flow4`` only in the M7 strap pitch (runs/flow_pdn.rst). The clone took the later
commits during its detailed route (records, the targets self-test and the Makefile's
``SIGNOFF_ARGS``; no stage input). The target took 125.8 minutes with ``make eco`` of
``flow4`` and a CI dry run sharing the machine for part of it.

Up to global route the figures equal flow4's (setup -30.6 ps and hold -87.3 ps after
the tree, 1,235 hold buffers, no overflow at 19.1% of resources). At global route after
repair setup was -0.3 ps and two scan inputs were over the slew limit in the flow's own
estimate: ``u_events.detector_beat_q[8]_reg/SI`` (331.9 ps) and
``u_events.u_mark_queue.mem[1][9]_reg/SI`` (320.8 ps). Each is a two-pin net from the
port buffer of a ``scan_in`` pin near x = 25 um on the south edge to the first flop of
its chain near x = 165 um, 140 um away; repair left both. Detailed routing ran 15,871,
1,880, 1,199, 44, 5, 5, then 0 markers in 60.7 minutes.

flow6: flow margins, scan ports below their chains, the cclk controller chain
------------------------------------------------------------------------------

``flow6`` is ``make final`` on a clean clone of commit f0825b9, which adds to ``flow5``
the changes of runs/flow_margins.rst: a setup margin of 15 ps with SLVT allowed in
setup repair, 8 ps more hold at the SRAM clock pins and a second hold pass after
global route, the scan pins moved below their chains' ends, and the cclk controller's
delay chain trimmed to its domain. The clone then took the later commits (hand-off
targets, bench, ECO stage; no stage input) before ``make signoff``. The stages to GDS
took 81.9 minutes with an ECO route of ``flow5`` and the mutant runs sharing the
machine.

====================================  ==========================  ==========================
figure                                flow5                       flow6
====================================  ==========================  ==========================
scan wire (pin to pin, Manhattan)     13,962 um                   10,088 um
longest scan port wire                151.5 um (``scan_in[29]``)  27.6 um (``scan_out[21]``)
cclk chain buffers taken off          none                        4 of 9
setup endpoints repaired after tree   62 (margin 0)               113 (margin 15 ps)
hold buffers after the tree           1,235                       1,536
global route overflow                 0 (19.1% of resources)      0 (18.75%)
setup before repair at global route   -61.6 ps                    -50.5 ps
setup at global route after repair    -0.3 ps                     +15.3 ps (rclk), +16.4 ps
hold at global route after repair     +8.1 ps                     +8.0 ps; SRAM pins +8.1 ps
                                                                  over their 16 ps
second hold pass                      (none)                      no violation found
design area at global route           11,153 um2                  11,174 um2 (53%)
detailed route markers                15,871, 1,880, 1,199, 44,   10,387, 1,508, 1,013, 17,
                                      5, 5, 0                     2, 2, 0
detailed route time                   60.7 min                    58.8 min (18.5 GB)
====================================  ==========================  ==========================

The setup repair at global route changed 156 cells (150 of them to a faster flavour)
and added 97 buffers; the slew repair added 117 buffers on 56 nets. The flow's own
estimate showed no slew violator after repair. Sign-off's figures are in
runs/signoff.rst (``signoff-flow6``).
