Integration notes
=================

Lakina-RCD is one flat hard block, ``lakina_rcd``, that sits between the equalizer and
the sector decoder. These notes give the chip integrator what the block needs at its
edge. The next section gives what release 2.1 changes. The rest describes release 2.0,
the 950 MHz speed grade, a new place and route of the
release 1.1 function on the same outline. The figures come from the 2.0 layout
(``build/flow/7_eco``) of run ``rc20`` and from the sign-off run inside its ``make
signoff`` (``signoff-rc20``, SIGNOFF PASS for ``lakina_rcd_950``), both recorded in
runs/, unless a figure names another run. The notes of releases 1.0 and 1.1 stand in
their release commits (README, section Releases).

Release 2.1
-----------

Release 2.1 is release 2.0 with one sticky status bit, ``STATUS[14]`` ``TA_SEEN``, and
``ID`` 0x52434403 (:doc:`interface`, section Changes of release 2.1). It is a
metal-only ECO: every cell of 2.0, its place and orientation, and the fill are
unchanged, and the new logic is built from 13 of the 2.0 spare cells (:doc:`eco`). The
figures come from the 2.1 layout (``build/r2.1/flow/8_spares``) of run ``eco21c`` and
its sign-off (``signoff-eco21c``, SIGNOFF PASS for ``lakina_rcd_950_r2_1``), recorded in
runs/eco21.rst. The release build ``rel21``, one ``make signoff`` from a clean clone,
gave the same figures, and its release run passed at the release bars
(runs/release_2_1.rst). A chip that holds release 2.0 takes 2.1 as follows.

* Masks: the base layers are unchanged. A layer-by-layer comparison of the two GDS
  files (``make r2.1-gds-compare``, scripts/gds_compare.py) finds every layer below M1
  and every placed cell equal, and differences on these layers only, which need new
  masks. M7 and the layers above it are unchanged.

  ========  =======  =====================  ==============
  layer     GDS      shapes 2.0 / 2.1       XOR area (um2)
  ========  =======  =====================  ==============
  M1        19/0     857,944 / 857,963      0.027
  M2        20/0     788,150 / 788,220      4.295
  V1        21/0     1,699,535 / 1,699,554  0.096
  V2        25/0     339,021 / 339,054      0.336
  M3        30/0     593,979 / 594,281      5.994
  V3        35/0     66,986 / 67,150        0.155
  M4        40/0     103,789 / 104,070      6.513
  V4        45/0     28,851 / 28,863        0.032
  M5        50/0     24,032 / 24,076        3.073
  V5        55/0     5,164 / 5,176          0.012
  M6        60/0     6,502 / 6,520          1.522
  ========  =======  =====================  ==============

* Pins, outline and abstract: no pin, strap or obstruction moved. The abstract LEF of
  2.1 equals 2.0's byte for byte (``make r2.1-lef-compare``), so the chip floorplan
  takes it as it is.
* Function: ``TA_SEEN`` and the new ``ID``; every other register, port and rule is
  release 2.0's. The chip's firmware reads ``ID`` to tell the releases apart.
* Timing: the boundary is release 2.0's. The worst setup slack is +20.6 ps at SS, as
  in 2.0, and the worst hold slack +2.4 ps at FF (2.0: +3.3 ps), on a scan shift path
  in the TA detector's target table whose clock wiring the ECO route redrew. The new
  flop joined one rclk leaf, whose 25 other flops moved by -0.9 to +1.6 ps, and rclk
  skew and insertion are 61.0 ps and 336.2 ps (capture, SS), as in 2.0. The 2.1
  timing models (``build/r2.1/flow/views``) passed the model comparison at 4 and
  20 fF; the mean arrivals in the tables below are 2.0's and were not written again.
* Power and drop: 85.76 mW of workload power at TT and 1.70% static drop on VDD, as
  in 2.0 within 0.01 mW.
* Scan: the new register joins chain 23 between ``drop_count_q[9]`` and
  ``ta_bytes_q[12]``, which is now 181 flops long. No scan pin moved. A test program
  written for 2.0 must shift one more bit through chain 23, and the chain list of the
  2.1 netlist (``build/r2.1/flow/scan_chains.txt``) gives the parity of every flop.

Spares used and left:

=========  ======  ====  ====
cell       placed  used  left
=========  ======  ====  ====
NAND2x1    76      3     73
NOR2x1     76      1     75
INVx2      76      2     74
BUFx4      38      1     37
AOI22x1    38      1     37
OAI22x1    38      0     38
AO22x1     38      3     35
XOR2x1     38      1     37
SDFHx1     38      1     37
total      456     13    443
=========  ======  ====  ====

The used spares sit in clusters 5, 6 and 7, along the south of the register file and
the output FIFO. Cluster 6 keeps a NOR2, an OAI22 and no free AO22; every other
cluster is as 2.0 placed it.

Release 2.0
-----------

Release 2.0 is the block for the 950 MHz recording zone. Function, ports and register
map are those of release 1.1 (``ID`` reads 0x52434402). The outline, the keep-out and
the pin sides are unchanged, and every pin but the scan pins keeps its 1.1 place, so a
chip floorplan that holds release 1.1 takes it as it is. The scan chains are stitched
again by placement, so 62 of the 64 scan pins moved along the south edge (section
Outline and pins). It is a new place and route, so every view changes and must be
loaded again. What differs for the chip:

* Clocks: rclk runs at up to 950 MHz (1,052.6 ps, 31.6 ps setup uncertainty). The port
  budgets are as before and count from the new layout's mean arrivals, which are
  given below. The tree is new, so insertion and skew are this layout's.
* Timing models: a late and an early model per corner as in release 1.1, now shown
  safe at 20 fF on every output as well as at the SDC's 4 fF (section Timing model
  against flat timing).
* Power and drop: 85.8 mW of workload power at TT (79.2 mW on release 1.1), of which
  43.0 mW is the chip budget figure. The block's own static drop is 1.70% on VDD, so
  the chip keeps less of the 2% than with release 1.1 (section Power).
* Spare cells: 456 spares and their 38 tie cells for a later metal-only ECO (section
  Spare cells).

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
scan        ``scan_in[31:0]``                                   south  M5     x = 14.0 to 175.9 um
scan        ``scan_out[31:0]``                                  south  M5     x = 14.7 to 178.6 um
supplies    ``VDD``, ``VSS``                                    top    M9     17 straps each
==========  ==================================================  =====  =====  ======================

Each chain's ``scan_in`` and ``scan_out`` pin sits below the chain's first and last
flop, so the scan pins are spread along the south edge rather than in bus order; their
positions are in the abstract. Against release 1.1 only ``scan_in[0]`` and
``scan_out[14]`` of the scan pins kept their places; every other pin, the supply
straps included, is where release 1.1 has it (the two abstracts compared pin by pin).
The port list and the protocols are in :doc:`interface`.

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
are asynchronous and bounded by ``set_max_delay`` in the SDC. On the 2.0 layout of
``rc20`` the mean arrivals were (runs/mean_arrival.tcl on the views' SPEF, one session
per mode and corner):

=======  =======  ======  ======  ======
clock    mode     SS      TT      FF
=======  =======  ======  ======  ======
rclk     func     266 ps  210 ps  181 ps
cclk     func     149 ps  116 ps  99 ps
regclk   func     74 ps   56 ps   47 ps
rclk     capture  292 ps  226 ps  193 ps
cclk     capture  192 ps  145 ps  120 ps
sclk     capture  128 ps  99 ps   84 ps
=======  =======  ======  ======  ======

The sclk row is its arrival at the register domain. Against release 1.1 the rclk
arrival at SS rose by 9 ps in func and 16 ps in capture. These figures include
the SDC's driving cell on the clock port, about 12 ps at SS. The mode SDCs of the views
carry the budgets already resolved against these arrivals.

Timing on the SRAM paths, hold included, is an estimate, because the kit gives the
SRAMs a typical view only. The SDC derates their delays by 10%.

Clock insertion and skew
------------------------

The equalizer and the decoder must be balanced against the insertion below. It is
measured by the block's own clock check on the extracted 2.0 layout, in every mode and
at every corner, and the table names its run. The cclk controller's flops sit midway
between the func and the capture arrivals, which brought cclk skew in capture from
70.8 ps on release 1.1 to 21.1 ps.

.. include:: clock_table.rst

The earliest arrival at a register is the insertion less the skew.

Timing model against flat timing
--------------------------------

Each corner has a late model, ``lakina_rcd_C_max.lib``, and an early model,
``lakina_rcd_C_min.lib``. Both are flat timing of the final layout with the func
SDC's derates and no uncertainty, each port against each clock at its pin, per
transition. Setup and hold arcs are the same in both. The late model's
clock-to-output is the latest flat arrival and the early model's the earliest.
The arcs hold for the SDC's input driver (``BUFx4_ASAP7_75t_R``) and 4 fF of load.

A top reads the late model as the max library and the early one as the min
library of each corner (``read_liberty -corner C -max`` and ``-min``) and
propagates its clocks. The models hold no port delays and no exception that names
a port, so the chip restates the reset bounds and scan cuts. ``reg_wdata[31]``
has no arc.

``make views-compare`` times every arc of both models in a small top and flat, at
the SDC's 4 fF on every output and again at 20 fF, and fails where a model is better
than flat timing by more than 0.01 ps at either load, or where an arc exists on one
side only. ``make views-compare-bad`` must see it reject the model that
``write_timing_model`` gives alone, a setup arc 1 ps short, and a late model whose
``cb_valid`` arc keeps its 4 fF delay at 20 fF.

.. include:: model_compare.rst

Each output delay table of both models is built from flat timing, with derates, at
every load point of the table and at the middle of each segment, with the ends moved
outward by the bend seen there, so that interpolation stays on the safe side. On the
2.0 layout this cost at most 0.35 ps (late) and 9.30 ps (early, ``scan_out[30]``) at
20 fF. A comparison at 10 fF on the same layout (runs/rc20.rst) found no unsafe arc
and cost at most 7.97 ps late and 15.27 ps early, both on the scan outputs, next to
the 4 fF point, where the flat delay stays level and then rises. Between the sampled points
the safety is a bound that assumes one bend per segment, not a proof. The output
transition tables and the clock-tree arcs are as ``write_timing_model`` writes them,
and an input driven slower than the SDC assumes is timed flat.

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
``rrst_n``     data path, register file, both FIFO sides              12 ns
``crst_n``     both FIFO sides and the byte port                      8 ns
``regrst_n``   register port front end                                24 ns
=============  =====================================================  =======

The ``crst_n`` and ``regrst_n`` lengths follow from four edges of the slowest clock
that each clears. The ``rrst_n`` length follows from the register handshake, so that a
request acknowledged as the reset asserts is not served again after it. The
specification derives them (section Resets). What each reset does alone is given in
:doc:`interface`.

Power
-----

The chip joins the block's grid on M9. The block has 17 VDD and 17 VSS straps on M9,
1.6 um wide and interleaved, each net at a 10.8 um pitch across the die. The 13
western straps of each net run the full height (119.1 um), and the four below the
keep-out stop south of it (79.2 um). The chip's grid must contact every strap.

Static drop was analysed by ``signoff-rc20`` at TT (0.7 V) with the block fed over the
full length of every M9 strap. The block's own drop is 1.70% on VDD (11.9 mV, worst at
an SRAM of the normal detector) and 1.36% on VSS (9.5 mV), so of the 2% per rail that
the two levels share, the chip may drop at most 0.30% (2.1 mV) on VDD and 0.64%
(4.5 mV) on VSS up to those straps. Release 1.1 left the chip 0.44% and 0.76%. Feeding
the straps at points rather than along their length raises the block's own drop, and
that case was not analysed.

The power behind the drop is 85.8 mW at TT on the testbench's sustained workload
(``signoff-rc20``): the configuration written through the register port, then 16
back-to-back sectors of 256 bytes with a sample pair on every rclk cycle at 1.0526 ns
and a baseline shift in four of them, with ``cb_ready`` held high, simulated on the
final netlist. Sign-off counts 60.0 mW of it in the 15 SRAMs, but only 17.2 mW of that
are the requirements' SRAM figures. The sign-off command adds each given figure to the
power that the kit's SRAM Liberty views already give the same instance. Those views
charge a fixed energy on every edge of an SRAM clock pin and 0.129 mW of leakage,
whatever the size of the SRAM, which adds 42.8 mW at 950 and 800 MHz. The SRAMs are
therefore counted twice.

==========  =====  ===================  ==================  =====================
SRAM        count  requirements (mW)    kit views (mW)      sign-off total (mW)
==========  =====  ===================  ==================  =====================
128x64      8      12.0                 21.7                33.7
256x34      2      2.4                  5.4                 7.8
64x28       4      2.0                  10.8                12.8
32x46       1      0.8                  4.8                 5.6
total       15     17.2                 42.8                60.0
==========  =====  ===================  ==================  =====================

For a chip power budget we use 43.0 mW: the 25.8 mW of standard cells and wires from
the same run and the 17.2 mW that the requirements give for the SRAMs (release 1.1:
40.4 mW, of which 23.2 mW in cells and wires). Leakage is 2.0 mW at TT, with 1.7% of
the cells in SLVT. The static drop above was analysed at the full 85.8 mW, so it is
pessimistic. Both power figures are estimates, because they rest on the given SRAM
figures and on the typical corner only. The kit view figures are from the sign-off
run's per-instance power table.

Spare cells
-----------

Release 2.0 carries spare cells for a later metal-only ECO, in 38 clusters on a
21.6 um grid over the standard-cell area outside the keep-out: 456 spares and 38 tie
cells, 494 cells in all. Each cluster holds:

=========================  =====
cell (LVT)                 count
=========================  =====
``NAND2x1``, ``NOR2x1``    2 each
``INVx2``                  2
``BUFx4``, ``XOR2x1``      1 each
``AOI22x1``, ``OAI22x1``   1 each
``AO22x1``                 1
``SDFHx1`` (scan flop)     1
``TIELOx1``                1
=========================  =====

The tie cell holds every spare input low, the spare flop's clock included. The spares
are dont_touch, outside the scan chains and outside the fill, and the flow lists each with its place in
``build/flow/spares.txt``. A metal-only ECO clears dont_touch on a spare and its tie
net, reconnects its pins, and hangs a spare flop's clock on the nearest leaf of its
domain. The chip sees no pin or function of them. The netlists hold them as tied
cells, and they add no arc to the timing models.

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
netlist whose pulse gates are plain AND gates. The fast clocks run at 950 and 800 MHz.
On the 2.0 netlist of ``rc20`` it printed::

   [+pulses=1] OCC rclk controller: 20 capture pulses, first 20.031 to 20.997 ns (19.0 to 19.9 cycles) after the scan_en fall
   [+pulses=1] OCC cclk controller: 20 capture pulses, first 23.778 to 24.939 ns (19.0 to 20.0 cycles) after the scan_en fall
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
``lakina_rcd_SS_max.lib``, ``TT``,     late models: ``write_timing_model`` for pins and
``FF``                                 tables, one session per corner, filled by
                                       scripts/model_bounds.py with flat port arcs
``lakina_rcd_SS_min.lib``, ``TT``,     early models from the same session
``FF``
``sdc/func.sdc``, ``shift``,           ``write_sdc``, one session per mode, with the port
``capture``                            budgets resolved against the layout's clock arrival
=====================================  =====================================================

``make views-check`` loads each view once, in a session of its own: the abstract in
OpenROAD, the GDS in KLayout, each corner's late and early model, read as max and min library, with the abstract in a small top that
instantiates the block, both netlists linked against the kit's cells and the SRAM
views, each mode SDC on the logical netlist with no unmatched object, and each SPEF on
the logical netlist. The Liberty models list ``VDD`` and ``VSS`` as plain inputs, and
the kit's SRAM Liberty views have no supply pins, so the power-aware netlist is linked
with the SRAMs from their LEF.
