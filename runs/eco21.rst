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
The clear select ``_39343_``, which passes the address decode, reached the flop 40 ps
inside its hold window on the same layout (an STA session of our own with the
sign-off extraction, not sign-off's figure).

Nets routed again
-----------------

``scripts/eco_rerouted.py`` compares the wiring of every net in the sign-off command's
DEF of the start and of the final layout. 94 nets differ: the 30 that the ECO changed,
and 64 that the router routed again on its own. 35 of those are clock nets that carry
the non-default rule of the tree's root and trunk (``rclk_domain``, ``cclk``,
``sclk``, the ``clknet_0_*`` nets, the cclk delay chain and a few trunk levels),
which the detailed router redrew although none of their pins changed, and 29 are
signal nets, most of them beside the new wires, that its repair passes ripped up. No cell or clock cell
moved, and the frozen clock tree check passed. Holding those nets would need them
turned into special nets in a scratch session from the DEF, with the new wiring
spliced back. That was not done.

What followed
-------------

The second plan (``eco21b``) sets bit 0 of ``ID`` in the front end's
``reg_rdata_q[0]`` on regclk, builds bit 14 as one AO22, takes the write data bit
after the 2.0 hold buffers (``net8590``) and passes the clear term through an XOR2
and a BUFx4 of the same cluster.
