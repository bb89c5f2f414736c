Design review
=============

The plan was reviewed before design work by readers who had only the requirements and
the plan, each working concrete cases through it. A second set of cases (S1 to S6) came
from a later reading of the plan. Release 1.1's specification section and ECO plan got
one reader (E1 to E8), and so did release 2.0's plan for 950 MHz (F1 to F9) and release
2.1's specification change and ECO plan (G1 to G7). Each fault below was checked against the plan and the
kit, and the specification (:doc:`plan`) carries the fix. The last column names the
bench run (``+test=NAME`` of the top-level testbench), model test or flow run that
covers the case. The run records in runs/ and the README give the results.

Each fix was also taken out of a copy of the RTL for some rows, to see whether the
named run fails. R3 (history, configuration and target-table gates), R5 and R6 fail
their runs, and the S1 model test fails without erasure (runs/bench_tests.rst). R4 has
no failing run, as its row says. The other rows name the runs that exercise their case;
those runs were not each repeated with the fix taken out, so for them the column says
what covers the case, not that its removal was seen to fail.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The merge of bank p-2 ends at its oldest beat, so decoding bank p-2 from that
       state gives its newest beats no traceback depth: an error burst every 256 beats,
       and a latency of three periods instead of four.
     - serious
     - Write p, merge p-1 from state 0, decode p-3 from the state the merge found in
       period p-1; bank p-2 waits. Offsets fixed so word 0 of p-3 is read before reuse.
     - model test of the schedule against a full traceback; bench ``marks`` and
       ``workload`` (marked bits aligned with their samples)
   * - R2
     - A mark toggling every few beats fills a shared event queue, and the next sync
       finds no slot; a mark stamped inside a sync's lead overtakes it.
     - serious
     - Separate sector and mark queues, each in beat order; a full mark queue stores a
       stamped "mark on"; sector events never dropped.
     - bench ``marks``; model test of coalescing
   * - R3
     - With ``rs_valid`` low through ``rrst_n`` the beat-valid gates stay closed, so the
       moving-sum history keeps its power-up value.
     - serious
     - Every gate's enable includes the synchronous reset.
     - bench ``reset_all``, both seeds, the second from a random start: it fails with the
       reset term taken out of the history, configuration or target-table gate. No
       top-level run fails without the term in the metric gates, because the erased
       beats after every reset make all metrics equal. The detector unit bench's
       ``bad-reset`` run catches that one. The four-state run cannot see the history
       gate, since Icarus takes the unknown enable at power-up as clock edges.
   * - R4
     - After ``rrst_n`` the realignment read pointer trails a write pointer of 0, so a
       sync written before the reset comes out first: a phantom sector.
     - serious
     - First D output beats zero and erased; syncs no longer stored in the buffer at all
       (see A1).
     - bench ``reset_rclk``: no byte comes out of the sector cut by the reset or of the
       sync presented in the first cycle after it, and the sectors that follow match the
       model. No run fails with the zeroing of the first D beats taken out. The replayed
       words carry no sync, so they cannot open a sector, and they changed no delivered
       byte.
   * - R5
     - With rclk stopped and its ack flop at 1, the first write after ``regrst_n``
       completes at once and never reaches the register file.
     - serious
     - Ack level ANDed with the rclk reset synchronizer output before it crosses; the
       front end raises req only with ack seen low.
     - bench ``reset_rclk`` (write with rclk stopped), ``reset_reg``
   * - R6
     - ``rrst_n`` clears the write pointer while ``cb_valid`` stays high for two to three
       cclk cycles; ``crst_n`` alone makes the writer see a false full.
     - serious
     - Both resets clear both FIFO sides through each side's synchronizer; ``cb_valid``
       gated by the direct synchronizer output.
     - bench ``reset_rclk``, ``reset_cclk``
   * - R7
     - ``scan_en`` held by case analysis in every mode is never timed.
     - serious
     - In shift only ``test_mode`` is held; ``scan_en`` timed against sclk.
     - sign-off timing of the shift mode; controller handoff simulation
   * - R8
     - SRAM clock pins hidden from the tree load leaves sized for 15 fF: slew and
       unseen delay.
     - serious
     - SRAM clock pins are sinks of the register tree on sized leaf drivers.
     - own clock scripts and sign-off clocks on the trial tree and the routed layout
   * - R9
     - Gate and mux of the controller plus late derate exceed 350 ps.
     - minor
     - Budget 60 + 75 + 180 + 16 = 331 ps; measured on the trial tree.
     - trial clock tree run; own insertion script
   * - R10
     - A registered filter ahead of the TA detector shifts TA bits by one beat.
     - minor
     - Filter in the TA detector's first stage, matching register on the normal path.
     - bench ``marks``; detector unit bench
   * - R11
     - Realignment banking collides for some D when the write and read share a cycle.
     - minor
     - Write on the first beat of a pair, read on the second; one-beat register for odd
       D.
     - bench ``delays`` (odd and even D); assertion in ``rcd_realign``
   * - R12
     - M5 straps alone over a survivor bank drop 1.65%.
     - minor
     - M5 and M6 straps over the macros.
     - sign-off ``ir`` on the routed layout
   * - R13
     - Dropping one FIFO entry can lose the sector's ``cb_last``.
     - minor
     - Drop the rest of the sector, keep one slot for a closing entry.
     - bench ``overflow``
   * - R14
     - ``test_mode`` and the pulse-count pins enter rclk and cclk logic unsynchronized.
     - minor
     - Listed as static crossings, static in each mode.
     - sign-off ``crossings``
   * - R15
     - Utilization is measured over the usable core in the plan and over the whole core
       by sign-off.
     - minor
     - Not a resize: the keep-out holds nothing. Both figures are reported.
     - own target check; README
   * - R16
     - ``rrst_n`` alone drops ``cb_valid`` before ready.
     - minor
     - Not adopted: no transfer is taken while the write side is in reset; the interface
       states this one exception.
     - bench ``reset_rclk``
   * - S1
     - Zero drain samples after a noiseless sector ending in +1 +1 +1 (target
       1+2D+2D^2+D^3) make the path with a wrong last bit cheaper: 8 against at least 16.
     - serious
     - Branch metrics all 0 on erased beats, and in the TA detector on the beat after
       one. The erase bit rides in the realignment word with its samples.
     - model noiseless drain test (seen to fail without erasure); bench ``gaps``
   * - S2
     - An asynchronous reset falling on the edge of a request splits the request flops
       between old and new values, so a wrong value is written.
     - serious
     - Each reset synchronizer is followed by two plain flops that drive synchronous
       resets, gate enables and ports; only the ack mask and ``cb_valid`` use the direct
       output.
     - bench ``reset_reg`` (reset at the request edge); gate-level runs
   * - S3
     - ``scan_en`` may reach a far scan flop 4.7 ns after the port, after the first
       capture pulse at 2.4 to 3.5 ns.
     - serious
     - The controller waits 16 fast cycles (over one sclk period) after the
       synchronized fall before the first pulse.
     - controller unit bench and handoff simulation on the scan netlist
   * - S4
     - A read that stops inside the next sector leaves the previous complete sector's
       tail in the pipeline until another read.
     - serious
     - ``GAP_LIMIT`` closes a sector after that many idle cycles and starts the drain;
       the drain count includes real beats, so returning samples never strand a tail.
     - bench ``gaps``; model framing tests
   * - S5
     - ``crst_n`` with rclk stopped clears only the read pointer; the read side then sends
       stale entries, and more once rclk restarts.
     - serious
     - Side-ready levels: each side works only when both sides have cleared their
       pointers since the last reset.
     - bench ``reset_cclk`` (rclk stopped); FIFO unit bench
   * - S6
     - After an overflow fills the last slot, the next sector has no slot for its
       closing entry.
     - serious
     - A sector is accepted only with two free entries at its first write; otherwise it
       is dropped whole and counted in ``DROP_COUNT``.
     - bench ``overflow`` (two sectors overflowing)
   * - A1
     - Change after review: syncs left the realignment word so the erase bit fits. The
       sector events must then span D + L beats.
     - minor
     - Sector queue of 32 entries: syncs are at least 256 beats apart (shorter spacing
       is ignored and flagged), so at most 9 starts and 9 closes are in flight.
     - bench ``early_sync`` (ignored sync), ``delays``; model framing tests
   * - V1
     - Found in verification: the reversal buffers registered the 64x28 output every
       cycle and used each word for four beats, which holds only if the macro's output
       holds between reads. The kit's model of these macros fails a read without
       ``ce_in``, and under that rule the detector decoded wrong bits from beat 1.
     - serious
     - A read flag per buffer: the word is taken only in the cycle after its read. The
       SRAM models in tb/models now follow the kit's read rule (all ones without a
       read), so every bench run checks it.
     - vd unit bench ``kit-read``; every top-level run on the models
   * - A2
     - Change after review: the controller's OR and mux became one AND-OR cell, with
       ``test_mode`` in both gate enables, to bring capture insertion under 350 ps.
     - minor
     - The flow and func SDCs stop the fast clock at the pulse gate; the flow SDC cuts
       the inferred gating check on ``test_mode``.
     - controller unit bench; handoff simulation on the final netlist; clock tree check

Release 1.1
-----------

The ``TA_BYTES`` section of :doc:`interface` and the ECO plan (:doc:`eco`) were read
before the RTL by one reader who had only the requirements, the specification and the
plan, working cases through them. Every fault found is below. The reader also worked
through the cases that hold as first written: early ends at every position of a
sector and of its held entry, an overflow on a held entry, a dropped sector before a
good one, sectors at the minimum spacing, ``rrst_n`` in each cycle around the closing
write, a read in the update cycle and either side of it, and the 13-bit width.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - ``crst_n`` falls just before the edge that ends the closing entry's write cycle.
       The ready level falls with the direct reset inside the setup window of the count
       flops, which loaded on the FIFO write enable, and the register file copies a mix
       of old and new bits.
     - serious
     - The count and its done pulse are enabled by the write side's synchronous reset,
       never by the ready level. The specification states that such a read returns the
       previous or the new count.
     - FIFO unit bench (``tests/unit/infra``): its reset runs check the count of every
       done pulse. A ``crst_n`` edge placed inside the setup window is not simulated,
       since zero-delay simulation cannot show it; the fix rests on the structure.
   * - E2
     - The update cycle is internal, and the sector latency and the request
       synchronizer leave the top-level testbench no rule for a read near a sector end.
     - serious
     - Stated at the ports: without a reset between, ``TA_BYTES`` equals the ``cb_ta``
       bytes from ``cb_first`` to ``cb_last`` and is in place before that ``cb_last``;
       a read during a completion may return either count. The update cycle itself is
       checked at cycle level.
     - bench (reads after each delivered sector); register file unit bench (read in the
       update cycle)
   * - E3
     - The sweep removes the 1.0 gates of the changed read data bits, and the frozen
       placement check fails on every removed start cell.
     - serious
     - The ECO lists the removed cells, and the 1.1 sign-off configuration excepts them
       with that reason.
     - signoff ``frozen`` on the 1.1 layout
   * - E4
     - A sweep of every cell without a load would also take the tree's dummy loads, the
       tap cells and the drivers of output ports.
     - serious
     - The sweep starts only from the pins that the ECO disconnects, counts a port as a
       load, and stops at registers, SRAMs, clock nets and cells without outputs.
     - signoff ``frozen`` (clock_tree) and ``drc`` on the 1.1 layout
   * - E5
     - Nearest-chain stitching puts all 27 new flops, which lie near x = 150 to 160 um,
       into one chain: 199 flops against 172 (15.7%).
     - serious
     - Each chain takes at most two new flops, and every chain's length and parity is
       written again after the stitch.
     - own scan check (chain lengths, shift through all 32 chains on the 1.1 netlist)
   * - E6
     - The cone of ``TA_BYTES`` has new registers among its leaves, which the plan
       joined only to 1.0 registers.
     - minor
     - New registers are created first, and each leaf is joined to the 1.0 register of
       its name or to the new one.
     - the ECO stage (it stops on a leaf it cannot join)
   * - E7
     - The first sector after a ``crst_n`` reset can be dropped while the read side is
       not yet ready, which the table's reason did not name.
     - minor
     - The specification names both causes of a whole drop and the window after the
       release.
     - bench ``reset_cclk`` (framing after the reset, as in 1.0)
   * - E8
     - Several rules of the register were stated up to four times.
     - minor
     - Each rule is stated once: the outcomes in the table of the TA byte count
       section, the reset value in the register table, the mechanism in the plan.
     - none needed
   * - F1
     - The plan said that the flops of every register copy carry a keep attribute. A
       keep on the signal does not stop Yosys from merging equal flops: a two-register
       test kept 4 of 8 flops, so the path-metric copies would vanish and the loop
       return to about -82 ps.
     - serious
     - Copies are named ``*_copy_q``; synthesis sets keep on the flop cells driving
       those names after elaboration and checks that every copy flop is in the
       netlist.
     - synthesis of the 2.0 RTL (copy flops counted in the netlist)
   * - F2
     - "Every other step keeps SLVT as dont-use" bans SLVT from the clock tree, while
       the 350 ps insertion budget rests on SLVT clock cells. In LVT the tree buffers
       are about 20% slower, which takes insertion to roughly 355 to 370 ps.
     - serious
     - The clock tree, its gates and the controller cells stay SLVT, and count in the
       SLVT share.
     - own clock check (insertion per clock, mode and corner) and SLVT share on the
       2.0 layout
   * - F3
     - A write that is acknowledged as ``rrst_n`` asserts is served again after an 8 ns
       reset. The front end's request level falls two regclk periods after it takes
       the acknowledge, and the acknowledge mask and the request-level path may each
       take up to 1,052.6 ps under the constraints, so the handshake needs 10.0 ns.
     - serious
     - The ``rrst_n`` minimum is 12 ns. ``crst_n`` stays at 8 ns and ``regrst_n`` at
       24 ns.
     - bench ``reset_rclk`` and ``reset_all`` and the register block's unit bench hold
       ``rrst_n`` for 12 ns. They run at zero delay, which cannot show the case, so the
       figure rests on the derivation in the specification (section Resets).
   * - F4
     - The block's drops and the chip's add. At 950 MHz the block uses about 1.71% of
       the 2% on VDD, so a chip that kept release 1.1's remainder of 0.44% would go
       over.
     - serious at chip level
     - The integration notes give the 2.0 drop as a change that the chip must take;
       the block still meets its own 2%.
     - sign-off's static drop on the 2.0 layout; integration notes for 2.0
   * - F5
     - The plan bounded the drop by the frequency ratio, while the drop follows the
       current near the worst node, and the new copies raise it in the ACS arrays more
       than the average.
     - minor
     - The scaled figures are marked as estimates, and sign-off's analysis on the 2.0
       layout decides.
     - sign-off ``ir`` on the 2.0 layout
   * - F6
     - The width of the error difference was not given. With 9-bit differences, 900
       of the TA detector's 261,632 sample and ideal pairs give a magnitude other than
       min(abs(e), 31).
     - minor
     - The differences stay 10 bits; the new magnitude is compared with the old one for
       every pair.
     - exhaustive magnitude check in tests/unit/vd; unit bench of the detectors
   * - F7
     - The loop budget was worked on the normal detector's path (-81.6 ps), while the TA
       detector's is 2.7 ps worse.
     - minor
     - The plan names both; with the same changes the TA path ends near +27 ps.
     - placed and extracted timing of the 2.0 layout
   * - F8
     - The word select ahead of the traceback's bank output register breaks the plan's
       rule that every SRAM output is registered before logic.
     - minor
     - The rule names the exception; the path is about 240 ps of derated clock-to-out
       plus the select, well inside the period.
     - setup at SS on the 2.0 layout
   * - F9
     - The interface document still gave rclk as 850 MHz in the fastest zone.
     - minor
     - Changed to 950 MHz.
     - none needed

Release 2.1
-----------

The section Changes of release 2.1 of :doc:`interface` and the first ECO plan for
``TA_SEEN`` (:doc:`eco`) were read by one reader who had only the requirements, the
interface and the plan, with the 2.0 RTL, netlist and constraints for reference. The
reader evaluated the spare netlist against the interface rules over 6,144 input
combinations, with reset, write 1 to clear and the hold of the read data register,
and found no mismatch. A gate input changed on purpose gave 72. The reader also worked
a set against a clear in the same cycle and either side, writes of 0 to bit 14 and of
bits 8 to 13, the read in the cycle of a set and the next, ``rrst_n`` and ``regrst_n``
alone, and the scan stitch (chain 23 at 181 flops, parities after the flop inverted),
which hold as planned. The timing figures below are the reader's own estimates on the
2.0 and 2.1 databases, not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - In scan shift the request words come from regclk flops that sclk reaches about
       80 ps before the rclk flops at FF. The first plan read the write data bit from
       the flop's own output, through three gates into the new flop: about -16 ps of
       hold, and down to -69 ps with 2.0's clock insertion. The 2.0 bits of the same
       word pass six hold buffers.
     - serious
     - The write data is taken after 2.0's hold buffers, and the clear term passes an
       XOR2 with one input tied low and a BUFx4 as delay, all spares of cluster 6.
     - sign-off hold in shift at FF on the 2.1 layout (``eco21c``, +24.2 ps); the
       first layout ``eco21`` is kept as the failing run (-59.4 ps)
   * - G2
     - ``rdata_q[0]`` and ``rdata_q[14]`` had 55 and 63 ps on the request-word bound
       in 2.0. The first plan added an AO22 and its wire to bit 0 (about 50 ps) and an
       inverter and two NAND2 with the load on the AO32 to bit 14 (about 68 ps).
     - serious
     - Bit 0 of ``ID`` is set in the register front end, in ``reg_rdata_q[0]`` on
       regclk, from the address decode and the front end's load enable, with the
       5 ns period. Bit 14 joins the register term of the last gate of
       ``rdata_q[14]``'s D net (177 ps of slack), after one AO22 on the D net itself
       still missed by 2.4 ps (``eco21b``). The RTL patch describes bit 0's place.
     - sign-off setup in func and capture at SS on ``eco21c`` (+62.9 ps on bit 14,
       +55.4 ps on bit 0 as in 2.0); equivalence with the patched RTL
   * - G3
     - The ECO stage timed the changed nets on global-route estimates with a clock
       latency of its own (179 to 215 ps at SS against 336 ps extracted), and
       reported +197 ps where the path missed. It wrote its database regardless.
     - serious
     - The stage's report is an estimate and is marked so. The check is the sign-off
       command's timing on its own extraction of the routed ECO layout, which ``make
       signoff`` runs, and the ECO is judged on that.
     - sign-off ``slack`` on each 2.1 layout
   * - G4
     - The ``crst_n`` row said that nothing sets the bit while the write side is in
       reset, but the write side counts until its synchronous reset, two rclk edges
       after the assertion, so a flagged closing entry or a new first entry counted
       in those cycles sets it.
     - minor
     - The row gives those two edges: an entry presented at the first sets the bit,
       and one at the second may.
     - top-level ``reset_cclk`` and ``delays`` runs; the FIFO unit bench's
       ``+test=cuts`` (an entry counted while the direct reset blocks its write)
   * - G5
     - "A read in any later cycle returns 1" was false after a later clear or
       ``rrst_n``.
     - minor
     - Worded with both exceptions.
     - top-level ``marks`` run (clear, then an unmarked sector); register unit
       bench ``+test=seen``
   * - G6
     - Nothing said that only counted bytes set the bit, or that it can lead the byte
       port under back-pressure or a ``crst_n`` cut.
     - minor
     - Both are stated.
     - top-level ``marks`` run (an unmarked sector after a clear leaves the bit 0) and
       ``overflow`` run (the bit is set before the flagged bytes are delivered)
   * - G7
     - The plan's distance table disagreed with the stage's log, and its timing section
       named figures that did not exist yet.
     - minor
     - Distances are taken from the stage's record, and the timing section gives
       sign-off's figures of the run that the ECO was judged on.
     - runs/eco21.rst

