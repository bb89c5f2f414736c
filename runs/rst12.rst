Both releases with rrst_n at 12 ns in the benches
=================================================

The ``rrst_n`` minimum is now 12 ns (doc/plan.rst, section Resets). The
top-level bench holds ``rrst_n`` for 12 ns in ``reset_rclk`` and ``reset_all``, and
``reset_all`` releases each reset at its own minimum (``crst_n`` 8 ns, ``rrst_n``
12 ns, ``regrst_n`` 24 ns). The 2.1 test patch, the register block and FIFO unit
benches and the four-state run follow. RTL, constraints and flow are unchanged, so the
layouts must come out as before, and both sign-offs must pass with the new bench on
the RTL and on both netlists of each release.

Run ``rst12`` is one uninterrupted ``make signoff`` in a clone of commit 2defa64 beside
the locked limits, with an empty build folder and an empty HOME, and only PATH, HOME,
FLOW_HOME and PYTHON_EXE passed in. No ``--record`` was given, so the record checks
compared every figure with the rows of ``rc20`` and ``eco21c`` in runs/signoff.csv.
The later commits change documents and records only. The call took 10,628 s and
ended with exit status 0.

=================  ============  ============  ==========================
stage              rel21 (s)     rst12 (s)     result in rst12
=================  ============  ============  ==========================
synth              124.5         119.6
global_place       132.8         119.7
place              101.2         99.0
cts_repair         305.2         313.7
global_route       393.2         348.8
detailed_route     1,805.3       1,741.4
eco                142.1         128.4
eco route          1,306.7       1,160.2
2.1 ECO stage      50.1          50.2          12 taps, 0 mismatched
2.1 ECO route      1,109.6       1,058.1       one attempt
=================  ============  ============  ==========================

Layouts
-------

Both layouts are ``rel21``'s (sha256, first 16 digits):

==============================  ================  ================
file                            rel21             rst12
==============================  ================  ================
``build/flow/1_synth.v``        c4ad0993ccf0be39  c4ad0993ccf0be39
``build/flow/6_final.def``      14ac659d301bbb73  14ac659d301bbb73
``build/flow/7_eco.def``        ced9896d9db403dc  ced9896d9db403dc
``build/flow/7_eco.v``          1800aa176d8fa76c  1800aa176d8fa76c
``r2.1/flow/1_synth.v``         a078ab7b43735208  a078ab7b43735208
``r2.1/flow/8_spares.def``      847cb02fdb2df141  847cb02fdb2df141
``r2.1/flow/8_spares.v``        ec8d2e394ee56d64  ec8d2e394ee56d64
==============================  ================  ================

``7_eco.gds`` (70,266,354 bytes) and ``8_spares.gds`` (70,293,984 bytes) have
``rel21``'s sizes. The digest of ``8_spares.gds`` differs from ``rel21``'s
(548b861c75fe0e73 against fba50bbe41246796). The file carries the time it was written
in its library and structure headers (2026-12-27 09:00:11 here), which accounts for a
different digest. ``rel21``'s file is no longer at hand, so the two were not compared
record by record. The GDS
comparison of the make call found the base layers and placed cells of 2.1 equal to
2.0's and the differences on M1 to M6 and V1 to V5 only (``GDS_DIFFERS 19/0 20/0
21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0``), as in ``rel21``.

Sign-off
--------

Release 2.0 in the call::

   PASS  bench        18 of 18 items passed, 404 s
   PASS  gatesim      24 of 24 items passed, 714 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakina_rcd_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.1 in the call::

   PASS  frozen       6 of 6 items passed, 150 s
   PASS  bench        18 of 18 items passed, 418 s
   PASS  gatesim      24 of 24 items passed, 699 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakina_rcd_950_r2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``gatesim`` runs the bench on the synthesized and the final netlist of each release,
so both netlists of both releases pass ``reset_rclk`` and ``reset_all`` with
``rrst_n`` at 12 ns. The record checks passed, so every recorded figure equals
``rc20``'s and ``eco21c``'s (2.0: setup +20.6 ps, hold +3.3 ps, 85.76 mW; 2.1: setup
+20.6 ps, hold +2.4 ps, 85.76 mW, 88 nets routed again). The bench's throughput
figures did not move (2,000 bits per 1,000 cycles, traffic from 1,897 to 20,297 ns on
2.0 and to 20,307 ns on 2.1).

The rest of the call passed on both layouts, each step with its bad inputs rejected:
views and their loading check (13 loads each), the model comparison at 4 and 20 fF,
scan shift (5,622 flops on 2.0, 5,623 on 2.1, 32 chains), both clock controllers'
20 handoffs, the four-state run (``FOURSTATE PASS``, 1,746 checks on 2.0 and 1,776
on 2.1, 0 unknown, with ``rrst_n`` released at 12 ns), the clock check (0 misses), the
SLVT share (1.7%, 834 of 50,508) and the targets (every target met but
``utilization/start``, listed as open; 11 of 11 self-test faults caught). On 2.1 the
tap check (12 roles, 0 mismatched), the ``[frozen]`` table and the LEF comparison with
2.0 (``LEF_SAME``) passed too.

Release runs
------------

From the same clone, ``signoff run signoff/lakina_rcd_950.toml --release -j 8 --out
build/release_r20`` (run ``release-2.0-rst12``) started once the make call's 2.0
sign-off had printed, beside the call's later steps, and took 730 s::

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS lakina_rcd_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/lakina_rcd_950_r2_1.toml --release -j 8 --out
build/release_r21`` (run ``release-2.1-rst12``) started once the 2.1 sign-off had
printed, and took 733 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 131 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakina_rcd_950_r2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``release: true`` and an empty list of checks not run.

Not checked
-----------

The case that sets the 12 ns, a write acknowledged as ``rrst_n`` asserts with the
acknowledge mask and the request-level path at their 1,052.6 ps bounds, needs those
delays. The benches run at zero delay, where 8 ns passed too, so these runs show that
the longer resets break nothing, not that 12 ns is enough. The figure rests on the
derivation in the specification.
