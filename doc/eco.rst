Release 1.1 functional ECO
==========================

Release 1.1 adds the read-only register ``TA_BYTES`` (0x00A) for the drive firmware's
defect log and changes ``ID`` to 0x52434402 (:doc:`interface`, section TA byte count).
It goes in as a functional ECO on the signed-off layout of release 1.0: the 1.0 cells
stay where they are, the new logic goes into free sites, and only the nets that change
are routed again.

The scripts, patches and configuration named here are those of release 1.1's commit
(c7be181). Release 2.0 folds the patches into the sources, and ``make signoff-r1.1``
builds release 1.1 from that commit under ``build/release/r1.1``.

Sources
-------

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
-------------------

The ECO starts from the 1.0 layout that make rebuilds, ``build/flow/7_eco.odb``, and
from the 1.0 synthesized netlist ``build/flow/1_synth.v``. The 1.1 RTL is synthesized
with flow/synth.tcl and the 1.0 settings into ``build/r1.1/flow/1_synth.v``. Registers
keep the names of their register bits in both netlists, which the ECO and the
equivalence check match on. Gate and net names are not matched.

Logic that differs
------------------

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
------------------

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
--------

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
