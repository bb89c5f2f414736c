ECO plans
=========

Release 2.1 metal-only ECO
--------------------------

Release 2.1 adds the sticky status bit ``TA_SEEN`` (``STATUS[14]``) for the drive
firmware's defect log and changes ``ID`` to 0x52434403 (:doc:`interface`, section
Changes of release 2.1). It goes in as a metal-only ECO on the signed-off layout of
release 2.0. The base layers are taken as fixed, as after a mask order: every cell of
2.0, its master, place and orientation, and the fill stay as they are. The function is
built from the spare cells that 2.0 placed for this, and only the wires and vias on M1
to M7 of the nets whose pins change are drawn again.

Sources
~~~~~~~

The 2.0 RTL, bench and stage scripts stay as they are, so that make keeps rebuilding
the 2.0 layout from them, and the locked bench still equals tb/. The change is held in
eco/r2.1/:

==================  ==================================================================
file                contents
==================  ==================================================================
``rtl.patch``       the set term in ``rcd_fifo_write``, the wider sticky register and
                    its read in ``rcd_reg_file``, the ports between them, bit 0 of
                    ``ID`` in the front end ``rcd_reg_port``
``tests.patch``     top-level testbench cases, four-state run, unit benches
``model.patch``     reference model and its unit test
``design.json``     the design description of 2.1, naming the patched copy
``taps.tsv``        the 2.0 nets that the spares read
==================  ==================================================================

``make r2.1-sources`` copies rtl/, tb/, tests/, model/ and scripts/ to
``build/r2.1/src`` and applies the three patches there. The patched RTL is synthesized
with the 2.0 script and settings into ``build/r2.1/flow/1_synth.v``, which the
equivalence check compares the rewired layout with.

Logic
~~~~~

The RTL patch describes the function, and the spares build the same function per
register. Three terms are needed:

* the set, ``count_we & (entry_ta != 0)`` in the FIFO write side: a cycle in which the
  byte count of ``TA_BYTES`` adds at least one flagged byte;
* the register, cleared by the register file's synchronous reset, loaded with
  ``set | (seen & ~(clear_sel & wdata[14]))``;
* the reads: ``STATUS`` returns the register in bit 14, and ``ID`` gains bit 0.

The read data register ``rdata_q`` of the register file loads only in a cycle that
serves a request. In 2.0 the last gate of ``rdata_q[14]``'s D net is an AO32 that
gives ``serve & select & term | hold & sign``: the register term of bit 14 (from
``TA_THRESH``, ``GAP_LIMIT``, ``DROP_COUNT`` and ``ID``) under ``serve`` and a select
that is high for every register outside the target tables, or the held value and the
target tables' sign bit. The new bit joins the register term, as ``term |
(hit_status & seen)``, so the AO32 ORs ``serve & hit_status & seen`` onto bit 14.
``STATUS`` read 0 in bit 14 before, so the term is exact. The D net itself has 63 ps
left on the request-word bound through the sign bit, and the register term 177 ps
(review finding G2 and runs ``eco21b``). Bit 0 of ``ID`` is set one register
later, in the front end's ``reg_rdata_q[0]`` on regclk, as ``load & id_sel``, where
``load`` is the front end's own load enable (its reset and ``done``). The request
address is held through the handshake, so the decode is the one that the register file
served. ``rdata_q[0]`` has 55 ps left on the request-word bound in 2.0, less than one
more gate and its wire, and ``reg_rdata_q[0]`` has the 5 ns period (review finding G2).
The RTL patch puts the bit there too.

The spare flop (``SDFHx1``) has no reset pin and one output, ``QN``. It stores the
bit itself, so that the equivalence check matches it to the RTL register without an
inversion, and the logic reads its complement ``seen_n``. The spare types are NAND2,
NOR2, INV, BUF, AOI22, OAI22, AO22, XOR2 and SDFH, with no tie-high cell. An AO22
with its inputs paired serves as an OR, an AOI22 so paired as a NOR, and an XOR2 with
one input left on the tie net as a buffer.

In scan shift the request words and the decodes come from regclk flops that sclk
reaches about 80 ps before the rclk flops at FF, and 2.0 pads those paths with hold
buffers (review finding G1). The write data bit is therefore taken after 2.0's hold
buffers of ``wdata_q[14]``, and the clear term passes the XOR2 and the BUFx4 of the
cluster before it reaches the register's next value.

=================== ======  ==================================================  =======
net                 cell    function                                            cluster
=================== ======  ==================================================  =======
``eco21_flag01``    NAND2   ``flag0_n`` NAND ``flag1_n``, entry_ta[1:0] != 0    7
``eco21_none01``    INV     entry_ta[1:0] == 0                                  7
``eco21_set_n``     AO22    ``count_we_n | (none01 & flag2_n)``, not the set    7
``eco21_seen_p``    INV     the register's value                                6
``eco21_clear_n``   NAND2   not ``clear_sel & wdata14``                         6
``eco21_clear_d1``  XOR2    ``clear_n`` (second input tied low), hold delay     6
``eco21_clear_d2``  BUF     ``clear_n``, hold delay                             6
``eco21_hold_n``    NAND2   not ``seen & ~(clear_sel & wdata14)``               6
``eco21_seen_d``    AOI22   ``~(reset | (set_n & hold_n))``, the next value     6
``eco21_seen_n``    SDFH    QN of the register (D = ``seen_d``)                 6
``eco21_seen_rd``   NOR2    ``~(status_sel_n | seen_n)``, hit_status & seen     6
``eco21_read14``    AO22    2.0 register term of bit 14 OR ``seen_rd``          6
``eco21_read0``     AO22    2.0 D of ``reg_rdata_q[0]`` OR ``load & id_sel``    5
=================== ======  ==================================================  =======

``entry_ta`` is at most 4, so its three bits are all 0 exactly when no flagged byte is
counted, and ``eco21_set_n`` is 1 unless ``count_we`` is high with a flagged byte.
``eco21_read14`` takes over the A3 pin of that AO32 (``_82575_``), and
``eco21_read0`` the D pin of ``reg_rdata_q[0]``, so the 2.0 nets that fed those pins
now feed only the new cells, and no 2.0 cell is left without a load. Thirteen of the
456 spares are used, with no OAI22.

Tapped nets
~~~~~~~~~~~

The nets are found by their function. ``scripts/eco_taps.py search`` simulates every
net of the 2.0 netlist (``build/flow/7_eco.v``) from random register and port values
with the cells' Liberty functions, writes each role's reference from the RTL over the
stored values of named registers, and lists every net that equals a reference or its
complement in sixteen draws of 512 patterns, in which the request address runs through
every word and dwells on the decoded ones. Each role has one match or its complement,
except the reset (sixteen copies in the reset tree) and the write data bit (the
copies along its hold buffers). Two roles are pins rather than functions: the D net of
``reg_rdata_q[0]`` and the A3 input of the cell that drives ``rdata_q[14]/D``. For the reset
the table takes the copy whose driver lies nearest the cluster, and for the write data
the last copy of the hold chain that has the bit's own polarity. ``make`` checks the
table against the netlist before the ECO stage (``eco_taps.py check``) and fails on a
mismatch; a table with ``front_load`` and ``id_sel`` swapped is rejected (``make
r2.1-taps-bad``).

================  ============  ================================================  ==========
role              2.0 net       function                                          driver
================  ============  ================================================  ==========
``count_we_n``    ``_43702_``   not ``count_we`` of the FIFO write side            NAND2
``flag0_n``       ``_43718_``   not ``entry_ta[0]``                                FIFO write
``flag1_n``       ``_43712_``   not ``entry_ta[1]``                                FIFO write
``flag2_n``       ``_43721_``   not ``entry_ta[2]``                                FIFO write
``wdata14``       ``net8590``   ``req_wdata[14]`` after 2.0's hold buffers         hold8590
``clear_sel``     ``_39343_``   ``write & hit_status``, the sticky bits' clear    AND3
``reset``         ``net6797``   not ``rst_n`` of the register file                buffer
``status_sel_n``  ``_40349_``   not ``hit_status``                                NAND2
``read14_term``   ``_40345_``   A3 input of the AO32 that drives                  INV
                                ``u_regs.u_file.rdata_q[14]_reg/D``
``id_sel``        ``_40214_``   ``req_addr`` is 0x00F                             INV
``front_load``    ``_10062_``   ``reg_rdata_q`` loads (front end reset and done)  front end
``front_read0``   ``_09313_``   D net of ``u_regs.u_port.reg_rdata_q[0]_reg``      OAI22
================  ============  ================================================  ==========

Spares and distances
~~~~~~~~~~~~~~~~~~~~

The ECO stage puts each group of cells in the nearest cluster that still holds a free
spare of every type that the group needs, measured from the mean of the drivers and
pins that it joins. The register group goes first, then the bit 0 read, then the set,
whose anchor includes the register's cluster. The bit 0 group lands in cluster 5,
because cluster 6's AO22 serves bit 14, and its 31 um of wire sit on a regclk path.
Distances are Manhattan, centre to centre, on the 2.0 placement, to the driver of each
input net and to the farthest load of the output net.

==================  ==========  =======  ==============================================
net                 spare       cluster  distances (um)
==================  ==========  =======  ==============================================
``eco21_flag01``    spare_7_0   7        ``flag0_n`` 14.9, ``flag1_n`` 14.6
``eco21_none01``    spare_7_4   7        1.6, output 2.3
``eco21_set_n``     spare_7_9   7        ``count_we_n`` 18.2, ``flag2_n`` 18.1,
                                         output 22.7 (cluster 6)
``eco21_seen_p``    spare_6_4   6        flop 3.4, output 1.4
``eco21_clear_n``   spare_6_0   6        ``clear_sel`` 8.8, ``wdata14`` 13.9
``eco21_clear_d1``  spare_6_10  6        4.8, output 2.8
``eco21_clear_d2``  spare_6_6   6        2.8, output 1.7
``eco21_hold_n``    spare_6_1   6        1.4 and 1.7, output 2.2
``eco21_seen_d``    spare_6_7   6        ``reset`` 3.8, ``eco21_set_n`` 22.7,
                                         output 2.6
``eco21_seen_n``    spare_6_11  6        clock leaf buffer 4.3, scan enable 7.2,
                                         chain neighbours 0.8
``eco21_seen_rd``   spare_6_2   6        ``status_sel_n`` 14.7, flop 4.5
``eco21_read14``    spare_6_9   6        ``read14_term`` 10.5, output 11.6
                                         (``_82575_``)
``eco21_read0``     spare_5_9   5        ``front_read0`` 30.8, ``front_load`` 31.5,
                                         ``id_sel`` 24.4, ``reg_rdata_q[0]`` 31.5
==================  ==========  =======  ==============================================

Clock and scan
~~~~~~~~~~~~~~

The flop ``spare_6_11`` joins scan chain 23, one of the fifteen rclk chains of 180
flops, between ``u_regs.u_file.drop_count_q[9]_reg`` and
``u_regs.u_file.ta_bytes_q[12]_reg``, which lie 0.8 um from it. The script takes the
position, among the shortest rclk chains and between two ungated flops, that adds
least wire (0.3 um here). Its scan enable is the net of the flop after it. The rclk
chains are then 180 and 181 flops long, as in 2.0 but with chain 23 at 181. The chain
list is written again for the shift simulation, with the parity of each flop.

Its clock pin joins ``clknet_leaf_118_rclk_domain_regs``, the ungated rclk leaf of
that next flop, 4.3 um from the leaf buffer. The shift path into the next flop has no
skew of its own then. The leaf gains one clock pin and a few um of wire. On the
extracted 2.1 layout its 25 other flops arrive -0.9 to +1.6 ps from their 2.0 times
in every mode and corner, the new flop arrives at 317.9 ps in capture at SS (318.1 ps
for the leaf's latest), and rclk keeps 61.0 ps of skew and 336.2 ps of insertion
from the pin (own clock tables of ``eco21c`` against ``rel20``). The flop is the only new sink of the clock
tree and the only exception in the ``[frozen]`` table. No clock cell changes.

Timing
~~~~~~

The budget is the 2.0 slack of the paths that the new cells extend, from the sign-off
of ``rc20``: 254 ps at SS from the FIFO pointers through ``count_we_n`` into the count,
177 ps on the register term of ``rdata_q[14]``, and 4.8 ns into ``reg_rdata_q[0]`` on
regclk. The ECO stage's own report times the changed nets on global-route estimates
with a clock latency of its own, so it is an estimate only (review finding G3). The
figures below are the sign-off command's, on its extraction of the routed 2.1 layout
(run ``eco21c``, runs/eco21.rst), with 5% OCV.

======================================  ==========  =====  ==========  ==========
new or changed path                     check       mode   2.0 (ps)    2.1 (ps)
======================================  ==========  =====  ==========  ==========
FIFO pointers to ``spare_6_11/D``       setup, SS   func   (new)       +210.4
FIFO pointers to ``ta_count_q[0]/D``    setup, SS   func   +254.2      +227.9
``addr_q`` to ``rdata_q[14]/D``         setup, SS   func   +62.7       +62.9
``addr_q`` to ``rdata_q[0]/D``          setup, SS   func   +55.4       +55.4
``wdata_q[14]`` to ``spare_6_11/D``     hold, FF    shift  (new)       +24.2
``spare_6_11`` loop to its D            hold, FF    func   (new)       +44.4
chain 23 into ``spare_6_11/SI``         hold, FF    all    (new)       +18.6
``spare_6_11`` into next flop's SI      hold, FF    all    (new)       +21.3
======================================  ==========  =====  ==========  ==========

The scan path in ``drop_count_q[9]`` to ``ta_bytes_q[12]`` had +47.1 ps of hold at SS
in 2.0 as one hop. It is now two hops on the same leaf, each +49.8 and +51.4 ps at SS.

What metal alone cannot do
~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing of this function needs a new cell. Repair is limited to spares: a hold miss
can take XOR2, BUF and inverter spares of the same clusters as delay, as the clear
term does, and a slew or setup miss a BUFx4 spare. A miss that the spares cannot mend would need a base-layer change,
which this release does not allow, and would stay open in signoff/pending.

Routing and sign-off
~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/eco_spares.tcl``, ``8_spares``) reads ``build/flow/7_eco.odb``,
clears dont_touch on the used spares and their tie nets, moves their inputs off the tie
nets, proves that no cell was added, removed, moved or resized, and clears the wires of
the changed nets: the tapped nets, the new nets, the three tie nets, the scan link, the
scan enable and the clock leaf. The detailed route (``flow/eco_spares_route.tcl``) then
routes those nets from their incremental global route. It runs a session per attempt,
as the 2.0 ECO stage does, and a net that an attempt names as without pin access is
routed again by the next and named in the log. Fill is not touched.

The router also redraws 57 nets whose pins do not change: 34 root and trunk nets of
the clock tree and 23 signal nets beside them. It does so on the 2.0 layout with
nothing changed as well (probe ``reroute-null``, runs/release_2_1.rst): reading the
routed 2.0 layout back, its first pass marks 72 spacing violations on M1 and M2, each on
one of those clock nets, and its repair passes redraw them with their neighbours. So
the router needs them, not the ECO, and any metal ECO on this layout redraws them too.
Their masks change with the ECO's; the sign-off routing and DRC checks pass on the
result.

``signoff/lakina_rcd_950_r2_1.toml`` judges ``build/r2.1/flow/8_spares`` against the
locked ``lakina_rcd_950`` limits, with a ``[frozen]`` table against
``build/flow/7_eco.odb`` that keeps ``base_layers``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``, and the goals ``cells_added`` and ``cells_removed`` at
0. Its figures are recorded under its own name in runs/signoff.csv. ``make signoff``
builds and signs off 2.0, then 2.1 by this ECO, and runs the views and own checks of
each.

Release 1.1 functional ECO
--------------------------
Release 1.1 adds the read-only register ``TA_BYTES`` (0x00A) for the drive firmware's
defect log and changes ``ID`` to 0x52434402 (:doc:`interface`, section TA byte count).
It goes in as a functional ECO on the signed-off layout of release 1.0: the 1.0 cells
stay where they are, the new logic goes into free sites, and only the nets that change
are routed again.

The scripts, patches and configuration named in this section are those of release 1.1's commit
(c7be181). Release 2.0 folds the patches into the sources, and ``make signoff-r1.1``
builds release 1.1 from that commit under ``build/release/r1.1``.

Sources
~~~~~~~

The frozen RTL in rtl/ and the 1.0 stage scripts stay as they are, so that make keeps
rebuilding the 1.0 layout from them. The change is held in eco/r1.1/ as patches:

==========================  ======================================================
file                        contents
==========================  ======================================================
``rtl.patch``               RTL: the count in ``rcd_fifo_write``, the register and
                            its read in ``rcd_reg_file``, the ports between them,
                            the new address and ``ID`` in ``rcd_pkg``
``tests.patch``             testbench, reference model, case generator and unit
                            benches for the register
``design.json``             the design description of 1.1, naming the patched copy
==========================  ======================================================

``make r1.1-sources`` copies rtl/, tb/, tests/ and model/ to ``build/r1.1/src`` and
applies both patches there. A patch that does not apply stops the build.

Start and synthesis
~~~~~~~~~~~~~~~~~~~

The ECO starts from the 1.0 layout that make rebuilds, ``build/flow/7_eco.odb``, and
from the 1.0 synthesized netlist ``build/flow/1_synth.v``. The 1.1 RTL is synthesized
with flow/synth.tcl and the 1.0 settings into ``build/r1.1/flow/1_synth.v``. Registers
keep the names of their register bits in both netlists, which the ECO and the
equivalence check match on. Gate and net names are not matched.

Logic that differs
~~~~~~~~~~~~~~~~~~

The endpoints are the flop data pins, the clock gate enables, the SRAM input pins and
the output ports. The leaves are the flop outputs, the SRAM outputs, the input ports and
the constants. For each endpoint of the 1.1 netlist the ECO script compares its
combinational cone over the leaves with the cone of the same endpoint in the 1.0
netlist:

* an endpoint whose register has no 1.0 namesake is new;
* cones that are equal cell for cell and pin for pin are unchanged;
* any other pair is handed to a SAT proof (Yosys ``sat`` on a miter of the two cones);
  a proof of equality leaves the endpoint unchanged, a counterexample marks it changed,
  and an undecided proof stops the ECO;
* a 1.0 register with no 1.1 namesake is removed.

The copy is kept to the logic that differs. Walking each changed cone from its endpoint
toward the leaves, the script looks for a frozen net that computes the same function:
random words on the leaves give every net a signature, nets of equal signature are
candidates, and a SAT proof decides each candidate. Nets whose signature is constant are
not tried, since a rare decode would match many unrelated nets, and only frozen nets at
most four cells from their leaves are taken. A deeper one ends a long chain of the
frozen read mux, whose arrival would leave the patch no time. The walk stops at the
first proved net, which is taken from the layout. The rest of the cone, the new
registers and their cones are the patch.

Synthesis mapped the read data cone for area wherever its own estimate left slack, and
the frozen layout leaves the request-word paths little of their 1,176 ps bound. The
patch is therefore mapped again by ABC with the synthesis script and a 100 ps target,
so that it is mapped for delay alone, before it is copied. Each leaf is joined to the
output net of the register, port or SRAM of the same name in the 1.0 layout, and the new
flops are created first, so that the cones that read them can be joined. A new cell
never loads a 1.0 net directly. Each 1.0 net that the patch reads gets one new branch
buffer (``BUFx2`` in RVT) placed beside its driver, and the new cells read the
buffer's output. The 1.0 driver then gains one short load, and every net that the new
cells load has a new driver, which the repair may buffer. The endpoint's pin is then moved from its 1.0 net to the copied cone. Starting from the
pins that were moved, every cell left without a load is removed, repeatedly. The sweep
counts a port as a load and stops at registers, SRAMs, clock nets and cells without
outputs. The script records the cells added and removed and the nets routed again.

Frozen against 1.0
~~~~~~~~~~~~~~~~~~

* Every 1.0 cell that stays keeps its place and orientation. New cells are placed in
  sites freed of fill, near the pins that they connect, and legalized with every 1.0
  cell locked. The fill is put back afterwards.
* No pin moves, and the die and core are unchanged.
* The clock tree keeps its cells and places. Each new flop is hung on the nearest
  existing leaf buffer of its clock (the same clock gate or controller output as in
  the 1.1 netlist). These flops are the only new sinks of the tree, and they are listed
  as its exceptions in the sign-off configuration, with that reason.
* New flops are scan flops. Each is stitched into the rclk chain whose flops lie
  nearest, between two neighbours of that chain, so that every rclk chain stays within
  10% of the others. The chain list of the 1.1 netlist is written for the shift
  simulation, which runs through all 32 chains.
* Timing repair after the change may add buffers on new nets and size new cells only.
  It runs twice: in the ECO stage on the global-route estimate, and after the detailed
  route on the sign-off command's own extraction of the routed ECO layout
  (``flow/eco_function_repair.tcl``, stage ``9_function_eco``), as the 1.0 ECO stage
  does on ``6_final``. A second round that changes no cell leaves the routed layout as
  it is.
* Only the new and changed nets are routed again: those of every new cell and those that
  lost a pin to a removed cell or a moved endpoint, with the wires that the first route
  left cut at a routing tile edge. The route handling is that of the 1.0 ECO stage: a
  session per attempt, the nets of pins that an attempt names as without access are
  routed again by the next, and after three such stops the stage fails with the pins
  named.

Sign-off
~~~~~~~~

``signoff/lakina_rcd_r1_1.toml`` judges ``build/r1.1/flow/9_function_eco``. It includes
the same locked limits as 1.0 and adds a ``[frozen]`` table against ``build/flow/7_eco.odb`` that keeps placement, pins,
pin_order, outline and clock_tree, with the new sinks excepted. ``files.synth`` is the
1.1 netlist, so equiv compares the layout with it, and rtl compares it with the 1.1
RTL. ``make signoff`` builds the 1.0 layout, then 1.1 by this ECO, signs 1.1 off in
func, shift and capture at SS, TT and FF, and runs the views, their loading check and
the own checks on the 1.1 layout.

The first run of this plan (``eco11``, runs/eco11.rst) met every frozen rule, routed
clean and passed the equivalence check, but left setup on the request-word paths and
the slew of 67 pins open: the reused 1.0 decode nets carried the new gates' loads, and
the repair was not allowed to buffer them. The branch buffers and the second repair
round came from that run. With them (``eco11b``, runs/eco11b.rst) the 1.1 layout
passed sign-off, with +104.9 ps on the request-word bound and no pin over the slew
limit.
