Release 2.1: make signoff and the release run from a clean clone
================================================================

The release build of 2.1 is a clone of commit c020a82 beside the locked limits, with an
empty build folder and an empty HOME, and one uninterrupted ``make signoff`` (run
``rel21``), which builds release 2.0 from committed files, signs it off, and then builds
and signs off the 2.1 ECO on it. Only PATH, HOME, FLOW_HOME and PYTHON_EXE passed into
the call. No ``--record`` was given, so the record checks compared every figure with
the ``lakina_rcd_950`` rows of ``rc20`` and the ``lakina_rcd_950_r2_1`` rows of
``eco21c`` in runs/signoff.csv. The commits after c020a82 change documents, records and
``scripts/eco_rerouted.py``, a listing that make does not run.

The call took 12,014 s (3 h 20 min) and ended with exit status 0. It ran on a machine
other than the one that built ``rel20`` and ``eco21c``; the stage times differ by
machine, not by work.

=================  ============  ============  ==========================
stage              rel20 (s)     rel21 (s)     result in rel21
=================  ============  ============  ==========================
synth              235.4         124.5
global_place       211.8         132.8
place              178.1         101.2
cts_repair         611.0         305.2
global_route       682.9         393.2
detailed_route     3,281.2       1,805.3
eco                232.5         142.1
eco route          2,344.0       1,306.7
2.1 ECO stage      (new)         50.1          12 taps, 0 mismatched
2.1 ECO route      (new)         1,109.6       one attempt, 0 markers
=================  ============  ============  ==========================

Release 2.0 in the call
-----------------------

The 2.0 layout is ``rel20``'s, byte for byte (sha256, first 16 digits):

==============  ================  ================
file            rel20             rel21
==============  ================  ================
1_synth.v       c4ad0993ccf0be39  c4ad0993ccf0be39
6_final.def     14ac659d301bbb73  14ac659d301bbb73
7_eco.def       ced9896d9db403dc  ced9896d9db403dc
7_eco.v         1800aa176d8fa76c  1800aa176d8fa76c
==============  ================  ================

``7_eco.gds`` has rel20's size (70,266,354 bytes). Its sign-off printed::

   SIGNOFF PASS lakina_rcd_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check among the 29. The views and their loading check (13 loads, six
bad inputs rejected), the model comparison (every arc of SS, TT and FF at or beyond
flat timing at 4 and 20 fF, three bad inputs rejected), the scan shift (32 chains,
5,622 flops, 4 of 4 bad inputs rejected), both clock controllers, the four-state run,
the clock check (0 misses), the SLVT share and the targets (every target met but the
start utilization, listed as open; 11 of 11 self-test faults caught) passed in the same
call, each with its bad-input run rejected.

Release 2.1 in the call
-----------------------

The tap check found the 12 tapped roles on the 2.0 netlist (0 mismatched), and its bad
input was rejected. The generated ``[frozen]`` table equalled the ECO stage's record.
The ECO stage and its route wrote ``build/r2.1/flow/8_spares``:

==============  ================
file            rel21
==============  ================
1_synth.v       a078ab7b43735208  (2.1 synthesis of the patched RTL)
8_spares.def    847cb02fdb2df141
8_spares.v      ec8d2e394ee56d64
8_spares.gds    fba50bbe41246796  (70,293,984 bytes)
==============  ================

``eco21c`` kept no digests, so this layout is compared with it by its figures. The
sign-off inside the call printed::

   PASS  frozen       6 of 6 items passed, 164 s
   PASS  goals        4 of 4 items passed, 0 s
           note: nets_rerouted = 88, with no bound
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=7079.7 wire_length_um=2.7137e+05 power_mw=85.757 period_ns=1.0526 setup_slack_ns=0.020608 hold_slack_ns=0.002398 timed_endpoints=41567 ...
   SIGNOFF PASS lakina_rcd_950_r2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check is the thirtieth pass (``eco21c`` wrote the rows, so its own record
check was N/A). Every recorded figure equals ``eco21c``'s: setup +20.6 ps, hold
+2.4 ps, 85.76 mW, 7,079.7 um2, 88 nets routed again. The wiring listing of the start
and final DEF names the same 90 nets as ``eco21c``'s (runs/eco21c_rerouted.txt).

The rest of the call, on the 2.1 layout:

=====================================  ===============================================
step                                   result
=====================================  ===============================================
views, views-check                     PASS, 13 loads; six bad inputs rejected
views-compare                          PASS, every arc of SS, TT and FF at or beyond
                                       flat timing at 4 and 20 fF; three bad inputs
                                       rejected
scan shift                             PASS, 32 chains, 5,623 flops, 370 shift cycles;
                                       4 of 4 bad inputs rejected
clock controllers                      OCC PASS, OCC BAD INPUTS PASS
four-state run                         FOURSTATE PASS (1,776 checks, ``ID``
                                       0x52434403), FOURSTATE BAD PASS
clock tree                             CLOCK TREE PASS, 0 misses; rclk skew 61.0 ps
                                       and insertion 336.2 ps from the pin (capture,
                                       SS), cclk skew 40.8 ps (func, SS); bad inputs
                                       caught
SLVT share                             1.7% (834 of 50,508); bad input rejected
targets                                every target met but ``utilization/start``,
                                       listed as open; 11 of 11 self-test faults
                                       caught
GDS against 2.0                        base layers and placed cells equal; M1 to M6 and
                                       V1 to V5 differ; bad input rejected
LEF against 2.0                        equal; bad input rejected
=====================================  ===============================================

These are the figures of the README's release 2.1 section and of doc/integration.rst,
which name ``eco21c``; each of them came out the same here.

Release run
-----------

From the same clone, with the same environment, ``signoff run
signoff/lakina_rcd_950_r2_1.toml --release -j 6 --out build/release_2_1`` judged the
same layout at the release bars. It started once the make call's sign-off had
printed its verdict, and ran beside the call's views and own checks, which read the
layout and do not write it. It took 1,227 s and printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 173 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakina_rcd_950_r2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report (``build/release_2_1/report.json``) carries ``release: true`` and an empty
list of checks not run, and its figures equal those of the make call. Not applicable:
antenna (the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels (no
macro is a hardened block) and faults (no fault is listed). The one row of
signoff/pending has a key of the project's own, so the command does not judge it, and
the targets check of the make call reports it as open.

Nets routed again
-----------------

The frozen check counts 88 nets routed again, and the wiring text of the two DEFs
differs in 90. ``scripts/eco_rerouted.py`` now also compares each net's wiring as a set
of segments, on the DEFs of this run (runs/rel21_rerouted.txt): ``_40805_`` and
``clknet_4_3_0_cclk_domain`` have the same segments as in 2.0, written in another
order, and the other 88 are the frozen check's count, 31 changed by the ECO and 57
redrawn by the router (34 clock root and trunk nets, 23 signal nets). The new reading
was seen to count a net again once one coordinate of ``_40805_`` was moved in a copy
of the final DEF (89 nets, 58 by the router).

Probe reroute-null: why the router redraws unchanged nets
---------------------------------------------------------

In the same clone, after the make call and the release run had ended, two probe runs
(``reroute-null``) read the 2.0 layout of ``rel21`` (``build/flow/7_eco.odb``) and ran
the ECO route's steps with nothing changed: the incremental global route of
flow/eco_spares.tcl with no wire destroyed, then the detailed route of
flow/eco_spares_route.tcl on 10 threads. The first run, from a copy of these steps
with its own output paths, routed to the end and wrote the layout. The second,
runs/reroute_probe.tcl as committed (``make or-run SCRIPT=runs/reroute_probe.tcl
PROBE_END_ITER=0``), stopped after the first pass and wrote its markers, the same 72 as
the first run's first pass, marker for marker. The first run ended with 0 markers after
four passes (72, 11, 11, 0), and ``scripts/eco_rerouted.py`` on its DEF against
``build/flow/7_eco.def`` printed::

   REROUTED 57 nets: 0 changed by the ECO, 57 more by the router; 2 more with the same segments in another order

These are the 57 nets and the two reorderings of the 2.1 ECO route, name for name.
The 72 markers of the first pass are all metal spacing, 14 on M1 and 58 on M2, and
each has one of the 34 clock nets among its sources: 47 against a supply rail, 24
against another net, one within a single net. 52 of the 57 nets are named by a marker;
the other five (``cclk``, ``rclk_domain_regs``, ``net6706``, ``net7371``, ``net7414``)
were moved in the repair passes. So the router, reading the routed 2.0 layout back,
finds those clock wires closer than it allows and redraws them with their neighbours,
whatever the ECO changes; every later ECO route on the 2.0 layout will redraw them too.
2.0's own route ended with 0 markers on the same wires, and the sign-off routing check
holds nets with a non-default rule to the LEF's spacing, which 2.0 and 2.1 both meet.
Which spacing the router applies on reading back, and why its own session accepted
the wires, was not found.
