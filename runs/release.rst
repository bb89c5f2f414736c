release-1.0: the release run on flow6's ECO layout
==================================================

Release 1.0 is the layout that one ``make signoff`` built on a clean clone with the
locked limits beside it (run ``flow6``: stages to GDS, the ECO stage, then the sign-off
command, the views, their loading check and the own checks; ``signoff-flow6-eco``).
The release run then judged the same layout from the same clone, at commit 71ff1b5,
whose stage inputs equal those that built it:

.. code-block:: text

   signoff run signoff/lakina_rcd.toml --release -D flow=build/flow -j 8 --out build/release

The layout is ``build/flow/7_eco`` (the configuration's default). The run took 18
minutes (1,071 s to the last check) with the own checks of ``make signoff`` on the
machine beside it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  crossings    15 of 15 items passed, 299 s
   PASS  parasitics   3 of 3 items passed, 382 s
   PASS  electrical   19 of 19 items passed, 382 s
   PASS  slack        63 of 63 items passed, 385 s
   PASS  corners      14 of 14 items passed, 385 s
   PASS  coverage     3 of 3 items passed, 570 s
   PASS  power        5 of 5 items passed, 650 s
   PASS  routing      5 of 5 items passed, 667 s
   PASS  bench        18 of 18 items passed, 822 s
   PASS  macros       19 of 19 items passed, 829 s
   PASS  ir           2 of 2 items passed, 860 s
   PASS  gatesim      24 of 24 items passed, 919 s
   PASS  rtl          7 of 7 items passed, 941 s
   PASS  constrained  26 of 26 items passed, 943 s
   PASS  clocks       27 of 27 items passed, 943 s
   PASS  sdc          32 of 32 items passed, 943 s
   PASS  exceptions   3 of 3 items passed, 943 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakina_rcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No item failed and none was open; signoff/pending was empty. The record check compared
the run with runs/signoff.csv, written by ``signoff-flow6-eco``, and all 18 figures
agreed. Not applicable: frozen (no frozen design is configured), antenna (the kit has
no antenna rules), rebuilt (no committed view is listed), levels (no hardened
partition) and faults (no own fault test is listed).

Hand-off checks of the same ``make signoff``
--------------------------------------------

The ``make signoff`` that built the layout ran on after the sign-off command (43.8
minutes for the whole target after the ECO, exit status 0). Its hand-off and own checks
printed, on ``build/flow/7_eco``:

.. code-block:: text

   VIEWS CHECK PASS: 13 loads of build/flow/views
   VIEWS CHECK BAD INPUT PASS: missing port, missing view and missing net rejected
   SCAN SHIFT PASS: 32 chains, 5381 flops, 354 shift cycles
   run_bad_inputs: 4 of 4 bad inputs rejected
   [+pulses=1] OCC 20 handoffs, 1 pulses programmed, 1 expected, 0 errors
   [+pulses=2] OCC 20 handoffs, 2 pulses programmed, 2 expected, 0 errors
   OCC PASS
   OCC BAD INPUTS PASS
   FOURSTATE PASS
   FOURSTATE BAD PASS
   CLOCK TREE PASS: 0 misses
   CLOCK BAD INPUT PASS: insertion, skew and slew caught
   VT SHARE build/own/vt/cells.txt: 50275 placed cells (LVT 11457, RVT 38197, SLVT 621), SLVT 1.2% (limit 35%)
   VT BAD INPUT PASS: rejected
   check_targets: every target met
   self-test: 10 of 10 faults caught

``make views-compare`` was run once on the same views afterwards (the Liberty models
against flat timing, doc/integration.rst), and ``make clock-table RUN=flow6`` wrote
doc/clock_table.rst from the own clock check's tables.

Open at release
---------------

Nothing is open against the sign-off command or the own checks. The README lists what
was noticed and left for the next full run: the cclk controller's flops lined up with
the func arrival only (capture skew 69.3 ps at SS), the flow SDC's reference for the
register chain's scan input (the ECO stage carries it), three mutant survivors caught
by unit benches only, no run that fails without review finding R4's fix, and the
Liberty models' earliest clock-to-output.
