Lakina-RCD interface
====================

This is what a user of the block sees at its ports and registers. The function behind
them is in :doc:`plan`.

Ports
-----

=====================  ====  ========  =====  ==================================================
port                   dir   clock     edge   meaning
=====================  ====  ========  =====  ==================================================
``rclk``               in    n/a       north  read clock, 950 MHz in the fastest zone
``rrst_n``             in    async     north  rclk domain reset, active low
``rs_sample0[7:0]``    in    rclk      west   earlier sample of the pair, two's complement
``rs_sample1[7:0]``    in    rclk      west   later sample of the pair
``rs_valid``           in    rclk      west   the pair is valid in this cycle
``rs_sync``            in    rclk      west   the pair is the first of a sector
``cclk``               in    n/a       east   controller clock, 800 MHz
``crst_n``             in    async     east   cclk domain reset, active low
``cb_valid``           out   cclk      east   a byte is presented
``cb_ready``           in    cclk      east   the decoder takes the byte
``cb_data[7:0]``       out   cclk      east   decided bits, earlier bit in bit 7
``cb_ta``              out   cclk      east   the byte lies in a TA region
``cb_first``           out   cclk      east   first byte of a sector
``cb_last``            out   cclk      east   last byte of a sector
``regclk``             in    n/a       south  register fabric clock, 200 MHz
``regrst_n``           in    async     south  register front end reset, active low
``reg_req``            in    regclk    south  request
``reg_we``             in    regclk    south  write when high, read when low
``reg_addr[11:0]``     in    regclk    south  word address
``reg_wdata[31:0]``    in    regclk    south  write data
``reg_ack``            out   regclk    south  one-cycle acknowledge
``reg_rdata[31:0]``    out   regclk    south  read data, valid with ``reg_ack``
``sclk``               in    n/a       south  scan shift clock, 100 MHz
``test_mode``          in    static    south  1 in shift and capture
``scan_en``            in    sclk      south  1 while shifting
``test_rclk_pulses``   in    static    south  capture pulses on rclk: 0 one, 1 two
``test_cclk_pulses``   in    static    south  capture pulses on cclk: 0 one, 1 two
``scan_in[31:0]``      in    sclk      south  chain inputs
``scan_out[31:0]``     out   sclk      south  chain outputs
=====================  ====  ========  =====  ==================================================

Sample port
~~~~~~~~~~~

A pair is taken in every rclk cycle in which ``rs_valid`` is high and ``ENABLE`` is set.
There is no back-pressure. ``rs_sync`` is read only with ``rs_valid``. A sync less than
256 beats after the previous accepted one is ignored and sets ``SYNC_IGNORED``. Sector
boundaries, gaps and the gap limit are as in the plan.

Byte port
~~~~~~~~~

A byte is transferred at each cclk edge at which ``cb_valid`` and ``cb_ready`` are both
high. While ``cb_valid`` is high and ``cb_ready`` low, the byte and its flags hold. Every
delivered sector starts with ``cb_first`` and ends with ``cb_last`` (both on one byte for a
one-byte sector). Bytes of a sector are contiguous in order; sectors follow in the
order of their syncs. ``cb_valid`` falls at once, without a transfer, when either
``rrst_n`` or ``crst_n`` asserts; this is the one case in which a presented byte is
withdrawn. A sector cut by a reset is not completed: the decoder sees its next
``cb_first`` without a ``cb_last`` before it.

Register port
~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all
four until ``reg_ack`` is high for one cycle. In the cycle after ``reg_ack`` it drops
``reg_req`` or presents its next request. A request is taken in a cycle in which
``reg_req`` is high and the port is idle; the port is busy from then until a few cycles
after its ``reg_ack``, while the internal handshake returns to idle, so a request held
through that time is simply taken later. ``reg_rdata`` is valid in the ``reg_ack`` cycle
of a read and holds until the next ``reg_ack``. Every address is acknowledged, including
unmapped ones. One request is handled at a time, so requests never meet inside the
port.

A write takes effect in the rclk domain before its ``reg_ack``. A read returns the value
that the rclk domain held when it handled the request.

Registers
---------

Addresses are word addresses. Unused bits read 0 and are ignored on write. Unmapped
addresses read 0 and ignore writes.

=======  ================  ======  =========================================================
addr     name              access  fields
=======  ================  ======  =========================================================
0x000    CTRL              rw      [0] ENABLE, [1] TA_ENABLE; reset 0
0x001    SECTOR_BYTES      rw      [12:0] bytes per sector, 64 to 4,096; reset 512
0x002    TA_WINDOW         rw      [6:0] W, 4 to 64; reset 32
0x003    TA_EXTEND         rw      [9:0] E_pre, 0 to 954; [25:16] E_post, 0 to 1,023;
                                   reset 16 and 16
0x004    TA_THRESH         rw      [14:0] T_on; [30:16] T_off; reset 2,048 and 1,024
0x005    GAP_LIMIT         rw      [15:0] rclk cycles, 0 disables; reset 256
0x006    DELAY             ro      [10:0] D = W + E_pre + 2
0x008    STATUS            mixed   [0] BUSY (ro); sticky bits, write 1 to clear:
                                   [8] EARLY_SYNC, [9] GAP_CLOSE, [10] SYNC_IGNORED,
                                   [11] MARK_QUEUE_FULL, [12] FIFO_OVERFLOW,
                                   [13] SECTOR_DROPPED
0x009    DROP_COUNT        ro      [15:0] sectors dropped whole, saturating; any write
                                   clears it
0x00A    TA_BYTES          ro      [12:0] TA-flagged bytes of the last completed sector;
                                   reset 0 (release 1.1)
0x00F    ID                ro      0x52434402 (release 1.0 read 0x52434401)
0x100+n  NORMAL_TARGET[n]  rw      [8:0] ideal value n of the normal target, n = 0 to 31;
                                   reads sign-extended to 32 bits; reset 0
0x200+n  TA_TARGET[n]      rw      [8:0] ideal value n of the TA target, n below
                                   2 x TA_STATES; reads sign-extended; reset 0
=======  ================  ======  =========================================================

Written values outside a field's range are clamped to the nearest end of the range, and
reads return the clamped value. ``SECTOR_BYTES``, ``TA_WINDOW`` and ``TA_EXTEND`` take a
write only while ``ENABLE`` and ``BUSY`` are both 0; otherwise the write is acknowledged
and has no effect. An accepted write of ``TA_WINDOW`` or ``TA_EXTEND`` restarts the TA
detector and the realignment buffer. Target entries may be written at any time and take
effect from the next beat.

Where hardware and software meet on one register, the outcome is fixed:

* a sticky STATUS bit that is set by hardware in the cycle of a write that clears it stays
  set;
* ``DROP_COUNT`` cleared in the cycle of a drop reads 1 afterwards;
* a write of ``CTRL`` that clears ``ENABLE`` inside a sector closes the sector at once,
  as a gap close does;
* a read of ``TA_BYTES`` that the rclk domain handles in the cycle in which the register
  takes a new count returns the previous count, and a read handled in any later cycle
  returns the new one.

TA byte count
~~~~~~~~~~~~~

``TA_BYTES`` gives the drive firmware's defect log the number of bytes with the TA flag
set in the last completed sector. It is counted at the write side of the output FIFO,
on the bytes that are written into the FIFO, not on those delivered at the byte port.
A sector is completed when the FIFO entry that carries its ``last`` byte is written, and
the register takes the sector's count in the rclk cycle after that write. It then holds
until the next sector is completed. The count never exceeds 4,096, so it needs no
saturation. A write to ``TA_BYTES`` is acknowledged and has no effect.

==========================================  ==============================================
sector outcome                              ``TA_BYTES`` after it
==========================================  ==============================================
normal end after ``SECTOR_BYTES`` bytes      flagged bytes among all its bytes
early end by a sync, a gap close or the      flagged bytes among its complete bytes, the
clearing of ``ENABLE``                       last of which carries ``last``
early end with no complete byte              unchanged, since nothing is written
dropped whole                               unchanged
cut by FIFO overflow                         flagged bytes among the bytes written, up to
                                             and including the closing entry
cut by ``rrst_n``                            0, until the next sector is completed
cut by ``crst_n`` alone                      unchanged, since the write side drops the
                                             sector without a closing entry
==========================================  ==============================================

A sector is dropped whole when two FIFO entries are not free at its first write, or when
the read side is not ready yet. The second case covers a sector whose first entry comes
within a few cycles after a ``crst_n`` reset ends: the write side is ready 4 rclk edges
after the release, and it sees the read side ready about 4 cclk edges plus 2 rclk edges
after it. A sector whose first entry reaches the write side while that side is in reset
(during ``crst_n`` or ``rrst_n`` and until 4 rclk edges after the release) is lost
without a count in ``DROP_COUNT`` or ``SECTOR_DROPPED``. A sync that is ignored, because
it comes less than 256 beats after the previous one, does not end the sector.

Seen from the ports, without a reset in between, ``TA_BYTES`` equals the number of
bytes with ``cb_ta`` high from a sector's ``cb_first`` to its ``cb_last``. The count is
in place before that ``cb_last`` is presented, so a read requested after it returns the
sector's count unless a later sector has been completed by then. A read requested while
a sector is being completed may return the previous or the new count.

A ``crst_n`` reset that asserts while a closing entry is presented can meet the
write side in either of two cycles. A closing entry presented at the first rclk edge
after the assertion counts, even though the direct reset has already stopped its write
into the FIFO. One presented at the second edge may or may not count. A ``TA_BYTES``
read then returns the previous or the new count, never another value.

Changes of release 2.1
----------------------

Release 2.1 adds one sticky status bit and a new ``ID``. Every other port, register
and rule above is unchanged.

=======  ================  ======  =========================================================
addr     name              access  fields
=======  ================  ======  =========================================================
0x008    STATUS            mixed   as above, and [14] TA_SEEN, sticky, write 1 to clear
0x00F    ID                ro      0x52434403
=======  ================  ======  =========================================================

``TA_SEEN`` tells the drive firmware that a TA-flagged byte has passed since it last
cleared the bit, so that a sector with flagged bytes cannot go unseen between two
reads of ``TA_BYTES``. It is set by every byte that ``TA_BYTES`` counts, and by no
other: in each rclk cycle in which the write side of the output FIFO counts at least
one byte with its TA flag, the bit is 1 from the next cycle on. This includes the
bytes of a sector that is later cut by a reset and never completed, and a closing
entry that is counted while ``crst_n`` already blocks its write into the FIFO (see TA
byte count). A sector that is dropped whole writes nothing and sets nothing.

The bit is set at the write side, so it can lead the byte port: with ``cb_ready`` held
low, flagged bytes that wait in the FIFO have already set it, and a sector cut by
``crst_n`` can set it with none of its bytes ever presented.

The bit follows the rules of the other sticky bits. A write to ``STATUS`` with bit 14
set clears it, a write with bit 14 clear leaves it, and a byte counted in the cycle of
a clearing write keeps it set. Writes of bits 8 to 13 and of bit 14 do not affect each
other.

A read that the rclk domain handles in the cycle in which a flagged byte is counted
returns the previous value of ``TA_SEEN``, and a read handled in a later cycle returns
1 unless a clearing write or ``rrst_n`` came in between. Seen from the ports, without
``rrst_n`` in between, a ``STATUS`` read requested after the ``cb_last`` of a sector
with ``cb_ta`` on some byte returns 1, unless the bit was cleared after the byte was
counted. With no TA-flagged byte counted since the last clear or reset, it reads 0.

==============  ===============================================================
reset alone     effect on ``TA_SEEN``
==============  ===============================================================
``rrst_n``      cleared, as every register; 0 from the first cycle after the
                reset ends until a flagged byte is counted
``crst_n``      not cleared; a flagged entry presented at the first edge after
                the assertion still sets it, and one at the second may; after
                that nothing sets it until the write side is ready again
``regrst_n``    unchanged; a clearing write cut by the reset may or may not have
                been carried out, as for every register
==============  ===============================================================

Resets alone
------------

=============  ======================================================================
reset          effect
=============  ======================================================================
``rrst_n``     Clears the data path, the register file (every register to its reset
               value) and both FIFO sides. ``cb_valid`` falls at once. The sector
               in progress is lost. A register request taken by the front end during or
               before the reset waits: the acknowledge level is held low while the
               rclk domain is in reset, even with rclk stopped, and the request is
               carried out once the reset has ended. No request is carried out
               while the rclk domain is in reset. A request that it carried out
               just before ``rrst_n`` asserted can still be acknowledged in the
               first three regclk cycles of the reset, and the reset clears its
               effect.
``crst_n``     Clears both FIFO sides and the byte port. ``cb_valid`` falls at once.
               The write side drops the entries of the sector in progress and resumes
               at the next sector start. The data path and the registers run on.
``regrst_n``   Clears the register front end only. ``reg_ack`` stays low from the
               third regclk edge of the reset. Before that, it can still
               acknowledge a request that the rclk side has carried out.
               ``reg_rdata`` is cleared to 0. The rclk side drops its acknowledge
               when it sees the request fall, and a new request is taken only after
               that. A request cut by the reset may or may not have been carried
               out; the register file keeps its contents.
=============  ======================================================================

No port takes a transfer while the logic behind it is in reset: no pair is taken while
the rclk domain is in reset, and no byte is presented while either FIFO side is in
reset or not ready. No request is carried out while the rclk domain is in reset. A
request that it carried out just before ``rrst_n`` asserted can still be acknowledged in
the first three regclk cycles of the reset, and the reset clears its effect. Each
reset's minimum length is given in the plan; a longer one has the same effect.
