flow_cts: trial clock tree
==========================

The trial tree (``make cts``) is built from the placed database with the flow SDC. Its
insertion and skew are then read in each mode SDC (``make reports``), as the late
arrival at every flop and SRAM clock pin, counted from the clock pin through the
controller, with the SDC's 5% derates. Sinks are grouped by the controller their tree
starts from, so in shift the rclk group is timed on sclk.

First tree
----------

With the SRAM clock pins taken off before ``clock_tree_synthesis`` and put back on the
nearest leaf, the leaf search missed the tree: it followed only ``clkbuf*`` cells, and
the builder had put ``delaybuf*`` cells between the controller and the register
branch. All 14 rclk SRAM pins went back onto the controller's mux output::

   CTS u_vd_normal.u_bank0.u_ram/clk stays on rclk_domain, which has no tree
      17  453.8 2527.0  776.3 2025.8 ^ u_occ_rclk.u_mux.u_ao/Y (AO22x2_ASAP7_75t_SL)

The search now follows every buffer and stops at nets that clock flops, and each SRAM
pin gets a driver of its own, a copy of the nearest leaf buffer.

Flavour of the clock path
-------------------------

On an interim top used to bring the flow up before the RTL top existed (same units,
about 60,000 cells), LVT tree buffers gave 368 to 548 ps of rclk latency and SLVT
buffers 309 to 434 ps. The tree, the clock gates and the controllers' gate, OR and mux
cells are SLVT now: 398 cells, 0.79% of the placed cells, against the 35% limit.

Delay chains and SRAM drivers
-----------------------------

The builder balances the register branch against the gated branches on its own
estimate. After the SRAM drivers were added and the cells legalized, the gated branches
came out earlier than the register branch, which carried two delay buffers (36 ps), so
the chains below the controllers only added insertion. The flow takes them out after the build
(chains on the raw clock ports, which align the controllers' own flops, stay). The SRAM
drivers hang one level above the leaves, and the test inputs (``sclk``, ``scan_en``,
``test_mode``, pulse counts) enter through the eastern TA bank channel below the rclk
controller. Clusters went from 30 sinks and 60 um to 25 sinks and 40 um, which shortened
the leaf wires of the gated ACS branch.

==========================  ===============  ===============  =========
rclk domain, late arrival   first good tree  final trial      limit
==========================  ===============  ===============  =========
func insertion / skew       343 / 57 ps      327 / 56 ps      350 / 80
shift (sclk) ins. / skew    394 / 57 ps      346 / 56 ps      350 / 80
capture ins. / skew         382 / 57 ps      366 / 56 ps      350 / 80
==========================  ===============  ===============  =========

cclk: 188 ps and 35 ps in func, 245 ps in shift, 251 ps in capture. regclk: 89 ps, and
150 ps on sclk in the test modes. The controllers' own raw-clock flops sit at 340 ps
(rclk) and 220 ps (cclk).

Capture is 16 ps over
---------------------

The capture path to the latest sink (``u_vd_ta.u_traceback.decode_state[0]_reg``),
early arrivals from ``report_checks``::

   clkbuf_0_rclk (at the pin)           21.6
   clkbuf_1_0__f_rclk (112 um of wire)  45.1
   u_occ_rclk.u_pulse_gate.u_icg        11.6
   u_occ_rclk.u_test_or                 20.1
   u_occ_rclk.u_mux.u_ao                33.8
   register branch, 5 levels and leaf  166.2

The trunk is 76 ps against the plan's 60, because the estimate takes every clock wire at
M5's resistance; the plan routes the trunk on M6 and M7 at double width, which the
placement estimate cannot show. The controller's test path (gate, OR, mux) is 66 ps
against 75. Capture pays the gate and the OR on top of func (39 ps late).

Other settings on the same placement came out worse in capture: clusters of 30 sinks
and 50 um (377 ps), 25 and 30 um (370 ps), 20 and 40 um (374 ps), and BUFx24 added to the
buffer list with it as root (400 ps).

Open: the trunk needs its M7 rule and a routed estimate; capture insertion is 366 ps
against 350 until then. Hold was not repaired or judged on this tree, and the fast
corner was not run.

One output cell in the controller
---------------------------------

The OR and the mux were replaced by one AO211 cell (``rcd_occ_mux``): the fast clock
ANDed with the inverse of ``test_mode``, ORed with the two gated clocks, whose enables
now include ``test_mode``. The rclk trunk got its double width and spacing rule
(``clock_trunk``, 22 nets). With the same tree settings on the new placement, read the
same way (placement estimate, M5 for every clock wire, 5% derate, from the SDC's port
driver on):

=====================  ===============  =============
rclk, late arrival     OR and mux       AO211
=====================  ===============  =============
func insertion / skew  327 / 56 ps      328 / 56 ps
shift insertion        346 ps           333 ps
capture insertion      366 ps           352 ps
=====================  ===============  =============

Capture still pays the pulse gate (24 ps over func). The SDC's driving cell on the
clock port accounts for 12.9 ps of every figure here, and the insertion target counts
from the pin, so the capture figure read from the pin is 339 ps. The routed figures are
in the record of the routed run.
