Lakina-RCD specification
========================

Lakina-RCD is the read-channel detector of the disk drive controller. It takes two
equalized 8-bit samples per read clock, marks thermal-asperity (TA) regions from a
baseline-shift detector, decodes every sample with two radix-4 Viterbi detectors,
takes each decided bit from one detector or the other by its mark, and hands bytes
with a per-byte TA flag to the sector decoder on the controller clock. It is one flat
block, ``lakina_rcd``, in ASAP7, signed off at SS (0.63 V, 100 C) in three clock modes
on one layout and one clock tree. Release 2.0 runs rclk at 950 MHz, up from 850 MHz in
releases 1.0 and 1.1, on the same die.

What is seen at the ports and registers is specified in :doc:`interface`. This
document gives the function at beat level, the units, the memories, the clocks and
resets, the floorplan and the budgets that follow from them.

Beats
-----

Every unit of the rclk domain advances on beats. A beat is a cycle in which the input
stage hands one sample pair on. It is either a real beat (``rs_valid`` high with the
channel enabled) or a drain beat (zero samples, issued by the input stage itself).
Every pipeline stage carries a beat-valid tag next to its data. State that spans beats
(moving sum, path metrics, survivor pointers, queue stamps) changes only on a tagged
beat, so gaps in ``rs_valid`` change no result, only its timing. The exception is the
mark queue while it coalesces. Its fill is counted in cycles, and the detector output
runs a few cycles of fixed pipeline ahead of its beats, so a gap can move the beats at
which coalescing starts and ends, and with them the beats that are forced on.
Pipeline stages have a fixed latency in cycles, and parallel paths that meet have equal
latency, so that the same beat meets itself at every join. There is no global stall or
enable net.

In the rest of this document beat indices count beats at a named point since the last
reset. Input beat ``k`` is the k-th beat issued by the input stage. Detector beat ``i``
is the i-th beat leaving the realignment buffer, which is also the i-th beat entering
each detector.

Normal operation
----------------

Input stage
~~~~~~~~~~~

The sample ports are registered at the west edge. A real beat carries
``rs_sample0`` (earlier in time) and ``rs_sample1``. ``rs_sync`` on a real beat starts a
sector at that beat, unless it comes less than ``SYNC_SPACING`` = 256 input beats after
the previous accepted sync, in which case it is ignored and the sticky bit
``SYNC_IGNORED`` is set. The minimum sector length is therefore 64 bytes, the smallest
value of ``SECTOR_BYTES``, and every queue below is sized from it.

A sector at the input stage is open from its sync until one of these ends it:

* ``4 * SECTOR_BYTES`` beats have been received, counting the sync beat (normal end);
* another accepted sync arrives (early end, sticky bit ``EARLY_SYNC``);
* ``rs_valid`` stays low for ``GAP_LIMIT`` consecutive cycles inside the sector, with
  ``GAP_LIMIT`` not zero (gap close, sticky bit ``GAP_CLOSE``). A gap closes after the
  ``GAP_LIMIT`` held when it began (65,536 cycles if that was 0), unless ``GAP_LIMIT``
  is 0 at that cycle, so a write during a gap applies from the next gap;
* ``ENABLE`` is cleared (gap close at once, also ``GAP_CLOSE``).

A gap close and a disable close are early ends that the output must see at the right
beat, so the input stage tags the next beat it issues with ``close``. That beat is
always a drain beat, because a gap close happens with ``rs_valid`` low. The gap close
falls in the ``GAP_LIMIT``-th consecutive cycle with ``rs_valid`` low, and that cycle
issues the close beat.

A gap close ends a read, so the samples that follow belong to another read. When they
return in the very next cycle, only the close beat lies between them and the sector,
and the normal detector's last decisions of the sector see one unrelated beat within its
two beats of trellis memory. The reference model shows errors in the last two bits of
6 of 20 random sectors in that case and none with two or more drain beats in between.
The design accepts this: the sector is already flagged by ``GAP_CLOSE``, and holding the samples
back would need back-pressure that the port does not have.

After any end, the tail of the sector is still inside the realignment buffer and the
detectors. Whenever ``rs_valid`` is low (or the channel is disabled) outside a sector,
the input stage issues one drain beat per cycle until ``D + DRAIN_EXTRA`` beats, real or
drain, have been issued since that end, the close beat of a gap or disable close being
the first of them (``DRAIN_EXTRA`` = 1,088, derived below). Real samples that return
before then are taken as usual and count toward the same total. ``BUSY`` is 1 from the
cycle after a sync is accepted until that count has been reached. Drain beats carry
zero samples and the ``erase`` tag.

TA detector
~~~~~~~~~~~

For input beat ``k`` let ``v(k) = s0(k) + s1(k)`` (9 bits, signed), with drain beats
giving 0. The detector keeps the moving sum over the last W beats, with ``v = 0`` for
beats before the last restart:

.. math::

   S(k) = \sum_{j=k-W+1}^{k} v(j)

The raw region bit has hysteresis:

.. math::

   r(k) = \mathrm{TA\_ENABLE} \wedge \big(|S(k)| \ge T_{on} \vee (r(k-1) \wedge |S(k)| \ge T_{off})\big)

A raw detection at ``k`` means that the window ``[k-W+1, k]`` is disturbed. The mark
covers that window plus ``E_pre`` beats before it and ``E_post`` beats after ``k``. With
the realignment delay ``D = W + E_pre + 2``, the mark of the beat leaving the realignment
buffer while input beat ``k`` enters is

.. math::

   rr(k) = r(k-3), \qquad
   c(k) = \begin{cases} N-1 & rr(k) \\ \max(c(k-1)-1,\,0) & \text{otherwise} \end{cases}, \qquad
   \mathrm{mark}(k) = rr(k) \vee c(k-1) > 0

with ``N = W + E_pre + E_post`` and ``r``, ``rr`` and ``c`` zero after a restart. A
detection at ``j`` then marks detector beats ``j-W+1-E_pre`` to ``j+E_post``, which is
checked by the reference model's own tests. The mark is one bit per beat and leaves
the TA detector in the same cycle as its beat leaves the realignment buffer.

Realignment buffer
~~~~~~~~~~~~~~~~~~

The buffer delays each input beat by D beats. A 512-word circular buffer spans the two
256x34 banks, with the bank chosen by word address bit 0. A word holds two beats, each
as 16 sample bits and one erase bit, so the buffer holds 1,024 beats and D can reach
1,020. Sector starts and closes are not stored here: they travel as stamped events
(below), so a stale word can never replay a sync.

Detector beat ``i`` carries input beat ``i - D``. After a restart, the first D detector
beats carry zero samples with ``erase`` set. A restart happens at reset and at an
accepted write of ``TA_WINDOW`` or ``TA_EXTEND``. Those writes, and writes of
``SECTOR_BYTES``, are accepted only while ``ENABLE`` and ``BUSY`` are both low, so D
and the sector length never change while a sector is in flight.

The write of a word falls on the first beat of the next pair and its read on the
second beat of a pair, so no bank sees two accesses in one cycle for any D. Odd D
uses a one-beat register at the output. Erase bits of the fill beats are forced by a
counter, not read from the banks.

Detectors
~~~~~~~~~

Both detectors are one module, ``rcd_viterbi``, with the parameters ``STATES`` (16 for
``u_vd_normal``, ``TA_STATES`` for ``u_vd_ta``) and ``TA_PATH``. Let ``M = log2(STATES)``.

*Trellis.* The state before sample ``n`` is ``S_n = (b[n-1], ..., b[n-M])`` with
``b[n-1]`` in bit ``M-1``. Sample ``n`` is predicted by the ideal value
``g[{b[n], S_n}]`` (an ``M+1``-bit index, ``b[n]`` in the top bit). The targets are
tables of ``2^(M+1)`` signed 9-bit values loaded through the register port, not
computed from taps in hardware.

A beat ``k`` covers samples ``2k`` (sample0) and ``2k+1``. Its transition goes from
``P = S_2k`` to ``T = S_2k+2 = {b[2k+1], b[2k], P[M-1:2]}``. The four predecessors of
``T`` are ``P = {T[M-3:0], d}`` with ``d`` in 0 to 3; ``d`` is the decision stored for
``T``. The index of sample0 is ``{T[M-2], P}`` and that of sample1 is
``{T[M-1], T[M-2], P[M-1:1]}``. The four states with equal ``T[M-3:0]`` share one set of
predecessors and form a butterfly.

*Inputs.* The normal detector takes the detector beat's samples as they are. The TA
detector takes ``y(i) = x(i) - x(i-1)`` in each lane (``1 - D^2`` on the sample stream),
with ``x`` of the beat before the first one after reset taken as 0. The filter sits in
the first stage of the TA detector's branch-metric unit; the normal detector has a
plain register in its place, so both have the same latency.

*Branch metrics.* For a sample ``x`` and ideal value ``g`` the error is ``e = x - g``,
``m = min(|e|, 31)`` and the sample metric is ``m * m`` (10 bits). The metric of a beat
transition is the sum of its two sample metrics (11 bits, at most 1,922). On an erased
beat every branch metric is 0. The TA detector also forces 0 on the first beat after
an erased beat, because its filter reached back into the erased sample. A sample that
was never received then influences no decision, which the noiseless drain case checks.

*Add-compare-select.* Path metrics are 14 bits wide and wrap. With ``M`` of 3 or 4,
every state reaches every other in two beats, so the spread of the metrics stays below
``2 * 1,922 = 3,844``, and two candidates differ by less than ``3,844 + 1,922 = 5,766``,
which is below ``2^13``. Candidate ``a`` wins over ``b`` when ``(b - a) mod 2^14 < 2^13``,
so the lower index wins a tie. With the six compares ``c01 .. c23`` of the four
candidates, the winner is 0 when ``c01 c02 c03``, 1 when ``!c01 c12 c13``, 2 when
``!c02 !c12 c23`` and 3 otherwise. The whole recurrence closes in one rclk cycle. Reset
sets every path metric to 0.

*Survivor memory.* Detector beat ``i`` lies in bank ``p mod 4`` with ``p = i / 256``
(integer division), word ``(i mod 256) / 2``. A word holds the decisions of its two
beats, the even beat in bits 31:0 and the odd beat in 63:32, two bits per state with
state ``T`` in bits ``2T+1:2T`` of its half. With 8 states the upper 16 bits of each half
are written 0. Decisions are registered at the array and again at the banks.

*Traceback.* In bank period ``p`` the write goes to bank ``p``. A merge pointer traces
bank ``p-1`` from its newest word to its oldest, starting from state 0 at the end of beat
``256p - 1``; the state it reaches is the state at the end of the newest beat of bank
``p-2``. A decode pointer traces bank ``p-3`` from its newest beat, starting from the
state that the merge found in period ``p-1``, so each decoded beat has at least 256 beats
of traceback behind it. Tracing a beat in state ``s`` yields ``b[2j+1] = s[M-1]`` and
``b[2j] = s[M-2]`` and steps to ``{s[M-3:0], d_j[s]}``. Bank ``p-2`` waits for one period.

Each pointer reads one word for two beats. Within period ``p``, at beat offset ``t``:

=============  =====================  ============================
pointer        bank                   access
=============  =====================  ============================
write          ``p``                  word ``(t-1)/2`` on odd ``t``
merge          ``p-1``                word ``127 - t/2`` on even ``t``
decode         ``p-3``                word ``127 - t/2`` on even ``t``
=============  =====================  ============================

The decode reads word 0 of bank ``p-3`` at offset 254, before the write of word 0 of the
same bank at offset 1 of the next period. The merge reads word 127 of bank ``p-1`` at
offset 0, one beat after its write. Four banks are the fewest for which the three
pointers never share a bank.

*Reversal.* The decode yields four bits per read, newest first. Two reads make one
28-bit word (8 bits, four beats; bits 27:8 written 0). One 64x28 buffer is written in
reverse order while the other is read in forward order, one survivor bank per period,
so the bits of detector beat ``i`` leave the detector in order, with a fixed latency of
``L = 1024 + K_r`` beats, where ``K_r`` is the read offset of the reversal buffer within
its period (see the RTL unit notes). Both detectors run the same schedule in lockstep
and have the same ``L``. A detector marks its output valid only for beats ``i >= 0``,
that is once ``L`` beats have passed since reset.

Events
~~~~~~

Sector starts and closes leave the input stage as beat-stamped events. The stamp of an
event on input beat ``k`` is the detector beat that carries it, ``k + D`` (mod 4,096).
Marks enter as transitions stamped with their detector beat. Both queues pop when the
detector output reaches the stamp. The output beat counter is 12 bits wide; no event is
more than ``D + L + 8 < 2,100`` beats ahead of it, so stamps are unambiguous.

* The sector queue has 32 entries. Accepted syncs are at least 256 beats apart, and a
  sector closes at most once, so no more than 9 starts and 9 closes are ever in flight.
  It never fills.
* The mark queue has 16 entries. When a mark transition finds one free entry, a stamped
  "mark on" is stored there instead, later transitions are not stored, and the sticky
  bit ``MARK_QUEUE_FULL`` is set. Once four entries are free again, the current mark is
  stored with its stamp and normal operation resumes. The mark is on meanwhile, which
  is the safe side. Which beats are forced on can depend on gaps in ``rs_valid`` (see
  Beats).

Selection and packing
~~~~~~~~~~~~~~~~~~~~~

For each output beat the selector takes both bits from the TA detector when the beat is
marked and from the normal detector otherwise. A sector starts at the beat of its start
event. Bits outside a sector are dropped. Bytes are packed with the earlier bit in bit
7; the TA flag of a byte is the OR of the marks of its four beats. The first byte
carries ``first``. A sector ends after ``SECTOR_BYTES`` bytes, at a start event, or at a
close event. At an early end, a partial byte is dropped and the last complete byte
carries ``last``; a sector with no complete byte produces nothing.

Four bytes make one FIFO entry. So that an early end can still flag the last byte, an
entry is held until the next byte of the sector completes or the sector ends; at a
normal end it is written with the last byte at once.

Output FIFO
~~~~~~~~~~~

The entry is 46 bits: four bytes of 11 bits (``{first, last, ta, data[7:0]}``, byte 0 in
bits 10:0) and a 2-bit count of valid bytes minus one in bits 45:44. At full rate one
entry is written every 16 beats. The cclk side reads an entry and presents its bytes
one per cycle on the valid/ready interface. The read side holds up to two entries
outside the buffer, the one presented and the next, so the write side's free count and
its overflow and drop rules act on 34 entries in all.

The write side applies the overflow rules, using the free count from its synchronized
read pointer:

* a sector is accepted only if two entries are free at its first write; otherwise it is
  dropped whole, ``DROP_COUNT`` counts it and ``SECTOR_DROPPED`` is set;
* when an accepted sector finds one free entry at a write that is not its last, that
  entry is written as the closing entry, with ``last`` on its last valid byte, the rest of
  the sector is dropped and ``FIFO_OVERFLOW`` is set.

Every sector that reaches the byte port therefore starts with ``first`` and ends with
``last``.

The write side also counts the TA-flagged bytes of the sector that it is writing
(release 1.1). The count restarts with the sector's first entry and adds the flagged
bytes among the valid bytes of each entry taken, and the entry with ``last`` raises a
done pulse. In the next cycle the register file copies the count into ``TA_BYTES``,
which only ``rrst_n`` clears. The count and the pulse are enabled by the write side's
synchronous reset and not by its ready level, which falls with the direct reset at any
time, so a ``crst_n`` reset can never leave a mix of old and new bits.

Derived sizes
-------------

=====================================  =============================  ================
quantity                               derivation                     value
=====================================  =============================  ================
D (realignment delay)                  W + E_pre + 2                  6 to 1,020 beats
E_pre limit                            1,020 - 64 - 2                 954
mark extension N                       W + E_pre + E_post             at most 2,041
detector latency L                     4 bank periods plus K_r        1,024 + K_r beats
drain length                           D + L + packing + margin       D + 1,088 beats
sector queue                           9 starts + 9 closes in flight  32 entries
mark queue                             coalescing                     16 entries
FIFO entry rate                        16 beats per 4 bytes           1 per 16 cycles
FIFO read rate                         one byte per cclk within an    1 per 4 cycles at
                                       entry, at least 3 cycles per   4 bytes
                                       entry
shortest sector                        SYNC_SPACING / 4               64 bytes
=====================================  =============================  ================

``DRAIN_EXTRA`` covers ``L`` (at most 1,040 with the pipeline stages in beats at full rate)
with 48 beats to spare; extra drain beats fall outside any sector and are dropped.

Size
----

The first full synthesis (Yosys at SS, flat, run ``synth-ta16`` in runs/) gave 63,348
cells and 7,933 um2 of standard cells with ``TA_STATES`` = 16, against the plan's
estimate of 30,000 cells and 3,750 um2. One 16-state detector alone is 25,993 cells and
4,728 um2; at 8 states it is 13,636 cells and 3,212 um2. The branch-metric unit is most of
it: 64 error, saturation and square paths and 64 radix-4 sums per detector.

Scan swaps flops in place, and the tree, repair and hold buffers add roughly 15 to 25%
of cells at this size. The placed count is then about 73,000 to 79,000 with 16 TA states
and 59,000 to 64,000 with 8, so 8 comes nearest the requirements' 50,000 placed cells,
and ``TA_STATES`` is set to 8. The TA detector then has memory 3, which holds the
filtered target of a 1+D channel, (1-D^2)(1+D) = 1+D-D^2-D^3. Throughput is unchanged.
Function is not cut further to approach 50,000: the count is an estimate.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit e549414, after the first routed runs and the reversal read
fix. The 53% starting utilization on a 1.5 to 1 rectangle gave a core of 178.632 x
119.070 um (21,270 um2) and a die of 180.792 x 121.230 um (21,917 um2), with the 40 x
40 um PLL keep-out at the north-east corner. Any later RTL change names the report,
review finding or failing test that calls for it.

Release 1.1 added ``TA_BYTES`` and the new ``ID`` as a functional ECO on the release
1.0 layout, with the change held as a patch on the frozen RTL (:doc:`eco`). Release 2.0
folds that patch into rtl/, which is frozen again for the 950 MHz layout once the
changes for speed (see Timing) are in.

Release 2.1 adds the sticky bit ``TA_SEEN`` (``STATUS[14]``) and the ``ID`` 0x52434403
as a metal-only ECO on the release 2.0 layout, built from its spare cells, with the
change held as patches on the 2.0 RTL (:doc:`eco`, :doc:`interface`). The write side of
the output FIFO gives the register file a set in each cycle in which its TA byte count
adds a flagged byte, that is ``count_we`` with a nonzero ``entry_ta``. The register file
holds the bit beside the other sticky bits, under the same clear and set rule and the
same synchronous reset. The rclk domain therefore clears it with ``rrst_n`` alone. The
2.0 RTL, bench and layout stay as they are.

Clocks, modes and resets
------------------------

========  ==================================  ==========  =================================
clock     source and entry                    period      domain
========  ==================================  ==========  =================================
rclk      synthesizer PLL, north edge at the  1.0526 ns   the whole data path
          keep-out's west side
cclk      controller, east edge               1.25 ns     FIFO read side, byte port
regclk    register fabric, south edge         5.0 ns      register port front end
sclk      test controller, south edge         10.0 ns     every scan flop in test modes
========  ==================================  ==========  =================================

All four clocks are asynchronous to each other. The crossings are the FIFO pointers
(Gray, two-flop synchronizers, data qualified by them), the register handshake (request
and acknowledge levels synchronized, address, data and read data qualified), the FIFO
side-ready levels and the reset synchronizers. The configuration registers live in the
rclk domain, so the data path has no quasi-static crossing. ``test_mode`` and the pulse
count pins are static in each mode.

======== ============= =========== ===================================================
mode     ``test_mode`` ``scan_en`` clocks at the flops
======== ============= =========== ===================================================
func     0             0           rclk, cclk, regclk
shift    1             free        sclk through each controller, every domain
capture  1             0           one or two rclk and cclk pulses through each
                                   controller; sclk for the regclk domain
======== ============= =========== ===================================================

Clock controllers
~~~~~~~~~~~~~~~~~

``rcd_occ`` serves rclk and cclk. Its output is one AND-OR cell (AO211): the fast clock
ANDed with the inverse of ``test_mode``, ORed with two clock gates, sclk gated by
``scan_en`` and the fast clock gated by the pulse enable. Both gate enables include
``test_mode``, so in func only the fast clock passes, and in test modes only the gates.
Every mode then crosses exactly one controller cell after its gate, which keeps the
test modes inside the same insertion budget as func. After ``scan_en`` falls, the controller
synchronizes the fall into the fast clock, waits ``OCC_WAIT_CYCLES`` = 16 fast cycles
(more than one sclk period at either fast clock, so that ``scan_en`` has settled at every
scan flop before the first pulse), then opens its gate for exactly one or two cycles
(``test_rclk_pulses``, ``test_cclk_pulses``: 0 gives one, 1 gives two). The gates are
latch based, so every pulse is a full period wide, and the tester holds sclk low
between the last shift edge and the return of ``scan_en``. The controller state is held
in its idle state while ``scan_en`` is high and sits outside the scan chains. Clocks keep
their source names through the controllers; there are no generated clocks. The regclk
domain takes sclk through a plain clock mux in both test modes.

The fall of ``scan_en`` reaches the controller state through two synchronizer flops,
in one or two fast cycles depending on where it lands. One more cycle leaves the armed
state, the wait takes 16, and the pulse gate's latch opens for the edge after the
last wait cycle. At 950 MHz this gives:

=====================================  ============  =================  =================
step                                   fast cycles   rclk (ns)          cclk (ns)
=====================================  ============  =================  =================
synchronizer                           1 to 2        1.05 to 2.11       1.25 to 2.50
leaving the armed state                1             1.05               1.25
wait (``OCC_WAIT_CYCLES``)             16            16.84              20.00
``scan_en`` fall to the first pulse    19 to 20      20.00 to 21.05     23.75 to 25.00
capture pulse, high phase              half          0.526              0.625
two pulses, rise to rise               1             1.053              1.250
last pulse over                        within 22     23.16              27.50
=====================================  ============  =================  =================

Each pulse is the fast clock's own high phase followed by a full low phase, so it
spans one full period. The shortest handoff from sclk to capture is therefore 19 rclk
cycles from the ``scan_en`` fall, 20.0 ns at 950 MHz against 22.3 ns at 850 MHz. The
synchronizer and the wait set it, and the wait must cover the settling of ``scan_en``
at every scan flop, which is timed within one sclk period (10 ns). The controller
simulation (``make occ``) runs its 20 handoffs with rclk at 1.0526 ns, once with one
pulse and once with two.

Resets
~~~~~~

Each reset asserts asynchronously and releases synchronously in its own domain through
``rcd_rst_sync``: two flops with asynchronous clear, then two plain flops. The plain
flops give the synchronous reset that the logic, the clock gate enables and the ports
use, so a reset that falls on a clock edge can never split one register write between
values. Only the acknowledge mask of the register handshake and the byte port's
``cb_valid`` use the direct output, because they must drop while the clock may be
stopped. In test modes ``test_mode`` holds both outputs inactive.

=============  ==========================================================  ===========
reset          clears                                                      minimum
=============  ==========================================================  ===========
``rrst_n``     data path, register file, both FIFO sides                   12 ns
``crst_n``     both FIFO sides and the byte port                           8 ns
``regrst_n``   register port front end only                                24 ns
=============  ==========================================================  ===========

A reset must reach four edges of every clock it clears: the two synchronizer stages
and the two plain stages that follow. The slowest rclk is 600 MHz (1.67 ns) and cclk is
1.25 ns, so 4 x 1.67 = 6.7 ns, rounded up to 8 ns for ``crst_n``. The register front
end runs at 5 ns, so ``regrst_n`` needs 20 ns, rounded up to 24 ns.

The register handshake sets the ``rrst_n`` minimum. A request that is acknowledged as
``rrst_n`` asserts must not be served again after the reset. The front end still
completes such a request, and its request level falls two regclk periods after the edge
at which its acknowledge synchronizer takes the acknowledge. The acknowledge mask drops
the level only after its own path delay, so that edge can come up to this delay after
the assertion. The fall then crosses into the rclk domain on the request-level path.
Both paths are bounded at 1,052.6 ps in the constraints. The rclk side serves again at
the fifth rclk edge after the release, so the fall must reach the request synchronizer
within two rclk periods of the release. The reset must therefore outlast
10 - 2.11 + 1.05 + 1.05 = 10.0 ns at 950 MHz, rounded up to 12 ns.
``regrst_n`` needs no such rule, because the front end raises a request only once it
sees the acknowledge level low.

What each reset does alone is given in :doc:`interface`. The FIFO is cleared by either
reset on both sides: each side has its own synchronizer of ``rrst_n AND crst_n``. Each
side also raises a ready level only after its pointer has been cleared; the level drops
asynchronously with the reset and crosses to the other side through a synchronizer.
Each side works only while its own and the other side's ready levels are both high. A
reset with the other clock stopped therefore keeps the running side idle until the
stopped side has cleared its pointer, and no stale entry can be read.

Floorplan
---------

The macros total 4,092 um2 (8 x 361.2, 2 x 375.1, 4 x 87.8, 1 x 102.1). The die is sized
at 53% utilization of the usable core (the core less the 40 x 40 um PLL keep-out, where
nothing is placed) and a width 1.5 times the height; the outline is fixed from the
trial synthesis area and stated in :doc:`integration`. Release 2.0 keeps that die, which
the chip floorplan holds (``CORE_SIZE``). Its netlist fills 52.72% of the usable core at
floorplan, against the 53% that sized the die for release 1.0; a core sized afresh
would be one row lower. The miss stands in the open items. Data flows from west to
east:

* West strip: input registers at the pins, the TA detector and the two realignment
  banks, upright with their pins toward the logic.
* North half: the normal detector, with its four survivor banks in a row along the north
  edge west of the keep-out. South half: the TA detector, mirrored, with its banks along
  the south edge. Banks stand in facing pairs that share a pin channel, and each ACS
  array sits between its banks and the middle.
* East middle: reversal buffers, events and selector. The FIFO stands at the east edge
  south of the keep-out, with the cclk logic between it and the byte pins.
* Register port logic at the south edge beside the TA bank row.

fakeram pins are on one edge on M4, so macros are placed R0 or MY (MX or R180 in the
south) with the pin edge toward their logic, never rotated by 90 degrees. Rows narrower
than 14 um beside a macro are avoided, since they get no tap.

Pins: ``rs_`` on the west edge, north half; ``cb_``, ``cclk`` and ``crst_n`` on the east
edge south of the keep-out; register, test, ``regclk``, ``regrst_n`` and ``sclk`` pins on
the south edge; ``rclk`` and ``rrst_n`` on the north edge at the keep-out boundary.
Signals use M1 to M7; M8 and M9 carry power only.

Release 2.0 keeps the die of release 1.1 (RTL freeze), the keep-out, the macro
placement and orientation and the pin sides. It adds the spare cells below, and
the register copies for speed (see Timing) add about 220 flops.

Power grid: M1 and M2 rails, M5 and M6 straps over the core and over the macros (whose
supply pins are M4 stripes), M7 straps and an M8/M9 mesh; M5 to M7 at a 5.4 um pitch
(M7 5.4 since run flow5), M8 and M9 at 10.8 um. The register file and the 64x28 arrays,
which are only 6 um across their supply stripes, get M5 straps of their own every
1.08 um (runs/flow_pdn.rst). Release 2.0 keeps this grid. The static drop budget is 2%
per rail at the typical corner, with the SRAM powers of the requirements. The release
1.1 layout (``signoff-eco11b``) drops 1.56% on VDD (10.9 mV) and 1.24% on VSS at
79.2 mW of workload power, and at 950 MHz we expect about 1.71% and 1.36% (below).
All these figures are estimates, since they rest on the given SRAM powers and the
kit's typical-only SRAM views.

Power and static drop at 950 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads power at TT on the testbench's sustained workload. It adds the given
SRAM figures (1.5 mW per 128x64, 1.2 per 256x34, 0.5 per 64x28 and 0.8 for the 32x46)
to the power of the kit's SRAM views, which charge 1.345 pJ on every edge of an SRAM
clock pin and leak 0.129 mW each (:doc:`integration`, section Power). Its leakage
figure for ``signoff-eco11b``, 1.98 mW, is nearly all those 15 views (1.93 mW), which
leaves about 0.05 mW for the standard cells. We scale each part of the 1.1 figure to
950 MHz. Every standard cell and every rclk pin of an SRAM is taken to scale with rclk,
which overstates the small cclk and regclk parts. The given SRAM figures stay as the
specification gives them.

=========================  ========  ========  ============================================
part                       1.1 (mW)  2.0 (mW)  basis
=========================  ========  ========  ============================================
standard cells, dynamic    23.33     26.08     times 950/850
added flops (222 net)      0         0.59      2.38 uW per flop (clock and sequential power
                                               of ``signoff-eco11b`` over its 5,408 flops),
                                               times 950/850
standard cells, leakage    0.05      0.08      about 2,000 more SLVT cells (see Timing)
SRAM views                 38.63     42.69     rclk clock-pin energy times 950/850, the
                                               cclk pin and the leakage unchanged
given SRAM figures         17.20     17.20     fixed
total                      79.21     86.64
=========================  ========  ========  ============================================

The static drop follows the current near the worst node rather than the total, so the
figures below, the 1.1 drop scaled by the block's power (+9.4%) or by the frequency
(+11.8%), are estimates. The new copy flops sit in the add-compare-select arrays, where
the local current rises by more than the average. The sign-off command's static drop
analysis on the 2.0 layout decides:

======  =====================  ==========================  ==========================  =====
rail    ``signoff-eco11b``     scaled by power (estimate)  scaled by frequency         limit
======  =====================  ==========================  ==========================  =====
VDD     1.56% (10.9 mV)        1.71% (11.9 mV)             1.74%                       2%
VSS     1.24% (8.7 mV)         1.36% (9.5 mV)              1.39%                       2%
======  =====================  ==========================  ==========================  =====

Both estimates stay within the limit. The drops of the block and the chip add, so the
chip's share of the 2% on VDD falls from 0.44% to about 0.29%. :doc:`integration`
gives the measured figure with release 2.0, as a change that the chip must take.

Spare cells
~~~~~~~~~~~

Release 2.0 adds spare cells for a later metal-only ECO. They stand in clusters on a
grid over the standard-cell area, so that every unit has one nearby. A cluster holds
NAND2, NOR2 and inverters for an added term or a changed polarity, a buffer, AOI22,
OAI22 and AO22 cells for a select (the kit has no MUX2), an XOR2 and one scan flop,
with a tie cell holding every input. The spares are placed after global placement and
kept through every later stage. They are not fill, so the filler step and the ECO
stage, which removes the fillers, leave them alone. The flow lists every spare and its
location in the build folder. The spare flops stay outside the scan chains, so the
chains and their lengths are as without them. Their clock, scan enable, scan input
and data pins are tied low until an ECO uses one.

The grid has a pitch of 21.6 um (four strap pitches). Of its 40 points, 2 fall in
the keep-out, which leaves 38 clusters of 12 spares and a tie cell: 494 cells, about
1% of the block's cells and about 60 um2. On the first placement with them (on the
folded 1.1 netlist), every unit's cells lay within 20.3 um of a cluster, 7 to 13 um on
average, and the placed slack was the same as without them. Gates, ties and tie nets
are dont_touch. The flops are not, because a dont_touch flop stops the tree builder.
Every stage from global placement on checks that each listed spare is still there,
placed, with its master and its inputs tied, and fails otherwise.

Clock tree and insertion budget
-------------------------------

The rclk root is about 90 um from the middle of its sinks, and insertion must stay under
350 ps from the pin through the controller to every flop in every mode. The rclk
controller is placed near the middle of the rclk sinks, reached over a trunk of large
buffers on M4 to M7 with a double-spacing rule at the minimum width (double width broke
M4.W.3 in run flow3).

===================================  ==========
part of the rclk path at SS          budget
===================================  ==========
trunk, pin to controller             60 ps
controller gate and AND-OR cell      55 ps
distribution and leaves              180 ps
5% late derate                       15 ps
total                                310 ps
margin to 350 ps                     40 ps
===================================  ==========

Insertion is read at the slow corner as the late arrival at each flop and SRAM clock
pin, with the 5% late derate, less the arrival at the clock pin. The difference leaves
out the SDC's driving cell, which belongs to the clock's source outside the block.
The budget does not depend on the period, so release 2.0 keeps it, with the same
targets of 350 ps insertion and 80 ps skew. It rests on SLVT clock cells: in LVT the
tree's buffers are about 20% slower at SS (BUFx12f 34.1 against 28.3 ps), which would
take insertion past 350 ps, so the tree, the clock gates and the controller cells stay
SLVT. On release 1.1 rclk reached at most
311.4 ps of insertion (capture, SS) and 41.0 ps of skew (table below).

Each controller's own flops sit on the raw clock ahead of the controller. The tree
builder lines them up with their domain by a delay chain, and the tree stage then
takes buffers off that chain until the flops are within half a buffer of the domain's
mean arrival. In capture the cclk domain takes its pulses through the pulse gate,
about 60 ps later than in func, while the controller's flops see the raw clock in both
modes. Lined up with the func arrival, as in release 1.1, they left 70.8 ps of cclk
skew in capture at SS. In release 2.0 the tree stage lines them up midway between the
func and capture arrivals, which should leave both modes near 35 ps. The routed
figures of release 1.1 per clock, mode and corner are in the table below;
every figure that includes an SRAM clock pin is an estimate on the typical-only SRAM
view.

.. include:: clock_table.rst

SRAM clock pins are sinks of the register tree, each on a leaf driver sized for its
25 fF pin, and count in skew, insertion and slew. Clock gates are few and coarse: the
target tables, the moving-sum history, the path metrics and the configuration registers.
Every gate's enable includes the domain's synchronous reset, so every flop behind it is
reset, and its test enable is ``scan_en``.

Timing
------

The add-compare-select recurrence is the critical loop: clock-to-Q, the metric add, the
six compares, the select decode, the 4:1 mux and setup, with 31.6 ps of uncertainty and
5% OCV, in 1,052.6 ps at SS. Branch metrics arrive registered and the states of a
butterfly are placed together. SRAM paths assume 218 ps clock-to-out and 50 ps setup and
hold in the typical-only view, derated 10%. Every SRAM output is registered before
logic, except that the traceback selects one of its four bank words ahead of the
output register (about 240 ps of derated clock-to-out, then the select and its wire,
well inside the period).
Multicycle and false paths inside one clock are not used.

Changes for speed
~~~~~~~~~~~~~~~~~

The release 1.1 layout, re-timed at 950 MHz on its extraction at SS with the 5% derates,
fails 647 rclk endpoints, worst -96.2 ps and -27.5 ns in total. Most of it comes from
chains of buffers behind a few heavily loaded registers, and release 2.0 removes three
of them in the RTL:

* Each path metric is held in two equal registers. Each copy loads the adders of two
  of the four successors, which removes the two fanout buffers behind the register
  (86.5 ps on the worst loop path).
* The traceback selects the merge and decode words at the bank output register, with
  the period of ``beat_q[0]``, and registers ``first``. This removes about 390 ps of
  decode and buffers between ``beat_q`` and ``decode_state``, and the bank output
  registers shrink from 4x64 to 2x64 bits.
* The branch-metric unit gets copies of its filter-stage registers, each loading at
  most 8 error entries. It forms ``y - g`` and ``g - y`` side by side and lets the sign
  pick the magnitude, instead of negating with a serial +1. This removes about 260 ps
  of buffers. The differences stay 10 bits wide, as the 9-bit operands are
  sign-extended: at 9 bits, 900 of the TA detector's 261,632 sample and ideal pairs
  would give a different magnitude. The new form is checked against the old one for
  every pair.
* Yosys merges equal registers, also when the signal carries a keep attribute. Every
  copy is therefore named ``*_copy_q``, and synthesis sets keep on the flop cells that
  drive those names after elaboration, then checks that the netlist still holds every
  copy flop.

Net, the changes add 222 flops. The failing endpoints of the re-timed layout by unit:

===========================  ========  ==========  ==========================================
unit                         failing   worst (ps)  release 2.0
===========================  ========  ==========  ==========================================
``u_vd_normal.u_acs``        218       -81.6       metric copies and SLVT (budget below)
``u_vd_ta.u_acs``            118       -84.3       metric copies and SLVT
``u_vd_normal.u_bmu``        152       -87.0       filter copies and magnitude
``u_vd_ta.u_bmu``            41        -91.7       filter copies and magnitude
``u_vd_normal.u_traceback``  4         -96.2       word select at the bank output register
``u_vd_ta.u_traceback``      4         -78.5       word select at the bank output register
``u_ta_detect``              83        -51.4       setup repair
``u_input``                  7         -75.5       setup repair
``u_regs``                   18        -18.5       setup repair
``u_realign``                2         -4.5        setup repair
total                        647       -96.2
===========================  ========  ==========  ==========================================

Adding the removed delay to the re-timed slack, we expect ``decode_state`` to end
near +290 ps. The merge path (-71.5 ps) loses 344 ps of buffers with the same change
and should end near +270 ps, and the magnitudes near +170 ps. The last four units have
no change in the RTL and rely on setup repair from placement on. The worst of them is
the input stage's drain count (``open_q`` to ``drain_left_q``, -75.5 ps), where
``open_q`` drives an OR3 with a fanout of 23 and the path runs through five buffers in
a row (232 ps). The register file's read data misses the request-word bound of
1,052.6 ps by 18.5 ps, and the flow's tighter 1,027.6 ps by 43.5 ps.

Add-compare-select budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The normal detector's worst loop path on the re-timed layout runs from
``u_vd_normal.u_acs.g_bfly[2].u_bfly.pm[28]_reg`` to ``pm[52]_reg`` of the same
butterfly, at -81.6 ps. The TA detector's is 2.7 ps worse (-84.3 ps) with the same
stages, so with the same changes it ends near +27 ps, and the budget below holds for
both. Its stages must fit into 1,052.6 ps less 31.6 ps of
uncertainty, 1,021.0 ps. Every figure carries the 1.05 late derate, and each stage
includes the wires into its cells. The clock row is the launch clock's late arrival
less the capture clock's early arrival (derated 0.95) and less the reconvergence
credit (298.7 - 245.1 - 37.7 ps).

==============================  ========  ========  ========================================
stage                           1.1 (ps)  2.0 (ps)  what changes it
==============================  ========  ========  ========================================
clock-to-Q                      70.4      120       each copy drives about 10 fF itself,
                                                    where an SDFHx1 is 48 ps slower than at
                                                    its 1.85 fF on 1.1 (SS Liberty)
fanout buffers (2)              86.5      0         removed by the copies
add (8 cells)                   439.8     405       SLVT on part of the carry chain (all
                                                    eight in SLVT give 296.6)
compare (4 cells)               173.8     160       SLVT (all four give 129.2)
select decode (fanout 16, 14)   151.6     135       SLVT and sizing (both in SLVT give 110.4)
4:1 mux (2 cells)               98.6      90        SLVT (both give 80.4)
wire into the register          25.2      25        none, the mux drives a 23.9 fF wire, now
                                                    to two copies
setup                           40.8      40        none (173.5 ps slew at D)
clock                           15.9      16        none, the tree targets are unchanged
total                           1,102.6   991
slack                           -81.6     +30
==============================  ========  ========  ========================================

The copies alone would leave the path 45 ps short, because the copy's clock-to-Q takes
back more than half of what the buffers cost. With all 16 loop cells of the path
swapped to SLVT in place, the re-timing gives +167.5 ps. The budget asks for 74 ps of
that gain, about 30%, and keeps 30 ps for the flow's 15 ps setup margin and for loop
paths placed worse than this one. It takes the copies as SDFHx1, the only flop size in
the 1.1 layout. A larger flop (SDFHx3, the twin of DFFHQNx3) would give back about
12 ps.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps LVT and RVT cells, with LVT for the flops and ties. In release 1.1 SLVT
served the clock path, and setup repair after the tree could swap cells to SLVT. That
made 617 of 51,302 cells (1.2%), against the specification's limit of 35%. In release
2.0 setup repair may swap data-path cells to SLVT from placement on. Hold buffers stay
LVT or RVT. The clock tree, its gates and the controller cells stay SLVT (section
Clock tree and insertion budget). SLVT is dont-use in every other step.

The loops decide the share. The fan-in of the 336 path-metric registers holds 15,595
cells. On the re-timed layout 6,238 of them lie on failing paths and 3,681 on paths
worse than -25 ps. If repair swaps about a third of the cells on those worse paths,
that is about 1,200 cells. With a few hundred in the other units we expect about 2,000
SLVT data-path cells, so SLVT ends near 5% of about 52,000 cells. With every loop cell
of a failing path in SLVT it would be 13%.

SLVT costs leakage. The kit's Liberty gives this unconditional ``leakage_power`` at SS
(0.63 V, 100 C) and these ratios at SS and FF (0.77 V, 0 C):

==========  ========  ========  =========  =========  =========  =========  =========
cell        RVT (nW)  LVT (nW)  SLVT (nW)  SLVT/LVT   SLVT/LVT   SLVT/RVT   SLVT/RVT
                                           at SS      at FF      at SS      at FF
==========  ========  ========  =========  =========  =========  =========  =========
INVx2       1.41      9.66      61.4       6.4        12.0       43         101
NAND2x1p5   1.61      11.38     72.7       6.4        11.6       45         80
BUFx4f      3.77      25.78     164.2      6.4        12.0       44         101
AO21x1      1.60      11.00     70.1       6.4        11.9       44         94
SDFHx1      3.71      25.34     161.6      6.4        11.9       44         95
==========  ========  ========  =========  =========  =========  =========  =========

At TT (0.7 V, 25 C), the corner of sign-off's power check, the kit's TT Liberty gives
10.0 to 10.2 for SLVT/LVT and 94 to 100 for SLVT/RVT on the same cells. Sign-off does
not check leakage on its own, and the standard cells of release 1.1 leak about
0.05 mW of its total (Power and static drop at 950 MHz). Summed from the TT Liberty over
the cells that would be swapped, about 2,000 SLVT cells add about 0.03 mW (0.17 mW at
SS), and the 13% bound 0.09 mW (0.53 mW at SS). Against 86.6 mW of workload power
neither matters, and the static drop moves by less than 0.002%.

Faster cells also shorten hold paths. At FF the worst hold slack at the path-metric
registers of the 1.1 layout is 29.1 ps, and 25.2 ps with all 6,238 loop cells of
failing paths in SLVT, so the swap adds no hold repair there. Hold repair at FF after
the tree stays as in release 1.1.

Trial bound
~~~~~~~~~~~

The first placement at 950 MHz must show a worst setup slack of -53 ps or better (5% of
the period) at SS, with scan flops, clock gates, 5% OCV and 31.6 ps of uncertainty,
before any route is started.

Scan
----

32 chains: 30 in rclk, 1 in cclk and 1 in regclk. None crosses a domain, and the rclk
chains are within 10% of each other in length. Reset synchronizers and controller state
stay out of the chains. Scan is inserted by the project's own odb script: flops are
swapped to scan flops after floorplan and stitched by location after global placement.
ASAP7 scan flops have only QN, so the chains invert. After the stitch, each chain's ``scan_in`` and
``scan_out`` pins move onto the south edge below the chain's first and last flop, so
no port net crosses the die. The spare flops stay outside the chains.

In capture the register domain runs on sclk alone, and its chain's ``scan_in[31]`` is
timed from that domain's own clock arrival. Release 1.1 counted it in the flow SDC
from sclk's arrival over the whole block and repaired its hold in the ECO stage
(15.0 ps short at FF before). In release 2.0 the flow SDC counts ``scan_in[31]`` from
the register domain's arrival, as capture does, so that its hold is repaired with the
rest from placement on.
