Integration notes
=================

Lakina-RCD is one flat hard block, ``lakina_rcd``, that sits between the equalizer and
the sector decoder. These notes give the chip integrator what the block needs at its
edge. Figures come from the final layout of run ``flow6`` (the frozen RTL of commit
e549414, routed and then repaired by the ECO stage, ``build/flow/7_eco``) and from the
sign-off run inside its ``make signoff`` (``signoff-flow6-eco``), both recorded in
runs/. That run gave SIGNOFF PASS in func, shift and capture at SS, TT and FF.

Outline and pins
----------------

The outline is frozen. The die is 180.792 x 121.230 um (21,917 um2) around a core of
178.632 x 119.070 um. The PLL keep-out is the north-east 40 x 40 um of the core, and it
holds no cell, wire or strap of the block. Signals use M1 to M7, and M8 and M9 carry
power only.

==========  ==================================================  =====  =====  ======================
interface   pins                                                edge   layer  position
==========  ==================================================  =====  =====  ======================
samples     ``rs_sample0``, ``rs_sample1``, ``rs_valid``,       west   M6     y = 95.2 to 102.9 um
            ``rs_sync``
read clock  ``rclk``, ``rrst_n``                                north  M5     x = 136.4 to 136.8 um
bytes       ``cclk``, ``crst_n``, ``cb_*``                      east   M4     y = 47.8 to 53.9 um
register    ``regclk``, ``regrst_n``, ``reg_*``                 south  M7     x = 120.8 to 156.6 um
test        ``sclk``, ``scan_en``, ``test_mode``,               south  M7     x = 93.5 to 95.2 um
            ``test_rclk_pulses``, ``test_cclk_pulses``
scan        ``scan_in[31:0]``                                   south  M5     x = 14.0 to 175.3 um
scan        ``scan_out[31:0]``                                  south  M5     x = 14.9 to 178.8 um
supplies    ``VDD``, ``VSS``                                    top    M9     17 straps each
==========  ==================================================  =====  =====  ======================

Each chain's ``scan_in`` and ``scan_out`` pin sits below the chain's first and last
flop, so the scan pins are spread along the south edge rather than in bus order; their
positions are in the abstract. The port list and the protocols are in
:doc:`interface`.

Timing at the boundary
----------------------

Every port budget counts from the mean clock arrival at the block's registers of that
clock, not from the clock pin. A budget of 470 ps on the samples means that the
equalizer's data may reach the pin 470 ps after the clock edge as the block's
registers see it on average.

=============  ========  ============  =============  =============
interface      clock     input delay   output delay   modes
=============  ========  ============  =============  =============
samples        rclk      470 ps                       func, capture
bytes          cclk      560 ps        560 ps         func, capture
register port  regclk    2.5 ns        2.5 ns         func
test           sclk      5 ns          5 ns           shift, capture
=============  ========  ============  =============  =============

Each port is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and loaded by 4 fF. Resets
are asynchronous and bounded by ``set_max_delay`` in the SDC. On the final layout of
``flow6`` the mean arrivals in func were (runs/mean_arrival.tcl on the views' SPEF):

=======  ======  ======  ======
clock    SS      TT      FF
=======  ======  ======  ======
rclk     257 ps  203 ps  176 ps
cclk     148 ps  116 ps  99 ps
regclk   75 ps   57 ps   47 ps
=======  ======  ======  ======

In capture the rclk and cclk arrivals are 276 and 201 ps at SS, and sclk reaches the
register domain at 129 ps. These figures include
the SDC's driving cell on the clock port, about 12 ps at SS. The mode SDCs of the views
carry the budgets already resolved against these arrivals.

Timing on the SRAM paths, hold included, is an estimate, because the kit gives the
SRAMs a typical view only. The SDC derates their delays by 10%.

Clock insertion and skew
------------------------

The equalizer and the decoder must be balanced against the insertion below. It is
measured by the block's own clock check on the extracted layout of ``flow6``, in every
mode and at every corner.

.. include:: clock_table.rst

The earliest arrival at a register is the insertion less the skew.

Timing model against flat timing
--------------------------------

The Liberty models were compared once with flat timing of the block on the same
extraction (``make views-compare``). Each port was timed against its clock at the pin,
with input and output delays of 0 and no uncertainty, in the model (a small top that
instantiates the block) and in the flat layout with the model's SDC. The table gives
the worst port of each interface, in ps from the clock edge at the pin, on the final
layout of ``flow6``.

======  =========  =========================  =====  =====  ============
corner  interface  arc                        model  flat   model - flat
======  =========  =========================  =====  =====  ============
SS      samples    setup                      -34.3  -13.5  -20.7
SS      samples    hold                       127.0  145.5  -18.5
SS      bytes      setup                      403.3  434.6  -31.3
SS      bytes      hold                       -23.8  -8.8   -15.0
SS      bytes      clock to output, latest    453.4  459.6  -6.1
SS      bytes      clock to output, earliest  292.4  250.1  +42.3
SS      register   setup                      400.4  425.9  -25.5
SS      register   hold                       8.8    15.4   -6.6
SS      register   clock to output, latest    223.1  219.2  +3.9
SS      register   clock to output, earliest  202.3  168.5  +33.8
FF      samples    setup                      -55.5  -41.8  -13.6
FF      samples    hold                       123.1  135.1  -12.0
FF      bytes      setup                      202.1  220.1  -18.0
FF      bytes      hold                       15.4   24.2   -8.8
FF      bytes      clock to output, latest    253.8  259.4  -5.6
FF      bytes      clock to output, earliest  171.7  148.5  +23.2
FF      register   setup                      189.4  202.8  -13.4
FF      register   hold                       18.8   22.5   -3.7
FF      register   clock to output, latest    119.4  119.2  +0.3
FF      register   clock to output, earliest  110.8  93.4   +17.4
======  =========  =========================  =====  =====  ============

Three differences matter at the chip:

* Setup and hold arcs at the inputs leave out the 5% derates inside the block. They
  equal flat timing without derates to within 0.1 ps, and they are up to 31 ps
  (setup) and 22 ps (hold) better than flat timing with them.
* The latest clock-to-output is within 7 ps of flat timing.
* Each output has one clock-to-output table, taken from its latest path, so the model
  also gives that value as the earliest arrival. The earliest flat arrival is up to
  95 ps sooner at SS (``cb_valid``) and 45 ps sooner at FF. Hold at the decoder and the
  register fabric must therefore be checked flat, or with that margin.

We recommend flat timing of the boundary at chip sign-off (the logical netlist with the
SPEF of each corner). A top that uses the model must propagate its clocks. With ideal
clocks, OpenSTA moved the setup and hold checks at ``rs_valid`` by 212 and 270 ps, the
model's shortest and longest clock tree path of rclk. ``reg_wdata[31]`` reaches no
register and has no arc.

Test sequence
-------------

``test_mode`` is 1 in shift and capture and must be static in each mode, as must the
pulse counts ``test_rclk_pulses`` and ``test_cclk_pulses`` (0 gives one capture pulse,
1 gives two). They are set before ``scan_en`` falls and held through the capture.

1. Shift with ``scan_en`` high on sclk (100 MHz). Every register, in all three domains,
   shifts on sclk through its clock controller or the regclk mux.
2. Stop sclk low after the last shift edge.
3. Lower ``scan_en``. Each controller synchronizes the fall into its fast clock, waits
   16 fast cycles so that ``scan_en`` has settled at every scan flop, and then passes
   exactly the programmed pulses at the functional rate.
4. Hold ``scan_en`` low and sclk low until the pulses are over. In the controller
   simulation the first pulse came 19 to 20 fast cycles after the fall, so the pulses
   end within 22 cycles, which is 37 ns at the slowest rclk (600 MHz). The testbench
   waits 60 ns.
5. Raise ``scan_en`` with sclk still low, then shift out.

The regclk domain takes sclk in both test modes.

Resets
------

Each reset asserts asynchronously and is released in its own domain through a
synchronizer. In test modes ``test_mode`` holds every synchronized reset inactive.

=============  =====================================================  =======
reset          clears                                                 minimum
=============  =====================================================  =======
``rrst_n``     data path, register file, both FIFO sides              8 ns
``crst_n``     both FIFO sides and the byte port                      8 ns
``regrst_n``   register port front end                                24 ns
=============  =====================================================  =======

The lengths follow from four edges of the slowest clock that each reset clears, and
the specification derives them (section Resets). What each reset does alone is given
in :doc:`interface`.

Power
-----

The chip joins the block's grid on M9. The block has 17 VDD and 17 VSS straps on M9,
1.6 um wide and interleaved, each net at a 10.8 um pitch across the die. The 13
western straps of each net run the full height (119.1 um), and the four below the
keep-out stop south of it (79.2 um). The chip's grid must contact every strap.

Static drop was analysed by ``signoff-flow6-eco`` at TT (0.7 V) with the block fed over the
full length of every M9 strap. The block's own drop is 1.56% on VDD (10.9 mV) and
1.24% on VSS, so of the 2% per rail that the two levels share, the chip may drop at
most 0.44% (3.1 mV) on VDD and 0.76% (5.3 mV) on VSS up to those straps. Feeding the
straps at points rather than along their length raises the block's own drop, and that
case was not analysed.

The power behind the drop is 79.0 mW at TT. Sign-off puts 55.8 mW of it in the SRAMs,
from the requirements' SRAM figures (1.5 mW per 128x64, 1.2 per 256x34, 0.5 per 64x28
and 0.8 for the 32x46) and the kit's SRAM views. The activity is that of the top-level
testbench's sustained workload, simulated on the final netlist for 22.9 us: the
configuration written through the register port, then 16 back-to-back sectors of 256
bytes with a sample pair on every rclk cycle and a baseline shift in four of them,
with ``cb_ready`` held high. The power and the static drop are estimates, because they
rest on those SRAM figures.

Clock controller simulation
---------------------------

``make occ`` runs a zero-delay simulation (Icarus) of both clock controllers on the
scan-inserted final netlist (``FINAL.v``). Each run makes 20 shift-to-capture
handoffs, with the fall of ``scan_en`` moved against both fast clocks from one handoff
to the next, once with one pulse programmed and once with two. At each controller
output it checks that every handoff passes exactly the programmed pulses, each high
for exactly half a source period and low for at least half a period after it, so that
each spans a full source period, and two pulses one period apart. It also checks that
the first pulse comes no sooner than 16 fast cycles after the fall, that every shift
cycle passes exactly one full sclk pulse, and that no phase is ever narrower than half
a fast period, including where control returns to sclk. The target then runs three bad
inputs that the simulation must reject with the message of their fault: an expectation
of two pulses where one is programmed, a netlist with the wait counter cut, and a
netlist whose pulse gates are plain AND gates. On the final netlist of ``flow6`` it
printed::

   [+pulses=1] OCC 20 handoffs, 1 pulses programmed, 1 expected, 0 errors
   [+pulses=2] OCC 20 handoffs, 2 pulses programmed, 2 expected, 0 errors
   OCC PASS
   OCC BAD INPUTS PASS

Views
-----

The routed database is a build output and is never committed. ``make final`` builds it
as ``build/flow/6_final.odb``, with its DEF, netlist, SDC and GDS beside it, and
``make eco`` writes the repaired layout as ``build/flow/7_eco.*``. The views are made
from the layout that ``FINAL`` names (``build/flow/7_eco`` by default) by
``make views`` into ``build/flow/views/``:

=====================================  =====================================================
file                                   made by
=====================================  =====================================================
``lakina_rcd.gds``                     the GDS of the final layout (KLayout), copied; the SRAMs
                                       are empty cells, as the kit has no layout for them
``lakina_rcd.lef``                     ``write_abstract_lef``, in the layout session
``lakina_rcd.v``                       ``write_verilog`` without the taps, fillers and
                                       decaps, in the layout session
``lakina_rcd_pg.v``                    ``write_verilog -include_pwr_gnd``, every instance,
                                       in the layout session
``spef/SS.spef``, ``TT``, ``FF``       ``extract_parasitics`` in the layout session; the kit
                                       has one set of extraction rules, so the three are
                                       the same file
``lakina_rcd_SS.lib``, ``TT``, ``FF``  ``write_timing_model``, one session per corner, from
                                       the func SDC without the clock ports' driving cell
``sdc/func.sdc``, ``shift``,           ``write_sdc``, one session per mode, with the port
``capture``                            budgets resolved against the layout's clock arrival
=====================================  =====================================================

``make views-check`` loads each view once, in a session of its own: the abstract in
OpenROAD, the GDS in KLayout, each Liberty model with the abstract in a small top that
instantiates the block, both netlists linked against the kit's cells and the SRAM
views, each mode SDC on the logical netlist with no unmatched object, and each SPEF on
the logical netlist. The Liberty models list ``VDD`` and ``VSS`` as plain inputs, and
the kit's SRAM Liberty views have no supply pins, so the power-aware netlist is linked
with the SRAMs from their LEF.
