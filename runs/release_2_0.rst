Release 2.0: make signoff and the release run from a clean clone
================================================================

The release build of 2.0 is a clone of commit 554f89f beside the locked limits, with an
empty build folder and an empty HOME, and one uninterrupted ``make signoff`` (run
``rel20``, sign-off run ``signoff-rel20``). No ``--record`` was given, so the record
check compared every figure with the ``lakina_rcd_950`` rows that ``rc20`` wrote. The
commits after 554f89f change documents and records only.

The call took 12,917 s (3 h 35 min) and ended with exit status 0. The sign-off of
release 1.0 (``make signoff-r1.0``, below) ran beside it at nice 19 and shared the
cores during both detailed routes. ``rc20`` shared its cores with ``pass1`` for part of
its run, so the stage times of the two differ by load, not by work.

=================  ============  ============
stage              rc20 (s)      rel20 (s)
=================  ============  ============
synth              247.9         235.4
global_place       255.7         211.8
place              201.9         178.1
cts_repair         496.4         611.0
global_route       598.2         682.9
detailed_route     3,602.3       3,281.2
eco                217.4         232.5
eco route          2,600.1       2,344.0
=================  ============  ============

Results
-------

``signoff run`` inside the call printed::

   SIGNOFF PASS lakina_rcd_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check was among the 29 and passed: every one of the 114 figures equals
``rc20``'s, except the RTL simulation time (3.8 s against 4.0 s). The layout is the
same, byte for byte, in every file that we compared (sha256, first 16 digits):

==============  ================  ================
file            rc20              rel20
==============  ================  ================
1_synth.v       c4ad0993ccf0be39  c4ad0993ccf0be39
6_final.def     14ac659d301bbb73  14ac659d301bbb73
7_eco.def       ced9896d9db403dc  ced9896d9db403dc
7_eco.v         1800aa176d8fa76c  1800aa176d8fa76c
==============  ================  ================

``7_eco.gds`` has the same size (70,266,354 bytes) and differs in 1,440 bytes, in small
groups from byte 18 on, where GDSII keeps the write time of the library and of each
structure. The six Liberty models are equal byte for byte, and so are the own clock
check's SS tables. The figures in the README and in doc/integration.rst, which name
``rc20``, therefore hold for ``rel20``.

The rest of the call:

=====================================  ===============================================
step                                   result
=====================================  ===============================================
views, views-check                     PASS, 13 loads
views-check-bad                        PASS, six bad inputs rejected
views-compare                          PASS, 2,106 arcs at 4 fF and 924 at 20 fF, 0 unsafe
views-compare-bad                      PASS, three bad inputs rejected
scan shift                             PASS, 32 chains, 5,622 flops, 370 shift cycles
scan bad inputs                        4 of 4 rejected
clock controllers                      OCC PASS (1 and 2 pulses), OCC BAD INPUTS PASS
four-state run                         FOURSTATE PASS, FOURSTATE BAD PASS
clock tree                             CLOCK TREE PASS, 0 misses; bad inputs caught
SLVT share                             1.7% (834 of 50,508); bad input rejected
targets                                every target met but ``utilization/start``,
                                       listed as open; self-test 11 of 11 faults caught
=====================================  ===============================================

The one open own target is the start utilization (52.72% of the usable core against
53%), which stands in signoff/pending. The held die and the 53% start cannot both be
met with this netlist, and the release asks for the held die.

Release run
-----------

From the same clone, with the same environment, ``signoff run
signoff/lakina_rcd_950.toml --release -j 8 --out build/release_2_0`` judged the same
layout at the release bars. The folder keeps the make call's sign-off report intact.

It took 1,474 s and printed::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakina_rcd_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report (``build/release_2_0/report.json``) carries ``release: true`` and no check
that was not run. Its figures equal those of the make call. The one row of
signoff/pending has a key of the project's own, so the command does not judge it, and
the targets check of the make call reports it as open.

Release 1.0 from this commit (run signoff-r1.0)
-----------------------------------------------

A second clone, of commit 2902112, ran ``make signoff-r1.0`` at nice 19 beside the
release build. It unpacked commit 71ff1b5 into ``build/release/r1.0`` and ran that
commit's own ``make signoff`` there, with its own thread counts, limits and
runs/signoff.csv. Only PATH, HOME, FLOW_HOME and PYTHON_EXE passed into it.

The rebuilt layout is release 1.0's, byte for byte:

==============  ================  ================
file            release 1.0       signoff-r1.0
==============  ================  ================
1_synth.v       01622f813acce654  01622f813acce654
6_final.def     e35f93be318bd902  e35f93be318bd902
7_eco.def       2bd9b637205bc6e3  2bd9b637205bc6e3
7_eco.v         8dfd12b9b13ac198  8dfd12b9b13ac198
==============  ================  ================

Its sign-off printed ``SIGNOFF PASS lakina_rcd: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults``. The lock check reads N/A because no locked
copy lies beside the unpacked folder (release 1.0's own run passed it, 29 passed).
Its record check passed against release 1.0's rows: setup +23.8 ps, hold +2.1 ps,
79.0 mW, 1.56% drop.

The rest of that commit's ``make signoff`` passed too: views and their loading check
with its bad inputs, the scan shift through 32 chains (5,381 flops) with 4 of 4 bad
inputs rejected, both clock controllers with their bad inputs, the four-state run,
the clock check (0 misses), the SLVT share and the targets (every target met, 10 of 10
self-test faults caught). Release 1.0 has no model comparison. The call took
13,934 s and ended with exit status 0.

Release 1.1 from this commit (run signoff-r1.1)
-----------------------------------------------

``make signoff-r1.1`` ran next in the same clone. It unpacked commit c7be181 into
``build/release/r1.1``, whose ``build/flow`` was first seeded with a copy of the 1.0
stages above; the content stamps of that commit found every 1.0 stage current, so the
call ran only the 1.1 steps: the patched sources, the 1.1 synthesis, the logic diff,
the ECO and its route, the sign-off extraction, the repair round (nothing to change),
the sign-off command, the views and the own checks. It took 8,975 s and ended with
exit status 0.

Its sign-off printed ``SIGNOFF PASS lakina_rcd: 29 passed; not applicable: lock,
antenna, rebuilt, levels, faults``, with the frozen and record checks passed against
release 1.1's table and rows: setup +23.8 ps, hold +1.9 ps, 79.2 mW, 1.56% drop. The
layout is release 1.1's, byte for byte (``9_function_eco.def`` 4a57c1b87212b3b4,
``9_function_eco.v`` ee29f5550bc195d6, as in the clone that released 1.1). The views
and their loading check, the model comparison with its bad inputs, the scan shift
(32 chains, 5,408 flops) with 4 of 4 bad inputs rejected, both clock controllers, the
four-state run, the clock check, the SLVT share and the targets (10 of 10 self-test
faults caught) passed in the same call.

This run is not a rebuild of 1.1 from nothing, because its 1.0 stages were copied in.
Those stages are the ones that ``make signoff-r1.0`` had rebuilt from committed files
just before.
