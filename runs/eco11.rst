Run eco11: the release 1.1 functional ECO on the 1.0 layout
===========================================================

The ECO starts from ``build/flow/7_eco.odb``, the release 1.0 layout as make rebuilds
it, and from the 1.0 and 1.1 synthesized netlists (``make r1.1-eco``). The stage was
brought up in this build folder over several attempts, each stopped at the point
below, before the layout that sign-off judged (``signoff-eco11``).

Logic that differs
------------------

Synthesis of the 1.1 RTL took 259 s. ABC maps the flat design as a whole, so the small
RTL change moved the mapping of most cones::

   endpoints compared 5587, structurally different 3603, proved equal 3590, changed 40
   registers added 27
   changed u_regs.u_file.rdata_q[0]_reg/D ... rdata_q[12]_reg/D

Each of the 3,603 pairs was settled by a Yosys SAT proof on a miter of the two cones,
about 0.3 s each on eight threads. The 13 read data bits that differ are those of the
new address and the two ID bits. The first proofs ran with ``-enable_undef`` and
reported 1,065 endpoints as changed, among them ``u_input.drain_left_q``: free inputs
were allowed to be undefined, and two mappings of one function propagate an unknown
differently. The proofs are two-valued since.

Patch size
----------

===========================================================  =============  ======
attempt                                                      cells copied   worst
===========================================================  =============  ======
whole cones of the changed and new registers                 1,158          n/a
nets equal in structure taken from the layout                567            -234 ps
nets proved equal taken from the layout, patch mapped again  475            -351 ps
as above, frozen nets at most four cells from the leaves      854            -79 ps
===========================================================  =============  ======

The worst column is the slack of the request-word bound (1,151 ps in the flow SDC,
1,176 ps at sign-off) at placement before repair, or at global route for the last row.
The first patch with copied cones met a chain of 12 AND-OR cells in the 1.1 mapping of
the read mux: synthesis had mapped it for area, since its own estimate left slack.
Mapping the patch again with the synthesis script and a 100 ps target removed the chain,
but the proved cut points then reused the end of the frozen read mux chain
(``_82650_``, arriving at 1,191 ps), so the new gates had nothing left. Limiting reuse
to nets at most four cells from their leaves keeps the address decodes and drops the
chains.

At global route the same estimate reads the unchanged bit ``rdata_q[16]`` at
-161.4 ps, which sign-off read at +47.9 ps on release 1.0, so it is far from sign-off
on this group. The changed bits read -79.0 to -0.7 ps, better than every unchanged bit.

Stops on the way
----------------

* ``[ERROR RSZ-3006] Failed to insert buffer before loads for net _39399_``: the
  resizer buffered a net whose loads were 1.0 cells held by dont-touch. Nets driven by
  1.0 cells are held too since.
* ``[ERROR ODB-0372] Attempt to disconnect iterm eco11_cell185/A of dont_touch net``: a
  pin swap on a new cell whose input is a held net. Setup repair runs without pin swaps
  and gate cloning.
* A crash (signal 11) in the sweep: a net reached twice was destroyed once and then read
  again. Nets are kept by name since.
* The first full attempt cleared the wires of every cell within 2 um and two rows of a
  new one, as the 1.0 stage did, which made 11,075 nets to route again. Only the nets
  that changed are cleared since: 1,774, with the wires cut at a tile edge.

Result
------

881 cells added (854 of the patch and the 27 new flops), 506 removed, none resized,
1,774 nets cleared and routed again. The equivalence check of the sign-off command on
the globally routed database passed before routing (``equiv`` 6 of 6 items, 48 s). In
the clean clone the patch was equal, byte for byte, to the one of this build folder,
and the ECO stage gave the same figures. Its detailed route ran once, without a stop
on a pin (3,183 s, 20.7 GB, 0 markers, 0 antenna violations).

Sign-off of the ECO layout (signoff-eco11)
------------------------------------------

``make signoff`` in the clean clone ran the sign-off command on
``build/r1.1/flow/8_function``::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 67 pins over; worst eco11_cell571/A1 0.4018 ns (at most 0.32)
   FAIL  slack        61 of 63 items passed
           fail setup/func/SS: -0.13783 ns (at least 0), u_regs.u_port.addr_q[1]_reg/QN to
           u_regs.u_file.rdata_q[27]_reg/D; 24 of 11470 endpoints miss, by 2.529 ns in all
   FAIL  record       15 of 18 items passed
   SIGNOFF FAIL lakina_rcd (not signed off): 27 passed; failed: slack, electrical, record

The worst path is a read data bit that the ECO did not change. It runs from
``addr_q[1]`` through the 1.0 address decode (``_82210_``, fanout 29 and 34 fF;
``_82217_``, fanout 15) and the 1.0 read mux to ``rdata_q[27]``, where release 1.0 had
+47.9 ps. The ECO reused those decode nets as cut points, and its gates, placed between
the detector arrays beside the target tables they select, hang on them over long
wires (wire length +18,333 um, all of it on M4 to M6). The resizer held every net that a
1.0 cell drives, since it stops on a net whose loads it may not touch (RSZ-3006), so the
added loads were never buffered. The slew misses are the same nets seen at the ECO
gates' inputs.

The fix for the next run is to isolate the new loads: each reused 1.0 net gets one new
buffer beside its driver that drives only the ECO's gates, so the 1.0 net gains one
short load, and the resizer may then buffer the new nets freely. Setup and slew are then
to be repaired on sign-off's own extraction of the ECO layout, as the 1.0 ECO stage does
on ``6_final``, because the global-route estimate reads these paths about 200 ps worse
than extraction. Neither was run in this session.
