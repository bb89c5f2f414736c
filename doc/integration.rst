Integration notes
=================

These notes are for the chip integrator. They describe the frozen design as it stands
after its clock tree and global route (run ``flow3`` in runs/); the block is not signed
off, and the routed views are not delivered yet.

Outline and pins
----------------

The outline follows from the synthesized area at 53% of the usable core and a width 1.5
times the height. The trial floorplan gives a core of 178.632 x 119.070 um and a die of
180.792 x 121.230 um. The outline is frozen at RTL freeze, which has not been declared.

The PLL keep-out is the north-east 40 x 40 um of the core. It holds no cell, wire or strap
of the block, as a placement and routing blockage on every layer.

==========  ==============================================  ===========================
edge        pins                                            notes
==========  ==============================================  ===========================
west        ``rs_sample0``, ``rs_sample1``, ``rs_valid``,    north half, toward the
            ``rs_sync``                                     equalizer
north       ``rclk``, ``rrst_n``                            at the keep-out's west side
east        ``cclk``, ``crst_n``, ``cb_*``                  south of the keep-out
south       ``regclk``, ``regrst_n``, ``reg_*``, ``sclk``,   register and test pins
            ``test_mode``, ``scan_en``, ``test_*``,
            ``scan_in``, ``scan_out``
==========  ==============================================  ===========================

Pins sit on M4 to M7. Signals use M1 to M7; M8 and M9 carry the power mesh only.

Timing at the boundary
----------------------

Budgets count from the mean clock arrival at the block's registers (constraints/).

* Samples: 470 ps of input delay at rclk (the equalizer abuts).
* Byte port: 560 ps input and output delay at cclk.
* Register port: 2.5 ns input and output delay at regclk.
* Test pins: 5 ns input and output delay at sclk in shift and capture.
* Every port is assumed driven by ``BUFx4_ASAP7_75t_R`` and loaded by 4 fF.
* Resets are asynchronous and bounded by ``set_max_delay``.

The insertion target is 350 ps from each clock pin through the clock controller to the
flops, so that the block balances with the equalizer and the decoder. On the frozen
design's tree (run ``flow3``, placement estimate, SS with 5% late derate, from the pin)
rclk reads 310 ps in func, 308 in shift and 333 in capture, and cclk 257 ps at most.
The SDC's driving cell on a clock port adds about 13 ps before the pin.

Clocks, modes and resets
------------------------

All four clocks are asynchronous. ``test_mode`` and the pulse-count pins must be static
in each mode. In capture the tester holds ``sclk`` low from the last shift edge until
``scan_en`` rises again; the controllers wait 16 fast cycles after the synchronized
fall of ``scan_en`` before the first pulse. Reset lengths and the effect of each reset
alone are given in :doc:`plan` and :doc:`interface`.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps over the core and the macros, M7 straps
and an M8/M9 mesh at 10.8 um. The chip's bumps or straps feed the M9 mesh. Sign-off's
static analysis, fed over all of the block's M9 straps, read 1.56% on VDD and 1.24% on
VSS (run signoff-flow5, 79.0 mW); the chip's drop to those straps adds to it, within the
2% budget per rail that the two levels share.

The flat block has no hierarchy below it, so flat timing across a hierarchy does not
apply.
