flow5_eco: the ECO route on flow5 and the wire cut at a tile edge
=================================================================

The ECO stage repairs ``flow5``'s routed layout from sign-off's SS and FF extraction
(12 slew buffers on 7 nets, 14 flavour swaps, 1 clone, 21 hold buffers), legalizes the
48 changed cells with every other cell locked, clears the wires of the nets on them and
on the cells within 2 um and two rows, and routes again. Three runs of the stage on
commits 686e3ea, 4600c1e and 8f952ad stopped in the first pass of the detailed route,
about ten minutes into the stage, on the same pin::

    [ERROR DRT-1231] Pin u_vd_ta.u_traceback.bank_q\[124\]_reg/SE does not have access point

Cause
-----

We read the pre-route database (the state just before ``detailed_route``) and the
routed ``6_final`` it came from. The pin is on ``net7777``, a scan enable with 49 SE pins
driven by ``load_slew7777``. It was not among the 1,601 nets that the third run cleared
(that set was reproduced here), no pin of it changed, and its guides were unchanged. The flop is an SDFHx1 at (99.522, 24.300) um, placed as
before. Its SE pin has an M2 bar from x = 99.733 to 100.751 um, and its only access
points are on the right-hand M1 stub (the preferred one at x = 100.737 um).

The first route left ``net7777``'s M2 wire over that bar in two pieces, split at
x = 99.750 um with no extension at the split:

.. code-block:: text

    NEW M2 ( 99585 24345 ) ( 99750 * )
    NEW M2 ( 99750 24345 0 ) ( 99765 * 0 )

99.750 um is the edge of global-route cell 175, and 175 is a multiple of seven. The
first pass of an incremental route works on tiles of seven cells from the origin, so
that point is a tile edge. The tile left of it takes the zero-extension end as a
connection to the SE pin, finds none of the pin's access points inside its box, and
the router stops. Which nets were cleared, and whether new cells were padded, could
not change this, since the cut wire was kept in every run.

The same pattern explains ``flow3``'s stop on ``u_vd_normal.u_bmu.q_mag1[55]_reg/SE``.
Its ``net7762`` was split with zero extension at x = 55.860 um (cell 98, also a multiple
of seven), on that flop's SE bar. Counting the zero-extension ends that fall on a cell
line along their segment in each routed DEF:

========  ================================  ====================  ==============
layout    nets with such an end             on a seven-cell edge  ECO route
========  ================================  ====================  ==============
flow3     3                                 1 (``net7762``)       stopped
flow4     9                                 0                     clean
flow5     3                                 1 (``net7777``)       stopped
========  ================================  ====================  ==============

Fix
---

* The stage now clears, after the nets around the changes, every remaining wire with a
  zero-extension end on a global-route cell line. Those nets are routed again from
  their own guides, as in the first route. On ``flow5`` the check took 19 nets: the 3
  cut wires (``net7777``, ``_03097_``, ``_06022_``) and 16 whose end only lies on a
  line that the wire runs along.
* ``flow/eco.tcl`` ends after ``global_route -end_incremental`` with
  ``7_eco_grt.odb``. Each detailed route attempt (``flow/eco_route.tcl``) is an
  OpenROAD session of its own on that database, with its own log. OpenROAD's log file
  is written in blocks, so it is only read once its session has ended.
* An attempt that stops on DRT-1231 makes the next one clear the wires of the named
  pins' nets. A pin whose net was already cleared fails the stage at once. After three
  stops, make fails and prints the pins.
* An attempt that ends with router markers (a non-empty ``7_eco_drc.rpt``) fails.

The clearing radius and the padding of new cells were added on an earlier guess at the
cause. They are kept as they were, so this run differs from the stopped ones only in
the fix above.

The retry's log reading was run on the earlier pre-route database with a hand-written
log. The escaped pin name cleared ``net7777``, a log without a DRT-1231 pin failed,
and a pin on an already cleared net (``wire7580/A``) failed. The marker test failed on
a one-line report.

Result
------

``make eco FLOW_THREADS=5 ROUTE_THREADS=5`` in a copy of the ``flow5`` build, one run
at a time on a machine shared with other runs.

The repair and legalization were as in the stopped runs, and the stage cleared 1,601
nets around the changes plus the 19 above. The first attempt routed clean, and
``make eco`` went on to write ``7_eco.gds``:

.. code-block:: text

    ECO 19 nets with wires cut at a tile edge cleared: _03097_ _06022_ ... net7777 ...
    [INFO DRT-0199]   Number of violations = 3159.
    [INFO DRT-0199]   Number of violations = 277.
    [INFO DRT-0199]   Number of violations = 185.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:50:47, elapsed time = 01:01:46, memory = 16708.65 (MB), peak = 18047.46 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    eco route 1 4199.15 s 18480604 kB

===========================  ===============================  ================================
figure                       before (commit 8f952ad)          after
===========================  ===============================  ================================
route attempts               1 in the session, stopped        1 session, clean
stuck pins                   ``bank_q[124]_reg/SE``           none
nets cleared                 1,601                            1,601 + 19
detailed route               stopped at 10-20% of pass one    5 passes, 61.8 min
router markers               none reported before the stop    3,159, 277, 185, 3, 0
stage time, peak memory      592 s, 18.6 GB                   186 s + 4,199 s, 18.5 GB
===========================  ===============================  ================================

``check_placement -verbose`` reported nothing after the fill (70,450 filler cells),
and ``7_eco_drc.rpt`` and ``7_eco_antenna.rpt`` are empty. The whole ``make eco`` took
73.4 minutes.

Not checked
-----------

* ``make signoff FINAL=build/flow/7_eco`` was not run, so the ECO layout has no
  sign-off slack, slew, routing or DRC figures yet.
* The retry path of the stage (a second or third attempt after a real DRT-1231) did not
  run on the full design, because the first attempt routed clean. Only its log reading
  was run, as described above.
* Each tile-edge cut that was found was on a seven-cell edge or on a cell line two cells
  past one. We did not check the router's tile offsets for its later passes.
* Whether the neighbour clearing and the padding of new cells are still needed was not
  tried. Without them fewer nets would be routed again.
