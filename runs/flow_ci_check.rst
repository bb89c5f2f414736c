flow_ci_check: CI check through global placement
================================================

``make ci-place`` runs the flow through global placement and then
``flow/ci_check.tcl`` on ``3_gpl.odb``. It fails on a constraint that matches nothing
(the STA warnings of reading the flow SDC), on ``check_setup`` findings (unconstrained
endpoints, unclocked registers, loops), on a macro that is not fixed, is turned by 90
degrees, leaves the core, enters the keep-out or overlaps another, on a cell supply pin
without a net, and on ``check_power_grid`` for VDD and VSS.

Cells are not on their rows before detailed placement, so the first version, which ran
``check_power_grid`` on the cells as well, failed a clean database::

   [WARNING PSM-0039] Unconnected instance _82485_/VDD at location (16.648um, 43.928um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The grid is now judged with ``-floorplanning`` and the cells by their supply pins.

Faults were planted in a copy of the database and the SDC: an exception on a pin that does
not exist, a flop with no clock, bank 0 of the normal detector unfixed and turned to
R90, the FIFO moved into the keep-out, and two new cells with no supply. Every one was
reported and the check failed::

   CI_CHECK FAIL flow SDC: [WARNING STA-0363] pin 'u_input.no_such_reg/D' not found.
   CI_CHECK FAIL check_setup reports problems (see build/flow/citest/ci_check_setup.txt)
   CI_CHECK FAIL u_out_fifo.u_ram.u_ram enters the keep-out
   CI_CHECK FAIL u_vd_normal.u_bank0.u_ram is not fixed (PLACED)
   CI_CHECK FAIL u_vd_normal.u_bank0.u_ram is turned (R90)
   CI_CHECK FAIL stray_flop/VDD has no supply
   Error: ci_check.tcl, 99 ci check: 12 faults

On the real database the same check prints ``CI_CHECK clean`` in 36 s. An overlap of
two macros was not planted.
