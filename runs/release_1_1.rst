Release 1.1: rebuild of 1.0, ECO and sign-off in a clean clone
===============================================================

Rebuild of release 1.0 (run rebuild-1.0)
-----------------------------------------

A clean clone of commit 8eb8e52, with the locked limits beside it and an empty build
folder, ran ``make build/flow/7_eco.gds``: the 1.0 stages from synthesis to the filled
GDS and the 1.0 ECO stage, all from committed files. Stage times (``/usr/bin/time``)::

   synth 191.95 s            global_route 317.05 s
   floorplan 11.70 s         detailed_route 4011.31 s 18659548 kB
   pdn 10.92 s               finish 31.99 s
   global_place 176.10 s     eco 180.23 s
   place 123.03 s            eco route 1 2297.97 s 20439220 kB
   cts 82.22 s
   cts_repair 281.15 s

The rebuild took 2 h 13 min. Every file that we compared is equal, byte for byte, to
the one of the clone that built release 1.0 (sha256, first 16 digits):

==============  ================  ================
file            release 1.0       rebuild-1.0
==============  ================  ================
1_synth.v       01622f813acce654  01622f813acce654
6_final.def     e35f93be318bd902  e35f93be318bd902
7_eco.def       2bd9b637205bc6e3  2bd9b637205bc6e3
7_eco.v         8dfd12b9b13ac198  8dfd12b9b13ac198
==============  ================  ================

The flow therefore rebuilds the release 1.0 layout exactly at its pinned thread counts,
and that layout is the start of the 1.1 ECO.

ECO and sign-off of release 1.1 (runs eco11 and signoff-eco11)
---------------------------------------------------------------

In the same clone, after ``git pull`` to commit 9869830, ``make signoff`` found every
1.0 stage current by its content stamps and ran only the 1.1 steps: the logic diff with
3,603 proofs, the ECO stage, its route and GDS, the frozen table check and the sign-off
command. The 1.1 synthesis (about four minutes) had run in an earlier make call of the same clone,
which stopped on a folder that the 1.1 stamp rule did not make yet, and its stamp was
current. During the views step the clone was pulled again to commit 95b34f4, whose
changes to make's files concern only the layout picture.

=============================  ==========
step                           time
=============================  ==========
logic diff and proofs          11 min
ECO stage to global route      300 s
detailed route (1 attempt)     3,183 s
sign-off command               20 min
=============================  ==========

The sign-off command gave SIGNOFF FAIL with 27 checks passed and slack, electrical and
record failed (runs/eco11.rst has the paths and the cause). The views, their checks, the
model comparison and the own checks ran after it in the same target:

=====================================  ===============================================
step                                   result
=====================================  ===============================================
views, views-check                     PASS, 13 loads
views-check-bad                        PASS, six bad inputs rejected
views-compare                          PASS, every arc of SS, TT and FF within 0.01 ps
views-compare-bad                      PASS, the frame model (632 unsafe arcs) and the
                                       shifted setup arc rejected
scan shift, clock controllers          PASS, 32 chains and 5,408 flops; 20 handoffs
clock tree, SLVT share, targets        PASS, 0 misses; SLVT 1.2%; every target met
four-state run                         **FAIL**, then PASS (below)
=====================================  ===============================================

The own simulations ran the repository's tests, which are release 1.0's, and the
four-state bench read ``ID`` as 0x52434402 where it expected 0x52434401 (``FOURSTATE
ID reads 0x52434402``, counted as one unknown). The own simulations now run the
patched copy's tests (``OWN_TESTS``), whose four-state bench expects the new ``ID``,
and the copy takes scripts/ as well, which the scan bad-input run calls. After pulling
those commits (2cd16f5 and the next), separate make calls in the same clone ran
``own-fourstate``, ``own-fourstate-bad``, ``own-scan``, ``own-scan-bad``, ``own-occ`` and
``own-occ-bad`` on the same layout: FOURSTATE PASS, FOURSTATE BAD PASS, SCAN SHIFT PASS,
4 of 4 scan bad inputs rejected, OCC PASS and OCC BAD INPUTS PASS. A complete ``make
signoff`` with these commits was not run.

Release run of 1.1 (run release-1.1)
------------------------------------

From the same clone at commit 95b34f4, whose pending list held the slack and slew
rows, ``signoff run signoff/lakina_rcd_r1_1.toml --release`` on the same layout ran
for 20 minutes::

   FAIL  electrical   16 of 19 items passed, 615 s
   FAIL  slack        61 of 63 items passed, 618 s
   FAIL  record       15 of 18 items passed, 0 s
           fail setup_slack_ns: -0.13783, recorded as 0.023821 (within 0.0235)
           fail synth_cells: 48603, recorded as 50134 (within 1e+03)
           fail wire_length_um: 2.9151e+05, recorded as 2.7318e+05 (within 5.46e+03)
   SIGNOFF FAIL lakina_rcd (not signed off): 27 passed; failed: slack, electrical, record

The release bars allow no open item, so the listed misses fail here. runs/signoff.csv
keeps release 1.0's figures: it is to be recorded again from the run that signs 1.1 off.


Second ECO, sign-off and release run (runs eco11b, signoff-eco11b and release-1.1b)
------------------------------------------------------------------------------------

The same clone was pulled to commit 9aa316e (branch buffers and the repair round), and
``make build/r1.1/flow/8_signoff/done`` reran the ECO stage (151 s) and its detailed
route (3,255 s, one attempt), wrote the GDS and ran the sign-off command's extraction
(274 s). After a pull to 9597262, ``make build/r1.1/flow/9_function_eco.gds`` ran the
repair round on that extraction (143 s), which changed no cell, so ``9_function_eco``
is ``8_function`` copied. The 1.0 stages were not run again: their content stamps were
current. runs/eco11b.rst has the figures of the ECO.

After a pull to 89f865e, whose pending list is empty, ``make signoff
SIGNOFF_ARGS=--record`` took 56 minutes: 19 for the sign-off command and the rest for
the views and own checks::

   PASS  frozen       6 of 6 items passed, 268 s
   PASS  electrical   19 of 19 items passed, 439 s
   PASS  slack        63 of 63 items passed, 440 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lakina_rcd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ===============================================
step                                   result
=====================================  ===============================================
views, views-check                     PASS, 13 loads
views-check-bad                        PASS, six bad inputs rejected
views-compare                          PASS, every arc of SS, TT and FF within 0.01 ps
views-compare-bad                      PASS, the frame model (632 unsafe arcs) and the
                                       shifted setup arc rejected
scan shift, clock controllers          PASS, 32 chains and 5,408 flops; 20 handoffs
                                       with one and with two pulses; 4 of 4 scan and
                                       3 of 3 controller bad inputs rejected
four-state run                         PASS, and both bad netlists rejected
clock tree, SLVT share, targets        PASS, 0 misses; SLVT 1.2%; every target met,
                                       10 of 10 self-test faults caught
=====================================  ===============================================

While the views ran, ``signoff run signoff/lakina_rcd_r1_1.toml --release -j 6 --out
build/release11b`` judged the same layout against the recorded figures, in 23 minutes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakina_rcd: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is release 1.1. The runs/signoff.csv that both runs used is the one committed with
this record.
