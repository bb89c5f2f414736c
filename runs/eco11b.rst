Run eco11b: branch buffers and a repair on extraction
=====================================================

The first 1.1 ECO (``eco11``, runs/eco11.rst) missed setup on the request-word bound
by 137.8 ps and the slew limit at 67 pins, because the ECO's gates loaded 1.0 address
decode nets over long wires and the repair could not buffer a net that 1.0 cells load
(RSZ-3006). This run changed two things and was built with ``make`` in the clean clone
``clean7`` (commits 9aa316e to 89f865e), from the same rebuilt 1.0 layout
(``build/flow/7_eco.odb``) and the same logic diff.

Fix
---

* Branch buffers (``flow/eco_function.tcl``). A new cell never loads a 1.0 net. Each of
  the 652 1.0 nets that the patch reads gets one ``BUFx2_ASAP7_75t_R`` beside its
  driver, and the new cells read its output. After legalization with the 1.0 cells
  locked, the buffers lie a median 0.32 um and at most 3.78 um from their drivers, and
  drive from 1 to 25 new loads. Every net that a new cell loads now has a new driver,
  so the repair may buffer it.
* A second repair round on the routed ECO layout (``flow/eco_function_repair.tcl``,
  stage ``9_function_eco``). It reads the sign-off command's extraction of
  ``8_function`` (``signoff run --only parasitics``), holds the 1.0 cells and the nets
  that they drive, and repairs slew, setup and hold on the new cells only. A round
  that changes no cell keeps the routed layout, since the router would otherwise spend
  most of an hour on pin access.

Result
------

The ECO stage took 151 s::

   ECO11 652 1.0 nets read by new cells through a branch buffer
   ECO11 27 registers and 854 cone cells added, 13 pins moved to new cones
   ECO11 506 cells removed with the logic they served
   ECO11 1533 cells added, 506 removed, 2434 nets to route again

Before any repair, the placement estimate read the request-word group at +78.4 ps, and
the global-route estimate at +151.3 ps after it (``rdata_q[3]``). The ECO stage's
repair found no violation. The second round found no setup or slew violation and five
hold endpoints inside its 5 ps margin (worst +4.39 ps, met), which it left as they
were. The detailed route ran once without a stop on a pin (3,255 s,
20.7 GB, 0 violations). The report at the end of the route session read the group at
+51.8 ps, but from guides that the reloaded database keeps only for the nets routed
again (1,001 EST-0026 warnings), so that figure is indicative only. On the sign-off
extraction the repair round read::

   ECO11 repair before
   u_regs.u_file.rdata_q[27]_reg/D   1125.2  1045.3   79.9 (MET)     flow bound 1,151 ps
   u_vd_normal.u_traceback.decode_state[0]_reg/D  1392.4 1368.6 23.8 (MET)
   tns max 0.0
   cells_added 0, cells_resized 0, nets_rerouted 0

so ``9_function_eco`` is ``8_function`` unchanged.

Sign-off of the ECO layout (signoff-eco11b)
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the clean clone::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lakina_rcd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================  =====================  ======================
figure                            eco11                  eco11b
================================  =====================  ======================
request-word bound, sign-off      -137.8 ps              +104.9 ps
setup, func SS (worst group)      -137.8 ps              +23.8 ps (rclk, as 1.0)
hold, worst                       +2.35 ps (shift, FF)   +1.89 ps (shift, FF)
pins over 320 ps                  67, worst 401.8 ps     0, worst 304.1 ps
cells added / removed             881 / 506              1,533 / 506
nets routed again (ECO / frozen)  1,774 / 2,618          2,434 / 3,461
placed cells, cell area           50,650, 7,055.3 um2    51,302, 7,102.5 um2
wire length                       291,512 um             294,927 um
================================  =====================  ======================

The request-word bound now has more slack than on release 1.0 (+47.9 ps). This was not
traced path by path; the likely cause is that the ECO removed the 1.0 read mux gates of
the 13 replaced bits from the decode nets, while the new gates hang on branch buffers. The worst hold is 0.26 ps below 1.0's, on a shift
path at FF, with the 8 ps hold uncertainty inside it. The record check wrote the 1.1
figures to runs/signoff.csv, so from this commit a sign-off of the 1.0 layout
(``make signoff-r1.0``) fails only its record check. Release 1.0's figures remain in
the history of that file.
