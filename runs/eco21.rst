eco21: first rewiring of the 2.0 spares for TA_SEEN
===================================================

The first run of the release 2.1 ECO, on the 2.0 layout that make rebuilds
(``build/flow/7_eco``, byte for byte the layout of ``rel20``), with the spare netlist
of the first ECO plan: the ``ID`` bit ORed onto the D net of ``rdata_q[0]`` by an AO22
in cluster 5, bit 14 onto ``rdata_q[14]`` by an inverter and two NAND2, and the write
data bit of the clear taken from the QN of ``u_regs.u_port.wdata_q[14]_reg`` through
an inverter (``eco/r2.1/taps.tsv`` and ``flow/eco_spares.tcl`` at commit 49e412a).

Stages
------

=======================  ==========  ==============================================
stage                    time        result
=======================  ==========  ==============================================
tap check                13 s        12 roles, 0 mismatched
ECO stage (8_spares)     103 s       12 spares in clusters 5, 6 and 7, 30 nets
                                     changed, no cell added, moved or resized
ECO route                2,366 s     251, 82, 76, 11, 11, 0 markers, one attempt
=======================  ==========  ==============================================

The detailed router read the whole die, as in the 2.0 ECO stage, and spent its time
on pin access and on the repair passes over the die.

Sign-off, layout and timing only
--------------------------------

The RTL patch was not written yet, so the function, equivalence and deck checks were
not run. ``signoff run signoff/lakina_rcd_950_r2_1.toml -D flow=build/r2.1/eco21a
--only frozen,placement,routing,parasitics,slack,clocks,electrical -j 5``
(``signoff-eco21``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 47 s
   PASS  frozen       6 of 6 items passed, 206 s
   FAIL  slack        58 of 63 items passed, 492 s
           fail setup/func/SS: -0.002395 ns (at least 0), u_regs.u_port.addr_q[0]_reg/QN to u_regs.u_file.rdata_q[0]_reg/D; 2 of 11900 endpoints miss, by 0.003704 ns in all
           fail hold/shift/FF: -0.059392 ns (at least 0), u_regs.u_port.wdata_q[14]_reg/QN to spare_6_11/D; 1 of 17541 endpoints miss, by 0.05939 ns in all
   PASS  routing      5 of 5 items passed, 611 s
   PASS  clocks       27 of 27 items passed, 1205 s
   SIGNOFF FAIL lakina_rcd_950_r2_1 (not signed off): 6 passed; failed: slack

The frozen check counted 0 cells added, removed, resized or moved, and 92 nets routed
again. Setup missed in func and capture at SS on the two read data bits, and hold
missed in shift at SS, TT and FF on the new flop, as review findings G1 and G2
foresaw:

=============================  ============  ===========  =============================
endpoint                       2.0 (ps)      eco21 (ps)   cause
=============================  ============  ===========  =============================
``rdata_q[0]/D`` setup, SS     +55.4         -2.4         AO22 and 31 um of wire
``rdata_q[14]/D`` setup, SS    +62.7         -1.3         inverter, two NAND2, load
``spare_6_11/D`` hold, shift   (new)         -59.4        write data bit without the
FF                                                        2.0 hold buffers
=============================  ============  ===========  =============================

In shift, sclk reached ``wdata_q[14]`` at 76.6 ps and the new flop at 198.8 ps at FF,
through the rclk controller, and the three gates gave 31 ps after the flop's 42 ps.
The clear select ``_39343_``, which passes the address decode, met hold at the flop
by 40 ps on the same layout (an STA session of our own with the sign-off extraction
and no derates, not sign-off's figure).

Nets routed again
-----------------

``scripts/eco_rerouted.py`` compares the wiring of every net in the sign-off command's
DEF of the start and of the final layout. 94 nets differ: the 30 that the ECO changed,
and 64 that the router redrew although none of their pins changed. 35 of those are
clock nets that carry the non-default rule of the tree's root and trunk
(``rclk_domain``, ``cclk``, ``sclk``, the ``clknet_0_*`` nets, the cclk delay chain
and a few trunk levels), and 29 are signal nets. No cell or clock cell moved, and the
frozen clock tree check passed. Holding those nets would need them turned into special
nets in a scratch session from the DEF, with the new wiring spliced back. That was not
done.

eco21b: the second plan
-----------------------

The second plan sets bit 0 of ``ID`` in the front end's ``reg_rdata_q[0]`` on regclk,
builds bit 14 as one AO22 after the D net of ``rdata_q[14]``, takes the write data bit
after the 2.0 hold buffers (``net8590``) and passes the clear term through the XOR2
and the BUFx4 of cluster 6 (commit 10be132). The ECO stage took 105 s and used 13
spares, the route 2,423 s with 240, 83, 73, 11, 11 and 0 markers in one attempt.

``signoff run signoff/lakina_rcd_950_r2_1.toml --only frozen,placement,macros,grid,
routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions -j 7`` (``signoff-eco21b``), stopped in its DRC deck once the slack was
read:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  electrical   19 of 19 items passed, 280 s
   FAIL  slack        61 of 63 items passed, 281 s
           fail setup/func/SS: -0.002411 ns (at least 0), u_regs.u_port.addr_q[1]_reg/QN to u_regs.u_file.rdata_q[14]_reg/D; 1 of 11900 endpoints miss, by 0.002411 ns in all
           fail setup/capture/SS: -0.002411 ns (at least 0), u_regs.u_port.addr_q[1]_reg/QN to u_regs.u_file.rdata_q[14]_reg/D; 1 of 11948 endpoints miss, by 0.002411 ns in all
   PASS  routing      5 of 5 items passed, 491 s
   PASS  clocks       27 of 27 items passed, 584 s

Hold in shift was met, and ``rdata_q[0]`` kept its 2.0 slack. Bit 14 still missed by
2.4 ps. The worst path runs from ``addr_q[1]`` through the target tables' sign bit
into the B2 input of the AO32 that drives the D net (0.925 ns), and the AO32 with its
two new loads and 23 um of wire took 55.6 ps and the AO22 44.6 ps. On the same
extraction, in an STA session of our own, the paths through the AO32's inputs had:

=========  ============================================  ==========
input      term                                          slack (ps)
=========  ============================================  ==========
A1         ``serve``                                     +624
A2         select, high for STATUS                       +500
A3         register term (``t_on``, ``gap_limit``, ...)  +177
B1         hold of the old value                         +676
B2         target tables' sign bit                       -2.4
=========  ============================================  ==========

The AO32 gives ``serve & A2 & A3 | B1 & B2``. A2 was high whenever the address was
``STATUS`` in the tap check's draws, so ``A3 | (hit_status & seen)`` in place of A3
gives the 2.0 function ORed with ``serve & hit_status & seen``. The equivalence check
on the final netlist decides it.

eco21c: the third plan, signed off
----------------------------------

The third plan moves the AO22 of bit 14 onto the AO32's A3 input and leaves the D net
of ``rdata_q[14]`` as 2.0 has it (commit f12b004). The tap table then names the A3 pin
of the cell that drives ``rdata_q[14]/D`` and no longer ``serve``. ``make signoff-r2.1
SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran the frozen-table and tap checks, the
sign-off command, the views with their checks and the own checks in one call.

=======================  ==========  ==============================================
stage                    time        result
=======================  ==========  ==============================================
tap check                15 s        12 roles, 0 mismatched; bad table rejected
ECO stage (8_spares)     76 s        13 spares, 31 nets changed, no cell changed
ECO route                2,045 s     209, 80, 74, 11, 11, 0 markers, one attempt
=======================  ==========  ==============================================

``signoff run signoff/lakina_rcd_950_r2_1.toml -j 12 --record`` (``signoff-eco21c``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   19 of 19 items passed, 186 s
   PASS  slack        63 of 63 items passed, 198 s
   PASS  corners      14 of 14 items passed, 217 s
   PASS  bench        18 of 18 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  frozen       6 of 6 items passed, 241 s
   PASS  design       14 of 14 items passed, 241 s
   PASS  crossings    15 of 15 items passed, 252 s
   PASS  macros       19 of 19 items passed, 321 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  constrained  26 of 26 items passed, 498 s
   PASS  clocks       27 of 27 items passed, 498 s
   PASS  exceptions   3 of 3 items passed, 498 s
   PASS  sdc          32 of 32 items passed, 498 s
   PASS  rtl          7 of 7 items passed, 592 s
   PASS  routing      5 of 5 items passed, 599 s
   PASS  power        5 of 5 items passed, 624 s
   PASS  gatesim      24 of 24 items passed, 649 s
   PASS  ir           2 of 2 items passed, 756 s
   PASS  drc          3 of 3 items passed, 777 s
   PASS  mutants      2 of 2 items passed, 793 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lakina_rcd_950_r2_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check reads N/A because this run wrote the level's first rows of
runs/signoff.csv. The frozen check counted 0 cells added, removed, resized or moved
and 88 nets routed again. Equivalence with the 2.1 synthesis (48,500 cells) and the
RTL comparison passed, so the rewired spares compute the patched RTL register by
register, the AO32 term of bit 14 included.

=============================  ============  ===========  ===========  ===========
figure                         2.0           eco21        eco21b       eco21c
=============================  ============  ===========  ===========  ===========
setup, worst, SS (ps)          +20.6         -2.4         -2.4         +20.6
``rdata_q[0]/D`` setup (ps)    +55.4         -2.4         +55.4        +55.4
``rdata_q[14]/D`` setup (ps)   +62.7         -1.3         -2.4         +62.9
new flop D hold, shift FF      (new)         -59.4        met          +24.2
hold, worst, FF (ps)           +3.3          -59.4        met          +2.4
nets routed again (frozen)     (new)         92           not read     88
=============================  ============  ===========  ===========  ===========

The worst hold slack moved from +3.3 ps to +2.4 ps at FF, on the scan input of
``u_vd_ta.u_targets.ideal[136]_reg`` (+3.7 ps there in 2.0), far from the ECO. That
path's clock runs through trunk nets that the ECO route redrew.

runs/eco21c_rerouted.txt lists the nets whose wiring text differs between the start
and the final DEF that the frozen check wrote: 90 nets, the 31 that the ECO changed and
59 more. The frozen check counts 88. The release clone's DEFs (run ``rel21``,
runs/release_2_1.rst) give the same 90 nets, and a second reading of them,
runs/rel21_rerouted.txt from ``scripts/eco_rerouted.py`` as it now stands, compares
each net's wiring as a set of segments as well: two of the 59, ``_40805_`` and
``clknet_4_3_0_cclk_domain``, have the same segments as in 2.0, written in another
order. That leaves 88 nets with new wiring, the frozen check's count: the 31 of the
ECO and 57 that the router redrew. Of the 57, 34 are the root and trunk nets of the
clock tree that carry its non-default rule, and 23 are signal nets. The wiring text of the same 23
differed in all three runs (the first two runs were read by text only), and most lie far from the three clusters (for example
``_03286_`` at x = 60 to 65 um, y = 43 to 45 um), so they do not follow from the new
wires. None of them is among the 17 nets whose wires end on a routing tile edge in 2.0.

The cause is the router's reading of the 2.0 clock wiring, not the ECO. Probe
``reroute-null`` (runs/reroute_probe.tcl on the 2.0 layout of ``rel21``, recorded in
runs/release_2_1.rst) ran the ECO route's incremental global route and detailed route
on ``7_eco`` with nothing changed. Its first pass found 72 metal spacing markers, 14 on
M1 and 58 on M2, and every one of them has one of the 34 clock nets as a source: 47
against a supply rail, 24 against another net, one within a single net. The later
passes cleared them, and the result differed from 2.0 in the same 57 nets as
``eco21c`` (52 named by a marker, five more moved in the repair) and in the same two
reorderings. 2.0's own route ended with 0 markers on the same wires.
