flow_place: first placement of the full design
==============================================

The first full run of the project's flow (``make place``) on the top with ``TA_STATES`` = 8,
through the scan swap, timing-driven global placement, scan stitch, port buffers,
``repair_design`` and detailed placement, timed at SS with ideal clocks in each mode SDC.

Floorplan
---------

The die follows from the netlist: 6,343.7 um2 of cells (LEF area) and 4,092.6 um2 of
macros at 53% of the usable core, 1.5 to 1, on the row and site grid::

   FLOORPLAN cells 6343.7 um2, macros 4092.6 um2, core 178.632 x 119.070 um, die 180.792 x 121.230 um
   FLOORPLAN macro halo 3.132 um, bank pin channel 8.532 um
   FLOORPLAN utilization 52.8% of the usable core (19754.9 um2), 49.1% of the whole core (21269.7 um2)

The halo is the largest SRAM pin count over the M3 and M5 tracks per um (152 pins of the
32x46 register file, 3.13 um). The channel of a facing bank pair carries both banks' 138
signals on M3, M5 and M7 at half occupancy (8.53 um) and holds no rows. The first
floorplan left four 2.2 um rows at the channel mouths, which the row check stopped::

   FLOORPLAN narrow row ROW_80_3 at 57.996 22.680, 2.214 um
   Error: floorplan.tcl, 228 4 rows are narrower than 14.0 um

The channel cut now reaches one row past the banks.

Timing at placement
-------------------

Without setup repair the flow met neither clock. The worst rclk path ran from a branch
metric input register through a chain of ten ``load_slew`` buffers that ``repair_design``
had strung along one high-fanout net (450 ps), then a carry chain::

   Startpoint: u_vd_normal.u_bmu.f_lane1[1]_reg
   Endpoint: u_vd_normal.u_bmu.q_mag1[53]_reg
    -236.4   slack (VIOLATED)

``repair_timing -setup`` was added before detailed placement. It rebuilt those nets and
swapped 96 cells from RVT to LVT::

   [INFO RSZ-0045] Inserted 83 buffers, 23 to split loads.
   [INFO RSZ-0051] Resized 163 instances: 67 up, 0 up match, 0 down, 96 VT

========================  ==================  ==================
figure (SS, ideal clock)  without repair      with repair_timing
========================  ==================  ==================
rclk WNS / TNS, func      -236.4 / -20,196    -7.0 / -13.3
rclk failing endpoints    224                 5
cclk WNS / TNS, func      -99.9 / -1,125      +9.4 / 0
register crossing bound   -214.4              +4.5
place stage runtime       49 s                115 to 226 s
========================  ==================  ==================

The capture and shift modes give the same rclk and cclk figures. The targets (rclk
-59 ps, cclk -63 ps) are met at placement in every mode.

What is left in the paths
-------------------------

* rclk, -7.0 ps: ``u_vd_normal.u_acs.g_bfly[0].u_bfly.pm[28]_reg`` to
  ``u_vd_normal.u_acs.g_bfly[2].u_bfly.pm[0]_reg``, the add-compare-select recurrence,
  23 cells. 234 ps of it are two buffer chains on path-metric fanout (three buffers after
  the metric register, two before the select AND5). A copy of each metric register for
  the far butterflies would remove most of that.
* cclk, +9.4 ps: ``cb_ready`` to ``u_out_fifo.u_read`` (``byte_q``, ``remain_q``): after
  the 560 ps input budget, an AND3, AO21 and a NAND2 with 45 loads leave 9 ps.
* capture, -270.4 ps on ``scan_out[23]``: the capture SDC bounds rclk to ``scan_out`` at
  5,000 ps with a 5,000 ps output delay, so the required time is 0. This is a constraint
  to settle, not a layout miss.

The picture (``flow_place.png``, drawn by ``flow/picture.py`` at the end of ``make
place``) colours each cell by unit: the normal detector fills the north half under its
banks, the TA detector the south half, the TA mark and realignment logic the west strip,
events, selector and FIFO the east, the register port the south-east corner, and the rclk
controller sits at the centre of its sinks.

Congestion after placement (global route, 0.25 adjustment on M2 to M7): no overflow on
any layer, 18.0% of resources used, M2 at 42.6%, 348.5 mm of wire.

Repeatability: global placement and the place stage were run twice more from the same
``2_pdn.odb`` at 6 threads. All 50,098 instances came out with the same master,
location and orientation as in the ``make`` run, and the scan chain report was the same.

Not checked here: hold (the flow repairs setup only so far), the fast corner, and timing
with the real tree, which the trial tree run records.
