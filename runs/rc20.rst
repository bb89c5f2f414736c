rc20: the 2.0 layout, make signoff from a clean clone
====================================================

The first whole build of release 2.0: a clone of commit 8276153 beside the locked
limits, with an empty HOME, and one uninterrupted call of ``make signoff
SIGNOFF_ARGS=--record``. The commits after 8276153 change documents only. A first
clone of commit 355b137 (``pass1``), whose stage inputs are the same, ran beside it up
to the detailed route and was stopped; its databases through ``4_repair`` were byte
for byte those of this run, which also shows that the stages repeat at their thread
counts.

Stages
------

=======================  ==========  ==============================================
stage                    time        result
=======================  ==========  ==============================================
synthesis                174 s       49,591 cells, 778 copy flops kept
floorplan, power grid    37 s        die of release 1.1, 52.72% of the usable core
global placement         256 s       494 spares in 38 clusters
placement                202 s       +9.7 ps rclk, ideal clocks, 5% OCV (pass1-place)
clock tree               120 s       controller flops midway (below)
repair after the tree    496 s       1,941 hold buffers; setup met at its 15 ps margin
global route             598 s       0 overflow, 353,518 um; 124 hold buffers
detailed route           3,602 s     14,447, 1,911, 1,120, 15, 1, 1, 0 markers
fill                     46 s        every spare in place and tied
ECO on the extraction    217 s       27 hold buffers, 1 slew buffer
ECO route                2,600 s     2,122, 263, 145, 1, 0 markers, one attempt
=======================  ==========  ==============================================

The tree stage lined the controllers' own flops up between their domain's arrivals::

   CTS u_occ_rclk: 1 delay buffers taken off its own flops' chain, 14 left, flops 11.9 ps after the domain's func mean and 14.9 ps before its capture mean
   CTS u_occ_cclk: 2 delay buffers taken off its own flops' chain, 7 left, flops 34.7 ps after the domain's func mean and 39.7 ps before its capture mean

On the sign-off command's extraction of the routed and filled layout (``6_final``),
the ECO stage read, with the flow SDC and 5% OCV: rclk +21.4 ps at SS (the TA
detector's metric copy ``u_vd_ta.u_acs.g_bfly[1].u_bfly.pm_copy_q[1]``), the
request-word bound +20.6 ps against the flow's 1,027.6 ps, cclk +45.2 ps, and hold met
at SS. At FF, two hold endpoints were inside the flow's margins (-0.1 and -0.5 ps);
the stage added 27 hold buffers and one for slew. ``scan_in[31]`` counted from
``u_regs.u_port.reg_rdata_q[27]_reg/CLK``, a flop of the register domain.

Every stage from global placement on found all 494 spares in place and tied, moved by
legalization at most 2.16 um. The cells of every unit lie within 20.6 um of a cluster.

Sign-off
--------

``signoff run signoff/lakina_rcd_950.toml -D flow=build/flow -D layout=build/flow/7_eco
-j 8 --record`` inside the same make call (``signoff-rc20``):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 441 s
   PASS  electrical   19 of 19 items passed, 434 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  mutants      2 of 2 items passed, 1410 s
   SIGNOFF PASS lakina_rcd_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==========================================================
figure                            ``signoff-rc20``
================================  ==========================================================
setup, func and capture, SS       +20.6 ps, ``u_vd_ta.u_acs.g_bfly[1].u_bfly.pm_copy_q[28]``
                                  to ``pm_copy_q[10]``
setup, func TT / FF               +221.5 / +320.0 ps (``cb_ready`` to the FIFO read side)
hold, SS / TT / FF                +20.7 / +9.6 / +3.3 ps, the same in every mode
recovery, every mode, SS          +907.0 ps
slew, capacitance                 0 pins over; worst 282.4 ps (SS), 18.8 fF (FF)
static drop                       1.70% VDD (11.9 mV), 1.36% VSS (9.5 mV)
workload power                    85.8 mW at TT (59.97 mW of it in the SRAMs)
placed cells, cell area           50,508, 7,079.7 um2, 52.9% of the usable core
wire length                       271,130 um, 0 router markers, 0 DRC markers
mutants, coverage                 28 of 30 and 19 of 20; 100% of lines and branches
================================  ==========================================================

The plan's ACS budget expected about +30 ps on the loop before the flow's margin; the
extracted loop ended at +20.6 ps, the TA detector's, as review finding F7 expected.
The plan's power and drop estimates (86.6 mW, 1.71%) came within 1%.

Views and own checks
--------------------

In the same make call, ``make views`` wrote the abstract, both netlists, the SPEF of
each corner, a late and an early Liberty model per corner and the mode SDCs, and
``make views-check`` loaded each once (``VIEWS CHECK PASS: 13 loads of build/flow/views``)
and rejected its six bad inputs. ``make views-compare`` then passed at both loads, and
its bad inputs were rejected::

   MODEL AT 4 fF: 2106 arcs, 0 unsafe, least margin +0.00 ps; late over flat up to 0.00 ps, flat over early up to 0.00 ps
   MODEL AT 20 fF: 924 arcs, 0 unsafe, least margin +0.00 ps; late over flat up to 0.35 ps, flat over early up to 9.30 ps
   MODEL COMPARE PASS: every arc of SS TT FF at or beyond flat timing at 4 and 20 fF (tolerance 0.01 ps)
   VIEWS COMPARE BAD INPUT PASS: the frame model, the shifted setup arc and the flattened load slope rejected

The own checks were run on the same layout beside the make call (``make -k own-checks
OWN=build/own_early`` in the clone):

=====================  ==================================================================
check                  result
=====================  ==================================================================
scan shift             PASS, 32 chains, 5,622 flops, 370 shift cycles; rclk chains 180 to
                       181 flops (0.6% apart)
scan bad inputs        stopped on the good input: ``netlist scan flop spare_8_11 is in no
                       chain`` (the 38 spare flops, outside the chains by design)
clock controllers      PASS, 20 handoffs with one and with two pulses on each controller
                       at 1.0526 ns; bad inputs rejected
four-state run         PASS, and its bad input rejected
clock tree             PASS, 0 misses; bad inputs caught
SLVT share             PASS, 834 of 50,508 placed cells (1.7%); bad input rejected
targets                every target met but the start utilization, listed as open;
                       self-test 11 of 11
=====================  ==================================================================

The chain script now takes a spare flop outside the chains when all four of its inputs
are on its cluster's tie net, and reports it otherwise (``spare scan flop spare_3_11 is
in no chain and has SE untied`` with one input moved, and all 38 with the prefix
switched off). With it, the bad-input run on this layout's netlist rejected 4 of 4
(wrong parity, broken chain in the shift and in the check, bad report). The make call
of the clone, which carries the old script, ends failed on that target.

Skew and insertion from the pin, extracted, SS (the own clock check):

=====  =======  ==========  ================
clock  mode     skew (ps)   insertion (ps)
=====  =======  ==========  ================
rclk   func     61.1        307.5
rclk   shift    61.0        324.4
rclk   capture  61.1        336.2
cclk   func     40.4        187.1
cclk   shift    11.2        214.9
cclk   capture  21.1        207.7
=====  =======  ==========  ================

cclk's worst skew fell from 70.8 ps (capture, release 1.1) to 40.4 ps (func), as lining
the controller's flops up between the two arrivals intended. rclk's skew rose from 41.0
to 61.1 ps and its capture insertion from 311.4 to 336.2 ps, 13.8 ps inside the limit,
with 214 more flops, most of them the metric copies behind the metric clock gates.

The own clock check's sink table (``build/own_early/clock/capture_SS.tsv``) shows where
the spread comes from. Of the 5,438 rclk sinks, the latest 428 (over 335 ps at the pin,
8%) are all but four the flops of the normal detector's four butterflies, metric
copies included, whose leaf clock slew reaches 39 ps against a median of 22 ps. The
earliest 1% are register-file flops at 286.7 ps. The butterflies are the densest flop
field of the die, and the copies doubled it, so the tree builder gives them long and
heavily loaded leaves. How much of the spread falls inside the loop, launch against
capture, was not measured; the worst setup path is the TA detector's loop (+20.6 ps),
not the normal detector's. The 80 ps and 350 ps targets are met, and no change to the
tree was made for release 2.0.

=======  ==========  ==================================  ==========
share    arrival     sinks                               leaf slew
=======  ==========  ==================================  ==========
first    286.7 ps    ``u_regs.u_file`` flops             13.3 ps
median   316.3 ps                                        22.2 ps
latest   347.8 ps    ``u_vd_normal.u_acs`` butterflies   up to 39.1 ps
=======  ==========  ==================================  ==========

Arrivals in this table include the clock port's driving cell (11.6 ps); the insertion
above does not.

Model comparison at 10 fF
-------------------------

After the release build, ``make -j 3 views-compare VIEWS_COMPARE_LOAD=10
VIEWS_CHECK=build/views_check10`` in this clone compared the same models with flat
timing at 4 and 10 fF, the middle of the load range that the 20 fF comparison leaves
unsampled::

   MODEL AT 4 fF: 2106 arcs, 0 unsafe, least margin +0.00 ps; late over flat up to 0.00 ps, flat over early up to 0.00 ps
   MODEL AT 10 fF: 924 arcs, 0 unsafe, least margin +0.01 ps; late over flat up to 7.97 ps, flat over early up to 15.27 ps
   MODEL COMPARE PASS: every arc of SS TT FF at or beyond flat timing at 4 and 10 fF (tolerance 0.01 ps)

The largest margins are on the scan outputs at SS (``scan_out[27]`` late,
``scan_out[30]`` early), as on release 1.1 (15.8 ps early at 10 fF). The bytes and
register outputs stay within 1.3 ps. The bad inputs were not run at 10 fF.
