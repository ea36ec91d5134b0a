.. ==========================================================================
.. interface.rst     Ports, registers and transfer rules of hdr_engine
.. ==========================================================================

=====================================
HDR merge engine: interface datasheet
=====================================

The block ``hdr_engine`` takes three staggered exposures of a Bayer sensor
as stripes, corrects rolling-shutter distortion of each exposure with a
rotation homography per row, and merges the exposures into one 24-bit
linear Bayer image. This document gives everything that is seen at the
ports and in the registers, so that a testbench can be written from it
alone. The arithmetic that produces each output value is given in the
specification, section 4, and in the reference model.

1. Ports
========

1.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

=============  =====  =====  ===============================================
Port           Dir    Bits   Function
=============  =====  =====  ===============================================
``clk``        in     1      core clock, 926 ps (1.08 GHz)
``rst_n``      in     1      core reset, active low, asynchronous assertion
``pclk``       in     1      APB clock, 5 ns, asynchronous to ``clk``
``presetn``    in     1      APB reset, active low, asynchronous assertion
``scan_en``    in     1      scan shift enable, 0 in functional mode
``scan_in``    in     8      scan chain inputs
``scan_out``   out    8      scan chain outputs
=============  =====  =====  ===============================================

Chains 0 to 6 hold ``clk`` registers and chain 7 holds ``pclk`` registers.
The chains are stitched after placement. In the RTL ``scan_out`` is tied
low and ``scan_in`` is unread.

1.2 Stripe input (west edge)
----------------------------

The following table lists the stripe input, which is clocked by ``clk``.

==============  =====  =====  ==============================================
Port            Dir    Bits   Function
==============  =====  =====  ==============================================
``sin_valid``   in     1      beat valid
``sin_ready``   out    1      beat accepted at a rising edge of ``clk``
                              when both are high
``sin_first``   in     1      high with the first beat of a frame (stripe
                              0, row 0, word group 0, exposure 0, beat 0)
``sin_data``    in     64     four 16-bit samples, column order from bit 0
==============  =====  =====  ==============================================

A beat carries four samples of one exposure. Bits ``[16i+15:16i]`` hold
the sample of column ``4b+i`` of the current 128-bit word, where ``b`` is
0 for the first beat of a word and 1 for the second.

For every stripe row the input carries 32 word groups in column order.
Each group is six beats: two beats of exposure 0 (long), two of exposure
1 (medium) and two of exposure 2 (short), all for the same eight buffer
columns. A row is therefore 192 beats. Rows follow from row 0 to row
``ROWS-1`` of the stripe, stripes follow from 0 to ``STRIPES-1``, and
frames follow one another with no gap. ``sin_first`` marks the first beat
of every frame and is low on every other beat.

At each frame start the block looks for the frame marker: while it waits
for a frame's first beat, ``sin_ready`` is high, and every beat with
``sin_first`` = 0 is accepted and discarded. The beat with ``sin_first``
= 1 is taken as beat 0 of the frame. Within a frame ``sin_first`` is not
looked at. A source that was not reset with the core, and is part way
through a frame, is therefore drained up to its next frame marker once
software sets ``CTRL.ENABLE`` again, and the block and the source agree on
every later beat.

Stripe ``k`` covers buffer columns 0 to 255, which are image columns
``192k-32`` to ``192k+223``. Samples of columns outside the image (in
stripe 0 and in the last stripe) are never used, and any value may be
sent for them.

``sin_ready`` is low while no frame is running, while the core is in
reset, once every beat of the running frame has been taken, and while the
write staging holds two word groups that the buffer cannot take yet.

1.3 Gyro records (south edge)
-----------------------------

The following table lists the gyro record port, which is clocked by
``clk``.

===============  =====  =====  =============================================
Port             Dir    Bits   Function
===============  =====  =====  =============================================
``gyro_valid``   in     1      record valid
``gyro_ready``   out    1      record accepted at a rising edge when both
                               are high
``gyro_data``    in     80     one record, fields below
===============  =====  =====  =============================================

The following table gives the fields of a record.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
79         RESTART     1: the orientation restarts at identity, and the
                       rate fields are ignored
78:72      SLOT        timestamp in track slots (1/64 frame period), modulo
                       128; selects the track entry that is written
71:64      reserved    ignored
63:48      DX          negated half-angle of the camera's rotation about x
                       over the slot, signed, unit 2^-22 rad
47:32      DY          as DX, about y
31:16      DZ          as DX, about z
15:0       reserved    ignored
=========  ==========  ======================================================

The axes are x along a row to the right, y down the image and z forward
along the optical axis, and form a right-handed set.

Each record advances the integrated orientation by one slot and writes the
result to track entry ``SLOT``. Records are processed in arrival order, and
their slots are expected to increase by one. The block does not check the
order. One record per slot is the intended rate (about 281,000 ``clk``
cycles apart at 60 frames per second). The port takes a record at most
every 64 cycles and holds ``gyro_ready`` low while a record is being
integrated. While it can take a record, ``gyro_ready`` is high in
alternate cycles, because the port's inputs are registered before any
logic and a transfer is only seen one cycle after it. After a record is
taken, ``gyro_ready`` is high again within 73 cycles.

1.4 Register interface (south edge)
-----------------------------------

The register interface is an AMBA APB slave on ``pclk``. Every access has
at least one wait state. The following table lists its ports.

==================  =====  =====  ==========================================
Port                Dir    Bits   Function
==================  =====  =====  ==========================================
``apb_psel``        in     1      select
``apb_penable``     in     1      access phase
``apb_pwrite``      in     1      1 for a write
``apb_paddr``       in     12     byte address, bits 1:0 ignored
``apb_pwdata``      in     32     write data
``apb_prdata``      out    32     read data, valid with ``apb_pready``
``apb_pready``      out    1      access complete
``apb_pslverr``     out    1      error, valid with ``apb_pready``
``apb_irq``         out    1      interrupt, level, synchronous to ``pclk``
==================  =====  =====  ==========================================

An access starts at the first rising edge of ``pclk`` at which the slave
is idle and sees ``apb_psel`` high, whether or not ``apb_penable`` is
already high. It ends at the rising edge at which ``apb_pready`` is high.
A completed write with ``apb_pslverr`` high has no effect. A completed read
with ``apb_pslverr`` high returns 0.

1.5 Merged output (notch floor)
-------------------------------

The following table lists the merged output, which is clocked by ``clk``.

===============  =====  =====  =============================================
Port             Dir    Bits   Function
===============  =====  =====  =============================================
``mout_valid``   out    1      pixel valid
``mout_ready``   in     1      pixel accepted at a rising edge when both
                               are high
``mout_first``   out    1      high with the first pixel of a frame
                               (stripe 0, row 0, column 0)
``mout_data``    out    24     merged linear pixel, unsigned
===============  =====  =====  =============================================

Pixels leave in processing order: for each frame, for each stripe ``k``
from 0, for each row ``y`` from 0, the 192 image columns ``192k`` to
``192k+191`` from left to right. A frame of ``STRIPES`` stripes and
``ROWS`` rows is exactly ``192 * STRIPES * ROWS`` pixels. ``mout_valid``,
``mout_first`` and ``mout_data`` hold while ``mout_ready`` is low.
Backpressure loses no pixel and does not change any value. A sink that was
not reset with the core finds the start of the next frame by
``mout_first``; the pixels of a frame cut short by a core reset are not
sent again.

``mout_ready`` is the one input that acts on logic in the cycle it
arrives: it moves the output register and the output FIFO's read pointer
directly, because a registered copy would come one cycle late and a
registered output could then neither hold nor advance correctly. Its
input budget of 325 ps leaves about 573 ps for this after the setup
uncertainty.

1.6 Debug observation (south edge)
----------------------------------

The debug port shows the read pipeline of the exposure that
``DEBUG.SEL`` selects. The following table lists its ports, which are
clocked by ``clk``. Every debug output comes from a register.

=====================  =====  =====  ======================================
Port                   Dir    Bits   Function
=====================  =====  =====  ======================================
``dbg_coord_valid``    out    1      high for one cycle for each source
                                     coordinate that the lane registers
``dbg_coord_slot``     out    5      buffer row slot ``s`` of the window's
                                     top row
``dbg_coord_col``      out    8      buffer column ``c`` of the window's
                                     left column
``dbg_sample_valid``   out    1      high for one cycle for each
                                     interpolated sample that the lane
                                     registers
``dbg_sample``         out    16     the interpolated sample
=====================  =====  =====  ======================================

``dbg_coord_valid`` rises in the cycle in which the lane's source
coordinate register holds a new coordinate, and ``dbg_sample_valid`` in the
cycle in which its interpolated sample register holds the matching sample.
Coordinates and samples stay in order, so the n-th sample strobe belongs
to the n-th coordinate strobe. This holds while ``DEBUG.SEL`` is
unchanged. SEL selects the lane of both strobes in each cycle, so for six
cycles after it changes, a sample strobe can belong to a coordinate that
was not shown, and a coordinate shown before the change can have no
sample strobe. The distance between the two strobes is the sample latency
of section 4.1. While ``DEBUG.SEL`` is 3, both strobes stay low. Between
strobes, ``dbg_coord_slot`` and ``dbg_coord_col`` hold the last coordinate
shown and ``dbg_sample`` the last sample shown, and all three are 0 after
a core reset.

2. Registers
============

2.1 Map
-------

Registers are 32 bits wide. The registers at 0x000 and 0x004 live in the
``pclk`` domain and answer at any time, and a read of either returns the
value at the ``pclk`` edge at which ``apb_pready`` rises. All others live
in the ``clk`` domain and are reached through the clock-domain crossing.
Configuration registers marked *staged* take effect at a frame start after
a commit (section 3.3). The following table gives the map. Bits that are
not listed read 0 and ignore writes. An address that the table does not
list completes with ``apb_pslverr`` = 1.

=====  ==============  ======  =============================================
Addr   Name            Access  Fields (reset value)
=====  ==============  ======  =============================================
0x000  ID              RO      [31:0] 0x48445231
0x004  BRIDGE          RO      [0] CORE_RESET: 1 while the ``clk`` domain is
                               in reset as seen from ``pclk``
0x010  CTRL            RW      [0] ENABLE (0); [1] COMMIT, write 1 to
                               request a commit, reads 1 while the commit
                               is pending (0); [2] HOLD, while 1 no frame
                               starts (0)
0x014  STATUS          RO,     [0] BUSY (0), RO; [1] FRAME_DONE (0), W1C;
                       W1C     [2] RING_CLAMP (0), W1C; [3] COL_CLAMP (0),
                               W1C
0x018  IRQ_ENABLE      RW      [3:1] enables of STATUS bits 3:1 (0)
0x01C  FRAME_COUNT     RO      [15:0] frames completed since reset, wraps (0)
0x020  GEOMETRY        staged  [4:0] STRIPES, 1 to 20 (20);
                               [27:16] ROWS, even, 8 to 2160 (2160)
0x024  CENTER          staged  [11:0] CX (1920); [27:16] CY (1080), pixels
0x028  FOCAL           staged  [22:0] focal length, unsigned, unit 2^-10
                               pixel (2000 px: 0x1F4000)
0x02C  INV_FOCAL       staged  [22:0] reciprocal focal length, unsigned,
                               unit 2^-32 per pixel (2000 px: 0x20C49B)
0x030  TRACK_ORIGIN    staged  [22:0] track time of image row 0 of
                               frame 0, unit 2^-16 slot (0)
0x034  LINE_STEP       staged  [15:0] track slots per line, unit 2^-16
                               slot (1864)
0x038  ROW_OFFSET0     staged  [11:0] readout offset of exposure 0, lines (0)
0x03C  ROW_OFFSET1     staged  [11:0] exposure 1 (16)
0x040  ROW_OFFSET2     staged  [11:0] exposure 2 (32)
0x044  GAIN0           staged  [15:0] normalization gain of exposure 0,
                               unsigned, unit 2^-8 (0x0100)
0x048  GAIN1           staged  [15:0] exposure 1 (0x0800)
0x04C  GAIN2           staged  [15:0] exposure 2 (0x4000)
0x050  DEBUG           RW      [1:0] SEL, exposure shown at the debug port,
                               3 for none (3)
0x400  WT0[i]          RW      [7:0] weight of exposure 0, entry i, at
                               0x400 + 4i (0)
0x600  WT1[i]          RW      as WT0, at 0x600 + 4i
0x800  WT2[i]          RW      as WT0, at 0x800 + 4i
=====  ==============  ======  =============================================

Each weight table has ``WT_ENTRIES`` entries (32 in this release). An
entry index at or above ``WT_ENTRIES`` completes with ``apb_pslverr`` = 1.

2.2 Status and interrupt
------------------------

``BUSY`` is 1 from a frame start until the last position of a frame has
left the read and merge pipeline and every word group of the frame has
been written. ``FRAME_DONE`` is set when both have happened for a frame.
The last rows of the last stripe can be needed by no output row, so the
frame waits for their beats as well. When the next frame starts at once
(``ENABLE`` = 1, ``HOLD`` = 0), ``BUSY`` stays 1 between the two frames.

``RING_CLAMP`` is set when any lane's source row is clamped into the
shared buffer window, and ``COL_CLAMP`` when any lane's source column is
clamped into the stripe's 256 buffer columns (specification, section
4.4). Each is set one ``clk`` cycle after the lane's source coordinate
register takes the clamped position. A W1C bit is cleared by writing 1 to
it. An event in the same cycle as the clearing write wins, so the bit
stays set.

``apb_irq`` is high while ``STATUS[3:1] & IRQ_ENABLE[3:1]`` is not zero,
after a two-stage synchronizer and an output register in the ``pclk``
domain. It rises within eight ``pclk`` cycles of the event. After a
clearing write or an ``IRQ_ENABLE`` write completes, ``apb_irq`` takes its
new level within four ``pclk`` cycles. Writes to a read-only register
complete without error and have no effect.

3. Transfer rules
=================

3.1 Frames
----------

Setting ``CTRL.ENABLE`` starts a frame as soon as the engine is idle and
``CTRL.HOLD`` is 0.
A frame start copies the staged registers to the active set if a commit is
pending, and then takes input beats of stripe 0, row 0. When a frame ends
and ``ENABLE`` is still 1, the next frame starts at once. Clearing
``ENABLE`` lets the frame in progress finish, and no new frame starts.
Frame ``n`` (counted from 0 after reset) uses the track half selected by
``n mod 2`` (specification, section 4.2).

3.2 Requests that meet on one resource
--------------------------------------

The following table gives the outcome wherever two requests can meet on
one address or resource.

=========================================  =================================
Case                                       Outcome
=========================================  =================================
A buffer write and a read issue in the     The write takes the cycle. The
same cycle                                 read position is issued in a
                                           later cycle. No read is stalled
                                           once issued, and the sample
                                           latency stays 6 cycles.
A stripe row whose ring slot is still      The row is held in the staging
held by a lane                             (``sin_ready`` falls when the
                                           staging is full) until every
                                           position that reads the slot has
                                           been issued.
An output row whose rows are not all       The row waits. No read of it is
written                                    issued until the last row of its
                                           window has been written.
Three lanes whose row ranges span more     The window is limited to 28 rows
than the shared window                     from its lowest row, rows beyond
                                           it are clamped, and
                                           ``RING_CLAMP`` is set. The block
                                           never deadlocks.
A write to a staged register while a       The staged value changes at
frame runs and no commit is pending        once. The active value changes
                                           only at the next frame start
                                           after a commit.
A write to a staged register while a       Completes with ``apb_pslverr``
commit is pending                          = 1 and no effect, so the
                                           committed group is never mixed
                                           with a later one.
A commit requested while a commit is       One commit, of the staged values
pending                                    at the frame start.
A frame start while ``CTRL.HOLD`` is 1     No frame starts until HOLD is
                                           written 0.
A weight-table write or read while         Completes with ``apb_pslverr`` = 1
``BUSY`` is 1                              and no effect; a read returns 0.
A weight-table access while ``BUSY`` is 0  Carried out.
A gyro record for a track entry that       The homography reads the entry
the running frame reads                    when it is computed, up to two
                                           rows ahead, so it may get the old
                                           or the new entry. The
                                           homographies of rows 0 to 2 are
                                           computed at the frame start, so
                                           the reference entry and the
                                           entries that they read must be
                                           written before the frame starts,
                                           and the frame's other entries
                                           before its first row is started.
                                           A record is written to its entry
                                           before ``gyro_ready`` is high
                                           again.
Two gyro records back to back              Taken in order; the second waits
                                           while ``gyro_ready`` is low.
A W1C write and a status event in the      The event wins, and the bit
same cycle                                 stays set.
=========================================  =================================

3.3 Staged configuration and commit
-----------------------------------

Software writes the staged registers in any order and then writes
``CTRL.COMMIT`` = 1. At the first frame start after that write, every
staged register is copied into the active set in the same cycle, and
``COMMIT`` reads 0 again. Until then, writes to staged registers complete
with ``apb_pslverr`` = 1 and no effect; software that has the next group
ready waits for ``COMMIT`` to read 0. A frame therefore never mixes old and
new settings. Reads of a staged register return the staged value.

The weight tables are written only while ``BUSY`` is 0. Software that
loads them while ``ENABLE`` may be 1 first writes ``CTRL.HOLD`` = 1, waits
for ``BUSY`` = 0, loads every entry, and then writes ``HOLD`` = 0. No frame
starts in between, so a frame never uses a partly loaded table.

4. Performance
==============

4.1 Latency and throughput
--------------------------

The following table gives the figures that the testbench measures.

================================  ===========  ================================
Figure                            Bound        Condition
================================  ===========  ================================
Sample latency                    6 cycles     from the source coordinate
                                               register to the interpolated
                                               sample register, every bank
                                               alignment and write phase
Cycles per output pixel           1.9 at most  64-row band in steady state,
                                               input always valid, output
                                               always ready
Frame time                        16,000,000   3840 x 2160, 20 stripes
                                  cycles at
                                  most
================================  ===========  ================================

A stripe row takes 196 read positions (192 output columns and two guard
positions on each side) and 32 write cycles, so a steady row takes about
228 cycles, or about 1.19 cycles per output pixel.

5. Resets
=========

5.1 Core reset ``rst_n``
------------------------

``rst_n`` is asserted asynchronously and released synchronously in each
domain. It must be held low for at least 32 ``clk`` cycles and at least
6 ``pclk`` cycles (30 ns at the nominal clocks), so that the two-stage
reset synchronizers in both domains see it and every pipeline stage is
cleared. While the ``clk`` domain is in reset, and for the two cycles of
its synchronizer after ``rst_n`` rises:

* ``sin_ready``, ``gyro_ready``, ``mout_valid``, ``dbg_coord_valid`` and
  ``dbg_sample_valid`` are low, starting at the fall of ``rst_n`` itself,
  and no beat, record or pixel is transferred at any ``clk`` edge after
  the fall. ``mout_first``, ``dbg_coord_slot``, ``dbg_coord_col`` and
  ``dbg_sample`` are cleared at the first ``clk`` edge after the fall.
  ``mout_data`` is not cleared, and its value is undefined while
  ``mout_valid`` is low.
* Every ``clk`` register, the weight tables and the staged and active
  configuration return to their reset values, and pixels held in the
  output FIFO are dropped. The pose track keeps its entries, and a record
  taken before ``rst_n`` falls may or may not be written.
* An APB access to any register other than ID and BRIDGE completes with
  ``apb_pslverr`` = 1 and no effect, and BRIDGE.CORE_RESET reads 1.

The sources are not reset, so a beat or record that is offered when
``rst_n`` falls is offered again after the reset. The handshake outputs
follow the pin through the synchronizer's asynchronous clear, the reset's
buffer tree and one gate, 305 to 415 ps at SS (run 12, extracted), so a
fall that comes less than that delay and the port's output delay
(integration datasheet, section 4) before a ``clk`` edge can count as
before or after that edge.

A transfer to a register other than ID and BRIDGE that is in flight when
``rst_n`` falls ends with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0,
unless its ``apb_pready`` is already high at the fall or rises at the
first ``pclk`` edge after it. Such a transfer was acknowledged, and its
access made, before the reset, so it ends normally and a read returns the
register's value from before the reset. A transfer can therefore complete
normally up to two ``pclk`` cycles (10 ns at the nominal ``pclk``) after
``rst_n`` falls. Every response is one of these two outcomes in full.

After ``rst_n`` rises, ``gyro_ready`` is first high within 4 ``clk``
cycles.
``sin_ready`` stays low until software sets ``CTRL.ENABLE``, since ENABLE
resets to 0. The first frame after the reset then takes its beat 0 from
the next beat with ``sin_first`` = 1 (section 1.2), discarding any beats of
an interrupted frame before it, and its first pixel carries
``mout_first``. APB accesses to the ``clk`` domain complete with
``apb_pslverr`` = 1 until BRIDGE.CORE_RESET has fallen. CORE_RESET falls
once the ``pclk`` domain's synchronizer of ``rst_n`` has released and the
``clk`` domain's has released too, as seen through a two-stage
synchronizer in ``pclk``. At the nominal clocks this takes at most 3
``pclk`` cycles after ``rst_n`` rises, and while ``clk`` is stopped
CORE_RESET stays 1. An access that starts in the
first ``pclk`` cycle after ``rst_n`` rises therefore completes with
``apb_pslverr`` = 1.

5.2 APB reset ``presetn``
-------------------------

``presetn`` must be held low for at least 6 ``pclk`` cycles and at least
32 ``clk`` cycles. ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and
``apb_irq`` are 0 from the fall of ``presetn`` until the two cycles of the
``pclk`` domain's synchronizer after ``presetn`` rises have passed, and no
access starts in that time. No transfer completes at a ``pclk`` edge
after the fall. As in 5.1, the outputs follow the pin after a delay,
245 to 337 ps at SS (run 12, extracted, ``apb_prdata`` at bit 0 only), and
a fall that comes less than that delay and the output delay before a
``pclk`` edge can count as before or after that edge. Both ends of the crossing are cleared, so no half request
is left. A write that was in flight when ``presetn`` fell has either taken
effect in full or not at all. The ``clk`` domain keeps running: frames,
registers and tables are not affected by ``presetn``.

An access to ID or BRIDGE is answered as soon as the ``pclk`` domain has
left reset. An access to any other register waits, with ``apb_pready``
low, until the ``clk`` domain's synchronizer of ``presetn`` has released
as well, as seen through a two-stage synchronizer in ``pclk``. At the
nominal clocks this adds at most one ``pclk`` cycle, and while ``clk`` is
stopped such an access waits. An access whose ``apb_psel`` is already high
in the first ``pclk`` cycle after ``presetn`` rises is therefore taken two
or three ``pclk`` cycles after ``presetn`` rises, and completes normally.

5.3 Both resets
---------------

With both resets asserted together, each domain behaves as in 5.1 and 5.2.
The resets may be released in either order.

5.4 Reset pulses of any length
------------------------------

A pulse on ``presetn``, on ``rst_n`` or on both, of any length, in any
cycle of a transfer and with the clock edges in any order, never produces
a register or table access, an acknowledge or an interrupt that no APB
transfer asked for. Each access in the ``clk`` domain belongs to exactly
one APB transfer that started after the last reset, and each transfer
that completes normally has had its access. A pulse that reaches a
domain's reset synchronizers puts that domain in reset as in 5.1 and 5.2,
and the transfer in flight ends as they state: dropped by ``presetn``,
and completed by ``rst_n`` with ``apb_pslverr`` = 1 unless its
acknowledge had already returned.

The two ends of the register crossing never leave reset one without the
other. The ``clk`` end stays in reset until the ``pclk`` end has been
reset and has left reset again, and the ``pclk`` end takes no access to
the ``clk`` domain until the ``clk`` end's synchronizers have released, as
5.1 and 5.2 state. This holds for a pulse that reaches every reset
synchronizer of its pin. A pulse on the pin at the limit of the
synchronizer cells' minimum reset pulse width can reach one of them and
not another, and is not covered. The minimum lengths of
5.1 and 5.2 remain the lengths that clear every pipeline and handshake of
the block. A shorter pulse resets the registers of each domain that its
synchronizers reached, but may leave pipeline stages and data in flight
uncleared.
