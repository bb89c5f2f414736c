rtl950: RTL changes for 950 MHz
===============================

Three structures led the failing paths of the 1.1 layout re-timed at 950 MHz
(runs/trial950.rst), each with a chain of buffers behind a heavily loaded register.
Release 2.0 changes them in the RTL, with the function and the latency of every unit
unchanged:

* The traceback selects the merge and decode words ahead of the bank output register,
  with the period of ``beat_q[0]``, and registers ``first`` (``first_q``). The trace
  step starts at a register, and the bank output registers shrink from 4 to 2 words.
* The branch-metric unit holds its filter-stage registers in copies
  (``f_lane0_copy_q``, ``f_lane1_copy_q``, ``f_silent_copy_q``), each loading at most 8
  error entries: 4 copies in the normal detector, 2 in the TA detector. The saturated
  magnitude takes ``y - g`` or ``g - y`` by sign instead of negating with a serial +1,
  on 10-bit differences (review finding F6).
* Each path metric is held twice (``pm_copy_q[copy]``); copy 0 loads the adders of
  successors 0 and 1 in the consumer butterfly, copy 1 those of 2 and 3.

Yosys folds equal flops. A keep attribute on the signal did not stop it (review
finding F1), and ``wreduce`` folded the four silent copies while they were bits of one
register. Synthesis now sets keep on the flop cells that drive ``*_copy_q`` right after
elaboration, each filter copy has a process of its own, and synthesis stops unless the
netlist holds exactly ``SYNTH_COPY_FLOPS`` copy flops. Run with the right figure and with
one less:

.. code-block:: text

   SYNTH 778 copy flops
   ERROR: TCL interpreter returned an error: SYNTH 778 copy flops in the netlist, 777 expected

Synthesis at 1,053 ps against the folded 1.1 RTL:

==========================  ===============  ===============
figure                      1.1 RTL          2.0 RTL
==========================  ===============  ===============
cells                       48,618           49,591
area (um2)                  10,013.1         10,188.8
flops (DFFHQN)              5,436            5,650
copy flops                  0                778 (672 metric, 106 filter)
==========================  ===============  ===============

The traceback loses 190 flops and the copies add 404, 214 more in all. The magnitude rewrite alone is 1,140 cells smaller; the
copies and the wider select at the bank output add more.

Verification, all on the 2.0 RTL:

* Unit bench of the detector (``make -C tests/unit/vd run``): four configurations,
  eight runs each, and the eight noisy runs against the reference model pass, every
  error count equal to release 1.1's (6,160 beats per model run, none differing).
* The magnitude check (``tests/unit/vd/magnitude_tb.sv``) compares the new magnitude with
  the old function and with min(abs(y - g), 31) for all 524,288 cases (every 9-bit
  sample and ideal value, silenced or not): no difference.
* Planted faults (``make -C tests/unit/vd bad-faults``): a wrong period select and a
  wrong ``first`` in the traceback, an inverted lane bit and a stuck silent bit in the
  filter copies, the saturation edge moved by one, and an inverted bit, a stuck bit and
  a lost reset in the metric copies. All 9 fail with the fault and pass without it.
  The faults in the filter copies and the inverted metric bit show only in the noisy
  model runs. The target itself reports a failure for a fault that changes nothing
  (``>=`` for ``>``) and for text that it cannot find.
* ``signoff run signoff/lakina_rcd_950.toml --only lock,design,bench,coverage``: 18 of 18
  bench runs at 1.0526 ns, 100% of lines (675) and branches (318).
* ``--only mutants``: 28 of 30 and 19 of 20, the same three survivors as release 1.1.
  Two of the drawn mutants fall in the changed lines and both are caught: a
  ``pm_copy_q`` bit inverted (``workload``) and the ``first_q`` compare inverted
  (``gaps``). None of the draw falls in the changed lines of the branch-metric unit,
  where the planted faults stand in.
* The four-state run passes on the RTL and on the new netlist.

Not run: the unit bench of the detector in CI (it is a make target, about as long
as the rest of CI's function checks). Two new lint warnings (unused ``offset[0]`` and
``period[1]`` in the traceback) are harmless. The 2.0 RTL has not yet been placed.
