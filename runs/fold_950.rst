fold-950: release 1.1 folded into the sources, constraints at 950 MHz
=====================================================================

Release 2.0 starts from the function of release 1.1. The two patches of release 1.1
(RTL, and the tests with the model and the top-level bench) were applied to rtl/, tb/,
model/ and tests/, and the 1.1 ECO stages, patches and configurations were taken out
of the mainline, since `make signoff-r1.1` now builds release 1.1 from its own commit.
After the fold, tb/lakina_rcd_tb.sv equals the locked bench byte for byte.

The rclk period went to 1,052.6 ps wherever the constraints name it: the clock, its
31.6 ps setup uncertainty, the FIFO pointer and ready bounds, the request level and
request-word bounds, and the reset bound. The flow's tighter request-word bound stays
25 ps inside the specification's (1,027.6 ps). design.json gives rclk 1.0526 ns, so
every run of the bench is at the new period, and synthesis aims at 1,053 ps.

The function checks on the folded sources, `signoff run signoff/lakina_rcd_950.toml
--only lock,design,bench,coverage,mutants`:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  bench        18 of 18 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 157 s
   figures: bench_bits_per_kcycle=2000 bench_traffic_start_ns=1897 bench_traffic_end_ns=20297

Three mutants survive, the same three as on release 1.1 (the DROP_COUNT saturation,
the TA metric gate's reset term and the input stage's reset of ``in_close``). The unit
benches of the FIFO, register block and clock controllers pass, the controller bench
now at 1,053 ps as well as at 1,176, 1,250 and 1,667 ps:

.. code-block:: text

   PASS  occ +fast_ps=1053: 20 handoffs with one pulse and 20 with two at 1.053 ns
   PASS  occ +fast_ps=1176 +seed=4: 20 handoffs with one pulse and 20 with two at 1.176 ns

Not run here: the layout, gate-level simulation and every check after synthesis. The
lock check passed only because the locked limits sit beside this working copy; a clone
without them reads it as N/A.
