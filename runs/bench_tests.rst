bench_tests: reset state of the gated registers, and the mutant survivors
=========================================================================

Four kinds of clock gate with a beat-valid or write enable hold registers that a reset
must clear: the moving-sum history of the TA detector, the configuration registers, the
two target tables and the path metrics of both detectors. Each gate's enable includes
the synchronized reset (review finding R3). Before this change no top-level run failed
with that term removed from the history gate, and the review table credited the
four-state run and the gate-level random starts with it. The four-state run cannot see
it, since Icarus takes the unknown enable at power-up as clock edges, and gatesim repeats
the bench's own runs, which all restart the history after their resets.

Cause
-----

We removed the term from the history gate in a copy of the RTL, and the unchanged bench
passed all twelve runs on it. A debug print of the history at the end of each reset
showed why. The gate is closed through a reset only when no beat flows as the reset
reaches the logic. In mid-traffic the last real beat, or a drain beat after a sector's
end, keeps the enable high for the first reset edge, and that edge clears the history.
From a random power-on state the synchronizer, valid and restart flops start at random
values, and in 11 of the 12 starts we tried some edge of the reset still reached the
history. Every run also writes the window or the extension after its resets, and the
restart that follows clears the history anyway.

Change
------

``reset_all`` now checks the reset state from three directions:

* Every register and every target entry is read back at its reset value after the
  power-on reset and after each of the three resets in random traffic.
* Its case writes neither ``TA_WINDOW`` nor ``TA_EXTEND``, so no restart follows a
  reset. The channel is noiseless, and the thresholds (33) sit one above the largest
  window sum of the data, so a history that keeps any sum but zero marks beats outside
  the single shift region and sets ``cb_ta`` on bytes that must not have it.
* A marker pauses the samples inside an open sector, 12 beats after the shift region.
  All three resets are asserted at their minimum lengths eight cycles later, with no
  beat flowing, while the history holds the shift region. The case is then played again
  from the start and compared with the model.

The paused-sector reset does not depend on the start state, so it catches a missing
term from the zero start of the first seed as well. The second ``reset_all`` run starts
from random state with Verilator's own facility, ``+verilator+rand+reset+2
+verilator+seed+23``, the start that gatesim uses for its netlist runs, so the register
reads after power-on see random configuration and target values. The bench still has
twelve runs. The reads of the reset values moved from ``regs`` into a task that both
tests use.

Bad inputs
----------

Each gate's term was taken out of a copy of the RTL in turn, and ``signoff run --only
bench`` ran on the copy. The history patch was::

   -    .en      (valid1_q | ~rst_n | restart),
   +    .en      (valid1_q | restart),

and the tool's line for it::

   fail run/test=reset_all,seed=7: BENCH FAIL, after: expected sector 0 byte 0: expected 45 first, got 45 ta first

.. list-table::
   :header-rows: 1

   * - gate without its reset term
     - runs that fail
     - first error
   * - history (``rcd_ta_detect``)
     - both ``reset_all`` runs
     - every byte after the paused-sector reset carries ``cb_ta``
   * - configuration (``rcd_reg_file``)
     - ``gaps``, ``regs``, ``reset_rclk``, both ``reset_all`` runs
     - ``SECTOR_BYTES`` reads 0 after power-on, 0x200 expected
   * - target tables (``rcd_vd_targets``)
     - both ``reset_all`` runs
     - ``NORMAL_TARGET[8]`` reads 0xFFFFFFE0 after the paused-sector reset
   * - path metrics (``rcd_vd_acs``)
     - none
     - every run passes

The path metrics cannot fail at the top level. After every reset the first D output
beats are erased, their branch metrics are all zero, and two such beats make every
state's metric equal, which the modulo compare cannot tell from a reset. The detector
unit bench catches it (``make -C tests/unit/vd bad-reset``: ``BENCH FAIL: path metrics
not cleared by reset``).

The same kind of copy was run for three more review rows. R5 (acknowledge without the
rclk reset mask) fails ``reset_rclk`` at handshake point 3, and R6 (``cb_valid`` without
the direct reset) fails ``reset_rclk`` and ``reset_cclk`` with ``cb_valid did not fall at
once with the reset``. R4 (first D realignment beats not zeroed) passes every run, and
the review table now says so.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - before the change
     - 28 of 30 (93.3%)
     - 19 of 20 (95%), 1 proved equivalent
     - 3
   * - after the change
     - 28 of 30 (93.3%)
     - 19 of 20 (95%), 1 proved equivalent
     - the same 3

None of the three can fail in a top-level run of the bench's length, and each has a unit
bench run that fails on it:

.. list-table::
   :header-rows: 1

   * - mutant, as the tool reports it
     - why no top-level run fails
     - caught by
   * - 1: ``rcd_reg_file.sv:211: 'drop_count_q != 16'hFFFF' stuck at 1``
     - saturation needs 65,535 dropped sectors, about 17 million rclk cycles
     - ``tests/unit/infra/run.sh bad``, regs ``+test=status``
   * - 22: ``rcd_vd_acs.sv:22: '~rst_n' stuck at 0`` in ``u_vd_ta.u_acs.u_gate.en``
     - the erased beats after every reset equalize the metrics (above)
     - ``make -C tests/unit/vd bad-reset``
   * - 99: ``rcd_input.sv:130: ... rst_n stuck at 1 in 'if (!rst_n) begin'``, the reset
       of the input stage's beat outputs
     - the synchronized reset is low for at least two rclk cycles, and the outputs take
       their reset value from the reset state at the second
     - ``tests/unit/dp/run.sh rcd_input_tb`` (one-cycle reset in traffic)

The FIFO read enable, which the README listed as a fourth survivor, is caught in this
draw: mutant 26 (``rd_en`` inverted at the macro) and mutant 100 (``ram_re`` stuck at 1)
both fail ``marks``.

Coverage after the change: 658 of 658 lines and 309 of 309 branches.

Runtimes
--------

The runs after the change are the final ones of this record. The machine was shared, so
times of a few seconds move from run to run.

.. list-table::
   :header-rows: 1

   * - check (``-j 4``)
     - before
     - after
   * - bench, with its build
     - 39 s
     - 51 s
   * - processor time of the twelve runs (``rtl_simulation_s``)
     - 2.50 s
     - 3.23 s
   * - ``reset_all`` runs, seed 7 and seed 23
     - 0.29 s and 0.17 s
     - 0.42 s and 0.44 s
   * - mutants
     - 199 s
     - 231 s
   * - coverage
     - not run
     - 48 s

Not checked
-----------

* gatesim was not run, since this work had no netlist. The new ``reset_all`` has not run
  on the synthesized or final netlist; there gatesim's own random starts replace the
  run's.
* The four-state run was not rerun.
* No test was added for R4, since none of the ways we know to make its fix matter
  reaches a byte.
