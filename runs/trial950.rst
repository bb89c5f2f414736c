trial950: placement of the folded 1.1 RTL at 950 MHz
====================================================

Before any RTL change for speed, the folded 1.1 sources went through synthesis
(1,053 ps), floorplan, power grid, global placement with the scan stitch, and the
placement stage's repair, to see what 950 MHz asks of the RTL and of the Vt plan.

Re-timing the signed-off 1.1 layout first showed the size of the step. With its
extraction at SS, 5% OCV and the 950 MHz SDC, the worst rclk endpoints were over by 75
to 96 ps, with 27.5 ns of TNS, spread over four structures, each led by a fanout
chain (rclk group, 1.1 layout, not a layout of this release):

=============================================  ===========  ======================================
endpoint                                       slack (ps)   what the path spends its time on
=============================================  ===========  ======================================
``u_vd_normal.u_traceback.decode_state[0]``    -96.2        ``beat_q`` decode to the 4:1 bank word
                                                            select, 128 loads, about 390 ps
``u_vd_ta.u_bmu.q_mag1[4]``                    -91.7        six buffers on ``f_lane1`` before the
                                                            first error gate, 262 ps
``u_vd_ta.u_acs.g_bfly[1].u_bfly.pm[2]``       -84.3        two buffers after the metric register,
                                                            select decode fanout 16
``u_input.drain_left_q[9]``                    -75.5        drain counter
=============================================  ===========  ======================================

Run trial950-1
--------------

The placement stage now applies the 5% derates of sign-off while it repairs, and
setup repair may swap data-path cells to SLVT from placement on (flow/place.tcl,
``SETUP_VT``). Before repair, with ideal clocks, the worst endpoint was the register
read data at -405.8 ps and 677 endpoints failed. The repair closed every one:

.. code-block:: text

   [INFO RSZ-0094] Found 677 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 365 buffers, 40 to split loads.
   [INFO RSZ-0051] Resized 506 instances: 109 up, 0 up match, 0 down, 397 VT
   Design area 10712 um^2 51% utilization.

Placed timing with the mode SDCs, ideal clocks, 5% OCV and 31.6 ps uncertainty
(``flow/reports.tcl``, kind timing), against the trial bound of -53 ps:

========  =========  =========  ==========================
mode      rclk WNS   cclk WNS   set_max_delay bounds
========  =========  =========  ==========================
func      +10.0      +34.2      +40.9
capture   +10.0      +34.2      +40.9
shift     (sclk +3,605.2)       +856.1
========  =========  =========  ==========================

No endpoint fails in any mode. The last 15 ps are the repair's margin, and the
endpoints at it are the same structures as above: ``u_vd_normal.u_bmu.q_mag0[24]``
+10.0, ``u_vd_ta.u_acs.g_bfly[1].u_bfly.pm[27]`` +10.5, ``u_vd_ta.u_traceback.decode_state[0]``
+12.5. The placed block has 46,289 cells besides taps and macros, 326 of them SLVT
(0.7%, clock cells not yet built).

The bound is met without any RTL change, but only at the repair's margin, before the
clock tree and its skew, and with the loops carrying the same buffer chains. The RTL
changes of the plan (doc/plan.rst) remove those chains, so that the tree and
the route have room.

A first placement (trial950-0) without the derates or SLVT ended at the repair's
margin too, but its picture step stopped on an error, because a script that the
stage reads line by line was edited while it ran; its figures are not used.

Not run here: the clock tree, routing and every extracted figure.

Run trial950-flow: the flow changes on the folded netlist
---------------------------------------------------------

The three flow changes for the new layout were tried together through the tree and
the repair after it (``make repair``), on the folded 1.1 netlist and the smaller core
that the netlist alone would have sized (179.172 x 120.150 um die). The die of release
1.1 is now held by ``CORE_SIZE``, so these figures show the changes' effect, not the
2.0 layout's.

``scan_in[31]``. The flow SDC now counts the register chain's scan input from a flop
of the register domain once the tree is built, as sign-off does in capture. On the
same tree, placement estimate, FF:

==================  ===============================================  ==============
SDC                 reference (early arrival at FF)                  hold FF / SS
==================  ===============================================  ==============
old, on 4_cts       ``u_realign.word0_q[17]_reg/CLK``, 176.2 ps      +63.0 / +120.6
new, on 4_cts       ``u_regs.u_port.addr_q[0]_reg/CLK``, 79.5 ps     -33.6 / -30.4
new, on 4_repair    same                                             +20.7 / +88.0
==================  ===============================================  ==============

The flow now sees the short path that it missed before (-15.0 ps at FF on flow6,
mended then only by the ECO stage), and its own hold repair fixes it.

Controller flops. The tree stage reads each domain's func and capture mean arrivals
and takes delay buffers off the controller flops' chain only while the flops are more
than half a buffer later than the midpoint. On cclk, capture came 71.3 ps after func;
one buffer came off, and the flops ended 33.3 ps after the func mean and 38.1 ps
before the capture mean. On rclk (capture 26.8 ps later) the flops were already
midway, and nothing came off. The own clock check at SS on the placement estimate,
skew / insertion in ps:

==================  ===============  ===============  ==========================
clock and mode      new rule         old rule         release 1.1 (extracted)
==================  ===============  ===============  ==========================
rclk func           53.9 / 319.6     53.9             41.0 / 289.0
rclk capture        53.9 / 346.4     53.9             41.0 / 311.4
cclk func           35.3 / 190.0     11.1 / 165.8     17.4 / 164.3
cclk shift          11.2 / 220.7     11.2             17.4 / 218.7
cclk capture        47.4 / 237.2     79.2             70.8 / 225.0
==================  ===============  ===============  ==========================

Every figure met 80 ps and 350 ps at SS, TT and FF. cclk capture ended at 47 ps rather
than 35, because func skew counts from the domain's earliest sink and capture skew
from its latest, and the estimate's capture delay (71 ps) is larger than the 60 ps
seen on the extracted 1.1 layout. rclk capture insertion (346.4 ps on the estimate)
is the tightest figure, 4 ps inside the limit; the extracted figure decides.

Spares. 494 cells in 38 clusters (2 of the 40 grid points fall in the keep-out), all
present, placed and tied after global placement, placement, the tree and the repair,
each moved at most 2.75 um by legalization. Removing one on purpose stopped the check:

.. code-block:: text

   SPARES place: 493 of 494 listed cells in place ...
   SPARES place FAIL spare_12_4 is gone

Every unit's cells lay within 20.3 um of a cluster. Placed WNS was +10.0 ps with and
without the spares, with the same repair tables; utilization rose by 0.3 points. The
CI placement check stopped on the 38 spare flops' tied clocks (``check_setup
-no_clock``), so it now exempts flops named with the spare prefix and no other; with
the prefix changed it reports all 38 (``CI_CHECK FAIL 38 unclocked register pins,
spare_37_11/CLK first``).

Run pass1-place: the 2.0 RTL on the held die
--------------------------------------------

The first full pass (``pass1``, a clone of commit 355b137) places the 2.0 RTL with
its register copies, the spares and the flow changes on the die of release 1.1. The
floorplan reports the utilization that the held core gives::

   FLOORPLAN planned core 178.200 x 118.800 um at 53%
   FLOORPLAN core fixed at 178.632 x 119.070 um, 52.7% of the usable core

Before repair the worst endpoint was the register read data on the request-word bound
(-499.8 ps, 1,195 endpoints); the repair inserted 358 buffers and resized 373 cells,
285 of them to another Vt. Placed timing with the mode SDCs, ideal clocks, 5% OCV and
31.6 ps uncertainty:

========  =========  =========  ==========================
mode      rclk WNS   cclk WNS   set_max_delay bounds
========  =========  =========  ==========================
func      +9.7       +27.9      +38.2
capture   +9.7       +27.9      +38.2
shift     (sclk +3,565.9)       +853.2
========  =========  =========  ==========================

The trial bound (-53 ps) holds in every mode, and no endpoint fails. The endpoints at
the repair's margin are now the TA detector's metric copies
(``u_vd_ta.u_acs.g_bfly[0].u_bfly.pm_copy_q[103]`` +10.1 ps); the traceback and the
branch-metric unit no longer lead. The placed block has 47,158 cells besides taps and
macros, 233 of them SLVT (0.5%) before the tree.
