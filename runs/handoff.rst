handoff: hand-off items on flow5
================================

The hand-off targets were run on the routed layout of ``flow5`` (``6_final``), its
views from the same ``make signoff`` and the own clock check's tables, all read in
place and written to a build folder of their own. The make variables ``FINAL``,
``VIEWS`` and ``OWN`` pointed at ``flow5``; nothing else differs from a plain run, so
the same targets run unchanged on a later layout.

Clock table
-----------

``make clock-table RUN=flow5`` runs ``scripts/check_clock_tree.py`` on the 18 tables
(three modes at SS, TT and FF) and writes the rclk and cclk lines as
doc/clock_table.rst, which the integration notes include::

   CLOCK TABLE PASS: doc/clock_table.rst from .../own/clock, run flow5

With ``capture_FF.tsv`` taken out of a copy of the tables, no table was written::

   clock_table: CLOCK capture FF: FAIL, no table build/clock_bad/capture_FF.tsv
   clock_table: no figures for rclk in capture at FF
   CLOCK TABLE FAIL: not written

Without ``RUN`` the target stops, so a table never names the wrong run.

Clock controller simulation
---------------------------

``make occ`` runs ``own-occ`` and ``own-occ-bad`` on ``6_final.v``. The bench
(tests/occ/occ_tb.sv) was read against the requirement. It counts the pulses of each
controller in every capture window, holds each capture pulse to the source's high phase
and two pulses to one period apart, and holds every low phase to at least half a fast
period, which covers the return to sclk. Its two bad inputs, however, only showed the
count and the wait failing, never a pulse width. A third bad input now replaces each
pulse gate by an AND of clock and enable, and each bad input counts only when the run
fails with the message of its fault::

   [+pulses=1] OCC rclk controller: 20 capture pulses, first 22.433 to 23.487 ns (19.1 to 20.0 cycles) after the scan_en fall
   [+pulses=1] OCC cclk controller: 20 capture pulses, first 23.778 to 24.939 ns (19.0 to 20.0 cycles) after the scan_en fall
   [+pulses=1] OCC 20 handoffs, 1 pulses programmed, 1 expected, 0 errors
   [+pulses=2] OCC rclk controller: 40 capture pulses, first 22.433 to 23.487 ns (19.1 to 20.0 cycles) after the scan_en fall
   [+pulses=2] OCC cclk controller: 40 capture pulses, first 23.778 to 24.939 ns (19.0 to 20.0 cycles) after the scan_en fall
   [+pulses=2] OCC 20 handoffs, 2 pulses programmed, 2 expected, 0 errors
   OCC PASS
   occ bad inputs: two pulses expected where one is programmed, rejected
   occ bad inputs: netlist with the wait counter cut, rejected
   occ bad inputs: netlist with each pulse gate an AND of clock and enable, rejected
   .../latchless/_pulses=1.log:OCC 84.883 ns: rclk controller capture pulse 0.568 ns wide, the source's high phase is 0.588 ns
   OCC BAD INPUTS PASS

The first run of the new input stopped in the probe script, because Python's
``re.sub`` read the escaped net names of the replacement as escapes. The replacement is
now passed as a function.

View loading
------------

``make views-check`` loads each of the 13 views in a session of its own, in 86 s at
``-j3``. The first run failed on the power-aware netlist::

   [WARNING STA-0201] .../lakina_rcd_pg.v line 447505, instance \u_realign.u_bank0.u_ram  port VDD not found.
   Error: views_check.tcl, 235 VIEWS CHECK netlist_power: 15 instances with a supply pin left open

The kit's SRAM Liberty views have no supply pins, so the netlist reader drops the
SRAMs' ``VDD`` and ``VSS`` connections (30 warnings). The netlist is correct. The load
now links the power-aware netlist with the SRAMs from their LEF alone, and every supply
pin is then on a net. After that fix every load passed:

.. code-block:: text

   VIEWS CHECK abstract PASS: BLOCK lakina_rcd, 180.792 x 121.230 um, 185 signal pins on M4,M5,M6,M7, supplies VDD,VSS, 15 obstructions
   VIEWS CHECK gds PASS: lakina_rcd 180.792 x 121.230 um within the abstract's 180.792 x 121.23, 200 cells, 47 layers, empty cells fakeram7_128x64,fakeram7_256x34,fakeram7_64x28,fakeregfile_32x46
   VIEWS CHECK model_SS PASS: lakina_rcd_SS linked in lakina_rcd_top, 185 pins as in the abstract (the model adds VDD,VSS as inputs), 110 port arcs timed
   VIEWS CHECK model_TT PASS: lakina_rcd_TT linked in lakina_rcd_top, 185 pins as in the abstract (the model adds VDD,VSS as inputs), 110 port arcs timed
   VIEWS CHECK model_FF PASS: lakina_rcd_FF linked in lakina_rcd_top, 185 pins as in the abstract (the model adds VDD,VSS as inputs), 110 port arcs timed
   VIEWS CHECK netlist_logical PASS: lakina_rcd.v linked, 49939 instances (15 SRAMs), every one with its Liberty cell
   VIEWS CHECK netlist_power PASS: lakina_rcd_pg.v linked, 122751 instances (15 SRAMs, 72827 without Liberty read), every supply pin on VDD or VSS
   VIEWS CHECK sdc_func PASS: sdc/func.sdc on lakina_rcd.v, clocks cclk,rclk,regclk
   VIEWS CHECK sdc_shift PASS: sdc/shift.sdc on lakina_rcd.v, clocks sclk
   VIEWS CHECK sdc_capture PASS: sdc/capture.sdc on lakina_rcd.v, clocks cclk,rclk,sclk
   VIEWS CHECK spef_SS PASS: spef/SS.spef on lakina_rcd.v, every loaded driver annotated, 277 drivers without a load left out
   VIEWS CHECK spef_TT PASS: spef/TT.spef on lakina_rcd.v, every loaded driver annotated, 277 drivers without a load left out
   VIEWS CHECK spef_FF PASS: spef/FF.spef on lakina_rcd.v, every loaded driver annotated, 277 drivers without a load left out
   VIEWS CHECK PASS: 13 loads of .../flow5/views

The 277 drivers without parasitics are the tree's dummy loads (``clkload*``), unused
SRAM outputs (the upper halves of the 8-state detector's banks and bits 27:8 of the
reversal buffers) and ``reg_wdata[31]``, all without a load. The mode SDCs read with no
warning at all.

``make views-check-bad`` plants three faults in a copy of the views, and each load
failed on its own fault::

   [WARNING STA-0366] port 'rs_missing' not found.
   Error: views_check.tcl, 209 VIEWS CHECK model_FF: .../bad/views/lakina_rcd_FF.lib is missing or empty
   Error: views_check.tcl, 315 VIEWS CHECK spef_SS: drivers with loads and no parasitics: {u_regs.u_file.delay_q\[0\]_reg/QN}
   VIEWS CHECK BAD INPUT PASS: missing port, missing view and missing net rejected

Timing models
-------------

flow/views.tcl writes each corner's model in a session of its own (one make rule and
one OpenROAD run per corner) and reads ``constraints/func.sdc`` with the driving cell
left out on ``rclk``, ``cclk``, ``regclk`` and ``sclk``. That filter now lives in
flow/views_sdc.tcl, so that the flat comparison reads the SDC the same way. The slow
model written with the moved filter is byte for byte the model of ``flow5``. A model
written with the driving cell kept on the clock ports shows what the filter removes:

=================================  ==============  ============  ===========
arc at SS                          driver left     driver kept   difference
                                   out (views)
=================================  ==============  ============  ===========
``rs_valid`` setup, rise           -43.6 ps        -58.0 ps      -14.4 ps
``rs_valid`` hold, rise            85.1 ps         102.5 ps      +17.4 ps
``cb_data[7]`` clock to output     302.6 ps        320.2 ps      +17.7 ps
(1.44 fF load)
``rclk`` longest tree path, rise   269.7 ps        287.2 ps      +17.4 ps
=================================  ==============  ============  ===========

Model against flat timing
-------------------------

``make views-compare`` times every sample, byte and register port against its clock at
the pin (input and output delays of 0, no uncertainty), once in a small top around the
model and once flat on ``6_final`` with the SPEF of the same corner and the model's SDC,
one corner per session. The flat session times the ports with the SDC's derates and
again without them. The first model session left the clocks ideal and read
``rs_valid``'s setup as 168.5 ps against the model's -43.6 ps, because OpenSTA then
counted the model's clock tree path. The top now propagates its clocks.

.. code-block:: text

   MODEL corner  interface  arc                        ports  model  flat   worst, model - flat  largest per port  against flat without derates
   MODEL SS      samples    setup                      18     -34.4  -13.5  -20.9                -20.9             +0.0
   MODEL SS      samples    hold                       18     128.2  146.7  -18.5                -21.9             +0.0
   MODEL SS      bytes      setup                      1      432.7  465.4  -32.8                -32.8             +0.0
   MODEL SS      bytes      hold                       1      -39.0  -23.3  -15.7                -15.7             +0.0
   MODEL SS      bytes      clock to output, latest    12     450.2  456.2  -6.0                 -7.1              +15.7
   MODEL SS      bytes      clock to output, earliest  12     292.2  250.1  +42.0                +95.5             +77.3
   MODEL SS      register   setup                      45     396.2  421.5  -25.3                -25.3             +0.0
   MODEL SS      register   hold                       45     8.2    14.8   -6.6                 -8.5              +0.0
   MODEL SS      register   clock to output, latest    33     319.9  322.6  -2.8                 +4.7              +14.3
   MODEL SS      register   clock to output, earliest  33     202.7  168.7  +34.0                +41.2             +27.2
   MODEL FF      samples    setup                      18     -56.1  -42.4  -13.8                -13.9             +0.0
   MODEL FF      samples    hold                       18     124.2  136.2  -12.0                -14.4             +0.0
   MODEL FF      bytes      setup                      1      211.9  230.3  -18.5                -18.5             +0.0
   MODEL FF      bytes      hold                       1      10.1   19.1   -9.0                 -9.0              +0.0
   MODEL FF      bytes      clock to output, latest    12     253.2  258.7  -5.5                 -5.5              +6.8
   MODEL FF      bytes      clock to output, earliest  12     171.0  148.0  +23.0                +46.2             +35.4
   MODEL FF      register   setup                      45     189.0  202.3  -13.3                -13.3             +0.0
   MODEL FF      register   hold                       45     18.5   22.1   -3.7                 -5.0              +0.0
   MODEL FF      register   clock to output, latest    33     158.4  160.1  -1.7                 -1.7              +6.0
   MODEL FF      register   clock to output, earliest  33     110.9  93.4   +17.4                +19.4             +12.5

Setup and hold at the inputs equal flat timing without derates, so
``write_timing_model`` leaves the 5% derates out of those arcs. Against sign-off's
derated timing they are up to 33 ps better for setup (``cb_ready`` at SS) and 22 ps
for hold (the samples at SS). The latest clock-to-output includes the derates and lies
within 7 ps of flat timing. Each output has a single clock-to-output table from its
latest path, so the model's earliest arrival is up to 95.5 ps late at SS on
``cb_valid`` and 46 ps at FF, which hides hold at the receiver. The integration notes
give these differences and recommend flat timing of the boundary.

What was not run
----------------

* The abstract, GDS and model pin checks of ``views-check`` were not run on a planted
  fault. The supply check of the power-aware netlist failed once on the real netlist,
  as above.
* ``make views`` itself was not rerun: the views are those of ``flow5``, and only the
  slow model was written again to compare it with them.
* The comparison covers the functional ports in func. The scan and test ports carry
  no data in that mode and have no arcs in the model.

On the final layout (flow6 with its ECO)
----------------------------------------

The same targets ran again inside the ``make signoff`` that signed off ``flow6``
(``FINAL=build/flow/7_eco``, the default), and ``make views-compare`` and
``make clock-table RUN=flow6`` after it, with no change to any script:

.. code-block:: text

   VIEWS CHECK PASS: 13 loads of build/flow/views
   VIEWS CHECK BAD INPUT PASS: missing port, missing view and missing net rejected
   [+pulses=1] OCC 20 handoffs, 1 pulses programmed, 1 expected, 0 errors
   [+pulses=2] OCC 20 handoffs, 2 pulses programmed, 2 expected, 0 errors
   OCC PASS
   OCC BAD INPUTS PASS
   MODEL COMPARE DONE: ps from the clock edge at the pin, no uncertainty
   CLOCK TABLE PASS: doc/clock_table.rst from build/own/clock, run flow6

On the final layout the model differs from flat timing by up to 31 ps on input setup
arcs, 22 ps on input hold arcs, 6 ps on the latest clock-to-output and 95 ps on the
earliest, within the bounds found on ``flow5``; doc/integration.rst gives the final
table. doc/clock_table.rst now names ``flow6``.

The abstract, GDS and model-pin parts of the loading check had not been seen to fail.
``make views-check-bad`` now also loads an abstract whose VSS pin is renamed, an
abstract shrunk to 100 um wide under the real GDS, and an abstract without the
``rs_valid`` pin against the slow model. On the final views each was rejected with its
own message:

.. code-block:: text

   Error: views_check.tcl, 118 VIEWS CHECK abstract: supply pins are {GND VDD}, not VDD and VSS
   VIEWS CHECK gds FAIL: lakina_rcd spans (0,0;180.792,121.23), outside the abstract's 100.0 x 121.23 um
   Error: views_check.tcl, 209 VIEWS CHECK model_SS: model pins without an abstract pin: rs_valid VSS VDD
   VIEWS CHECK BAD INPUT PASS: missing port, missing view, missing net, renamed supply, shrunk outline and missing pin rejected

``scripts/model_compare.py`` only reports the differences between the model and flat
timing; it judges nothing, and it was not run on a bad input.

views20: the models at a second load
------------------------------------

Release 2.0 asks that the output arcs of both Liberty models be safe across the load
range, and that ``make views-compare`` judge a second load. The comparison now times
every output at 20 fF as well as at the SDC's 4 fF, flat and through each model, one
corner per session, and fails on the unsafe side at either load. It was first run on
the release 1.1 layout (``9_function_eco``) with the views that the unchanged flow
writes:

==========  ========  ======================================================
load        arcs      unsafe
==========  ========  ======================================================
4 fF        2,106     0
20 fF       924       832: late model earlier than flat on 370 (worst 2.10 ps,
                      SS), early model later than flat on all 462 (worst
                      15.21 ps, SS ``scan_out[7]`` earliest rise)
==========  ========  ======================================================

Each output delay table is now built from flat timing with derates at its load points
(less the pin's capacitance), with the SDC point exact, and each segment is also timed
at its middle; both ends move outward by the bend found there. Flat delay is not smooth
in load on some scan outputs: it stays level up to 8 to 19 fF and then rises, and
without the middle samples 4 SS scan arcs stayed 0.02 ps optimistic at 20 fF. The cause
of the level stretch was not found. On the same layout:

==========  ========  ======  ========================  ========================
load        arcs      unsafe  late minus flat           flat minus early
==========  ========  ======  ========================  ========================
4 fF        2,106     0       0 (exact)                 0 (exact)
20 fF       924       0       0.01 to 0.42 ps           0.00 to 1.36 ps
==========  ========  ======  ========================  ========================

Spot runs at SS passed at 10 and 40 fF too; at 10 fF the early model is up to 15.8 ps
earlier than flat on ``scan_out[10]`` to ``[13]``. The new bad input, a late model whose
``cb_valid`` arc keeps its 4 fF delay, is rejected alone::

   MODEL UNSAFE SS cb_valid cclk latest rise at 20 fF: model 466.31, flat 520.41, 54.10 ps better than flat

The two earlier bad inputs are still rejected. The model sessions take 252 to 337 s a
corner, against 254 to 272 s before. Not run here: views-check, its bad inputs and TT or
FF at loads other than 4 and 20 fF.
