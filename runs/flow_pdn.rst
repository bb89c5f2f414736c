flow_pdn: power grid trial on the flow3 layout
==============================================

Question
--------

Run ``signoff-flow3`` read a static drop of 3.97% on VDD and 3.84% on VSS against the
2% limit. Every node above 1.6% was an SRAM: the output FIFO register file
(``u_out_fifo.u_ram.u_ram``, 0.8 mW, 6.08 x 16.8 um) at 3.97% and the four 64x28
reversal arrays (0.5 mW each, 14.63 x 6.0 um, stacked east of the middle) at 2.2 to
2.8%. Their supplies are M4 stripes across the macro, joined to the grid only where a
core M5 strap (5.4 um pitch) crosses them: one strap of each net over the register file
(11 V4 cuts), three over each 64x28 array.

How
---

``runs/pdn_trial.tcl`` (``make or-run SCRIPT=runs/pdn_trial.tcl``) reads
``build/flow3/6_final.odb``, removes the signal wires and the fill, builds the grid again
from the CORE GRID and MACRO GRIDS sections of a trial ``flow/pdn.tcl``, and runs
OpenROAD's ``analyze_power_grid`` on VDD. Cell powers come from a flat activity of 0.2,
the SRAMs take the specification's powers, and M8 and M9 get 0.01 ohm a square. The
totals (33.5 mW on the layout's own grid, 48.4 mW on the rebuilt one) are below
sign-off's 78.8 mW workload figure, so the trial compares grids and is not a sign-off
figure; on the unchanged grid it read the same 3.97% that sign-off read.

Figures
-------

Worst static drop on VDD, and where.

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
     - worst node
   * - flow3 as routed (core M5 straps only over the macros; M8/M9 at 21.6 um)
     - 3.97%
     - register file
   * - narrow-macro grid: M5 straps at 1.08 um over the register file and the 64x28
       arrays, joined to M4 and to the core M6 straps
     - 2.01%
     - 64x28 array ``u_vd_normal.u_rev0``
   * - as above, plus M6 straps at 1.62 um in the macro grid
     - 3.44%
     - 64x28 array (the macro grid's M6 replaces the core M6 over the macro and reaches
       fewer M7 straps)
   * - narrow-macro M5 grid, M8 and M9 at 10.8 um
     - 1.29%
     - 64x28 array ``u_vd_ta.u_rev1``
   * - as above, M7 at 5.4 um
     - 0.92%
     - 64x28 array

The first row (``TRIAL_GRID`` empty) and the fourth (the grid of ``flow/pdn.tcl`` at
commit ccad0bf) were made with ``runs/pdn_trial.tcl`` as committed; the second, third
and fifth with earlier copies of it that gave powers to the five narrow macros only
(the fourth read 1.29% both ways).

Decision
--------

The narrow-macro M5 grid and M8/M9 at 10.8 um go into ``flow/pdn.tcl``: M8 and M9 carry
no signal, so their pitch costs no routing. M7 stays at 10.8 um, since it is a signal
and clock layer and the limit is met without it. Sign-off's figure on the new layout is
in the run that routes it.

Sign-off's static analysis on ``flow4``, routed with this grid, read 2.16% on VDD at
the reversal array ``u_vd_normal.u_rev0.u_ram`` (1.71% on VSS) under the workload power
of 79.0 mW. That layout used 932 um of M7 for signals, so M7 took straps every 5.4 um
as well (commit a94e93a, the last row of the table above); on ``flow5`` sign-off read
1.56% on VDD and 1.24% on VSS.
