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
