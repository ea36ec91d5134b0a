.. ==========================================================================
.. plan.rst     Specification, floorplan and clocking of hdr_engine
.. ==========================================================================

=======================================
HDR merge engine: block specification
=======================================

1. Design
=========

``hdr_engine`` merges three staggered exposures (0 long, 1 medium, 2 short)
of a 3840 x 2160 Bayer sensor into one 24-bit linear Bayer image, and
removes rolling-shutter distortion with a rotation homography for every
exposure's row. The SoC holds four copies, one per camera at 60 frames per
second. The block runs at 926 ps (1.08 GHz) on ASAP7, as one flat level,
with twelve strip-buffer macros (fakeram_256x128) and one pose-track macro
(fakeram7_128x64).

The output image is processed in 20 vertical stripes of 192 columns. Each
stripe is read from memory as 256 columns, with 32 margin columns on each
side, and is walked from top to bottom. For each output row the pose unit
builds one homography per exposure. Three warp generators map every output
position to a source position in their exposure, the strip buffers return
the same-color 2x2 window around it, and the bilinear interpolators give
one sample per exposure. The merge normalizes the three samples, weighs
them by table, smooths the weights along the row, and divides the weighted
sum by the weight sum.

The one sizing parameter is ``WT_ENTRIES``, the number of weight-table
entries per exposure (32 to 128, 32 in this release, section 3.3).

The ports, registers and transfer rules are given in the interface
datasheet. A bit-exact reference model (``model/hdr_model.py``) implements
section 4 and writes the testbench's expected results.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The following table lists the clocks.

========  =======  =========================================================
Clock     Period   Use
========  =======  =========================================================
``clk``   926 ps   every unit but the APB side of ``apb_regs``
``pclk``  5 ns     APB slave, ID and BRIDGE registers, interrupt output
========  =======  =========================================================

The two clocks are asynchronous. Every APB access to a ``clk`` register
crosses in ``cdc_handshake``: the ``pclk`` side holds address, data and
direction in a register and toggles a request, the ``clk`` side sees the
toggle through ``sync_2ff``, carries out the access, holds the read data
and toggles an acknowledge, which returns through ``sync_2ff``. The only
other crossings are the interrupt level (``clk`` to ``pclk``, ``sync_2ff``),
the reset hold of the crossing (``sync_2ff`` into ``pclk``, ``reset_sync``
into ``clk``) and the resets (``reset_sync``). Each crossing path is bounded in the SDC
by ``set_max_delay`` of one destination period with
``-ignore_clock_latency``, and its hold check is removed by
``set_false_path -hold``.

**Clock tree.** ``clk`` enters at the south pin near x = W/2, below the
compute arm, and the tree builder spreads it from there over the
registers, with the clock gates of the lanes, tables and pose register
file as sinks of the root tree. The data that binds runs from the
per-lane registers of the stripe writer and the read address decode into
the SRAMs, and from the SRAMs into the window registers. The SRAMs are
therefore clocked at leaf depth, like those registers. They leave the
clock net while the tree is built, because the builder would give them a
tree of their own (clocked well ahead of the registers). Each then gets
its own branch of the register tree, one buffer shorter than the nearest
leaf path because its 25 fF clock pin slows the last buffer, with a
buffer every 45 um (``flow/scripts/cts_pre.tcl`` and
``cts_macro_clock.tcl``). The builder also balances the clock gates'
tree against the register tree only from its own estimate, so each gated
branch is moved or delayed by measured arrival at SS until its registers'
mean is within 14 ps of the ungated registers' (``cts_balance.tcl``).
The scan chains are then reordered so that each takes the flip-flops of
one leaf together (``cts_scan_order.tcl``), because a shift path between
leaves fails hold by the derated unshared clock path. Clock wires are
estimated as M5 (19 ohm/um against the platform's 51). Once the tree is
built the constraints are read again, since port budgets count from its
mean arrival, and setup (SS) and hold (SS and FF, 10 ps margin) are
repaired. ``flow/scripts/report_clock_tree.tcl`` gives the insertion
delay and skew over every register and SRAM clock pin at each corner.

2.2 Resets
----------

``rst_n`` and ``presetn`` are asserted asynchronously at their pins and
released through a two-stage ``reset_sync`` in each domain that uses them.
ASAP7 scan flip-flops have no reset pin, so the synchronized resets are
applied synchronously. Five synchronizers are used:

* ``rst_n`` into ``clk``: the core reset of every ``clk`` register;
* ``presetn`` into ``pclk``: the APB reset of every ``pclk`` register;
* ``rst_n`` into ``pclk``: also clears the ``pclk`` end of the crossing, and
  drives BRIDGE.CORE_RESET;
* ``presetn`` into ``clk``: also clears the ``clk`` end of the crossing;
* the ``pclk`` end's reset into ``clk`` (``u_reset_cross_c``): holds the
  ``clk`` end in reset until the ``pclk`` end has been reset.

Two ``sync_2ff`` carry ``core_rst`` and the ``clk`` end's APB reset into
``pclk``, and the ``pclk`` end starts no crossing access until both have
released. The ``pclk`` sequencer takes the core reset through one
settling flip-flop (``core_in_reset``), so every response of a transfer
is decided from one value. At the ``clk`` end each access and table
request is one flip-flop, so a write in flight when ``presetn`` falls
takes effect in full or not at all.

Both ends of the crossing are therefore cleared when either reset is
asserted, and no half request is left behind. A ``clock_gate`` enable is
forced on while its domain's reset is asserted, so that gated registers are
cleared too. The minimum reset length is 32 ``clk`` cycles and 6 ``pclk``
cycles. The slower of the two synchronizers needs 2 ``pclk`` cycles and the
clearing edge a third, and the longest cleared pipeline needs one ``clk``
edge once the synchronized reset is asserted, so both minimums keep a
margin of two. What each reset does alone is given in the interface
datasheet, section 5.

A register takes the synchronized reset at the next edge of its clock, so
the handshake outputs are gated as the reset is asserted: ``sin_ready``,
``gyro_ready``, ``mout_valid`` and the debug strobes by ``core_rst``, and
``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``apb_irq`` by
``apb_reset``.

2.3 Modes and test
------------------

The following table lists the modes.

=========  ================================================================
Mode       Setting
=========  ================================================================
``func``   ``scan_en`` = 0, ``clk`` at 926 ps, ``pclk`` at 5 ns
``shift``  ``scan_en`` = 1 by case analysis, both clocks at 10 ns
=========  ================================================================

The design uses full scan with eight chains, seven on ``clk`` and one on
``pclk``, stitched by location after global placement. No chain ends on a
synchronizer's first stage. The reset synchronizers use flip-flops with an
asynchronous reset and stay out of the chains. ``clock_gate`` wraps
ICGx1_ASAP7_75t_R with SE on ``scan_en``. Clock gates serve the weight
tables, the pose register file, the configuration registers and the lane
datapaths, which are idle between frames. At-speed capture is timed in
``func``.

``scan_en`` is driven by the tester and changes only between shift and
capture, with at least ten ``clk`` periods (two ``pclk`` periods) from a
change to the next active clock edge. The flow therefore times paths from
``scan_en`` as ten-cycle (two-cycle) multicycle paths, so that repair does
not build its 17,000-pin tree for one period. Sign-off holds ``scan_en``
by case analysis in each mode, so no signed-off path relies on the
multicycle. The synchronizers' first stages are kept off the chains, and
their scan input takes their own D.

3. Units and data flow
======================

3.1 Units
---------

The following table lists the first-level modules. Each has its own file,
and the lane units are instantiated once per exposure.

===============  ============================================================
Unit             Function
===============  ============================================================
pose_unit        Gyro intake, quaternion integration, track ring in
                 ``sram_track``, row-time interpolation, relative rotation,
                 homography per exposure row. A microsequencer with its
                 program in a case ROM drives a register file, two
                 three-stage 24 x 24 multipliers and one adder.
stripe_writer    Input register, packing of two beats into a word, staging
                 of two word groups (three words each)
frame_ctrl       Frame, stripe, row and position sequencing, the shared row
                 window, write-slot and read-issue scheduling, output
                 credit, BUSY and events
warp_gen (x3)    Double-buffered homography, knot projection, reciprocal
                 requests, row range, linear steps, clamps, transport
                 register
recip_unit       Pipelined reciprocal shared by the three warp generators
strip_buffer     Source coordinate register, decode, write register, four
(x3)             ``sram_bank`` macros, column select, window register
bilinear (x3)    Corner assignment and interpolation in the Bayer plane,
                 interpolated sample register
merge            Normalization, weight tables, 5-tap weight smoother,
                 weighted sum, divide, output FIFO
apb_regs         APB slave, crossing, registers, staged configuration,
                 status and interrupt
===============  ============================================================

The common wrappers are ``sram_bank`` (fakeram_256x128), ``sram_track``
(fakeram7_128x64), ``clock_gate``, ``sync_2ff``, ``reset_sync`` and
``cdc_handshake``. Shared constants are in ``hdr_pkg``.

3.2 Unit interfaces
-------------------

All units below run on ``clk`` and take the synchronized core reset
``core_rst`` (active high, synchronous). The following table gives the
signals between units. A one-cycle pulse is marked *pulse*.

==================  ==============  ==============  ===========================
Signal              From            To              Meaning
==================  ==============  ==============  ===========================
``cfg_*``           apb_regs        all             active configuration
``frame_start``     frame_ctrl      all             pulse; the commit is
                                                    applied at the same edge,
                                                    and units restart their
                                                    frame counters
``frame_parity``    frame_ctrl      pose_unit       ``n mod 2`` of the frame
                                                    being started
``h_valid[e]``,     pose_unit,      warp_gen e      homography of the next
``h_ready[e]``,     warp_gen                        row of exposure e, nine
``h_data``                                          24-bit entries
``rq_valid[e]``,    warp_gen e,     recip_unit      reciprocal request of
``rq_ready[e]``,    recip_unit                      lane e, 24 bits
``rq_w[e]``
``rs_valid[e]``,    recip_unit      warp_gen e      reciprocal result,
``rs_r``                                            24 bits
``rng_valid[e]``,   warp_gen e      frame_ctrl      row range of the next row
``rng_lo[e]``,                                      (image rows), held until
``rng_hi[e]``                                       ``row_start``
``row_start``       frame_ctrl      warp_gen        pulse; starts the next
                                                    row with window
``win_lo``,                                         ``win_lo`` to ``win_hi``
``win_hi``
``adv``             frame_ctrl      warp_gen,       registered; the
                                    strip_buffer    coordinate registers load
                                                    the next position at the
                                                    next edge
``tr_*[e]``         warp_gen e      strip_buffer e  transport register: slot,
                                                    column, fractions
``grp_valid``,      stripe_writer   frame_ctrl,     head word group, one word
``grp_data[e]``                     strip_buffer    per exposure
``wr_go``,          frame_ctrl      stripe_writer,  registered; the write
``wr_slot``,                        strip_buffer    registers load the head
``wr_word``                                         group at the next edge,
                                                    and the writer pops it
``smp_valid``,      bilinear e      merge           interpolated sample
``smp[e]``                                          register (edge 6)
``pos_retire``      merge           frame_ctrl      pulse; one position has
                                                    left the merge (written
                                                    to the FIFO or dropped
                                                    as a guard)
``fifo_count``      merge           frame_ctrl      output FIFO occupancy
``tbl_*``           apb_regs        merge           weight-table access
``busy``,           frame_ctrl,     apb_regs        STATUS inputs
``ev_*``            warp_gen
==================  ==============  ==============  ===========================

``adv`` and ``wr_go`` are never high in the same cycle. ``wr_go`` is
never high in two cycles in a row. The first ``adv`` of a row comes at
least four cycles after its ``row_start``, and the warp generator holds a
valid transport register from then on. The pose unit sends homographies in
the order stripe, row, exposure, for every stripe of the frame, and each
warp generator counts rows and stripes in the same order.

3.3 Size
--------

The block was planned at about 50,000 cells. The first synthesis, with
``WT_ENTRIES`` = 64, gave 98,953 cells, so ``WT_ENTRIES`` is set to 32,
the low end of its range, and the planned size is corrected to about
95,000 synthesized cells. The following table gives the mapped size of
each unit from its own synthesis.

============================  ===============  ================
Unit                          Cells, planned   Cells, mapped
============================  ===============  ================
merge (64 entries)            14,000           25,600
merge (32 entries)                             22,600
pose_unit                     7,000            10,600
warp_gen, each of three       3,000            9,000
recip_unit                    2,000            7,000
bilinear, each of three       2,000            3,700
strip_buffer, each of three   2,500            2,100
apb_regs                      2,500            2,400
stripe_writer                 1,500            2,000
frame_ctrl                    800              1,500
============================  ===============  ================

The multipliers and their carry-save trees take most of the difference.
No logic is added or removed to approach the planned figure.

4. Arithmetic
=============

4.1 Notation
------------

All values are integers. ``a >> n`` is an arithmetic shift right, which
rounds towards minus infinity. ``p(a, b)`` is ``(a * b) >> 22`` for two
signed 24-bit values. ``wrap24(a)`` keeps the low 24 bits as a signed
value. Unless stated otherwise, sums are formed exactly and wrapped to 24
bits at the end; with the stated ranges no wrap occurs in normal use.

4.2 Pose unit
-------------

**Quaternion format.** A quaternion is (w, x, y, z) in signed Q1.22 (24
bits, 1.0 = 2^22). The integration state ``q`` resets to identity
(2^22, 0, 0, 0).

**Integration.** A record with RESTART = 1 sets ``q`` to identity. A record
with RESTART = 0 takes the increments ``dx``, ``dy``, ``dz`` (16-bit
signed, sign-extended) and forms:

.. code-block:: text

   w1 = w - p(x,dx) - p(y,dy) - p(z,dz)
   x1 = x + p(w,dx) + p(y,dz) - p(z,dy)
   y1 = y + p(w,dy) - p(x,dz) + p(z,dx)
   z1 = z + p(w,dz) + p(x,dy) - p(y,dx)
   n  = p(w1,w1) + p(x1,x1) + p(y1,y1) + p(z1,z1)
   s  = (3 * 2^22 - n) >> 1
   q  = (p(w1,s), p(x1,s), p(y1,s), p(z1,s))

The last three lines are one Newton step towards unit norm.

**Track.** The track entry ``SLOT`` is then written with ``q`` in Q1.14,
each component rounded as ``(c + 128) >> 8`` and packed as
``{w, x, y, z}`` from bit 63 down. A track entry read back is expanded to
Q1.22 by ``<< 8``.

**Row time.** For output row ``y`` of exposure ``e`` in frame parity
``P``, the row time in track units (Q7.16, modulo 2^23) is:

.. code-block:: text

   tau = (TRACK_ORIGIN + (P << 22) + (y + ROW_OFFSETe) * LINE_STEP) mod 2^23
   i   = tau[22:16]        i1 = (i + 1) mod 128        f = tau[15:8]
   ref = (TRACK_ORIGIN[22:16] + 64 * P) mod 128

**Interpolation.** With ``a`` and ``b`` the Q1.14 entries ``i`` and ``i1``,
each component of the orientation at the row time is exact:
``qt = a * 256 + (b - a) * f``.

**Relative rotation.** With ``r`` the entry ``ref`` expanded to Q1.22 and
``c = (r.w, -r.x, -r.y, -r.z)``, ``qr = c (x) qt`` is formed with each
product as ``p()``:

.. code-block:: text

   w = p(cw,tw) - p(cx,tx) - p(cy,ty) - p(cz,tz)
   x = p(cw,tx) + p(cx,tw) + p(cy,tz) - p(cz,ty)
   y = p(cw,ty) - p(cx,tz) + p(cy,tw) + p(cz,tx)
   z = p(cw,tz) + p(cx,ty) - p(cy,tx) + p(cz,tw)

**Rotation matrix.** The homogeneous form is used, so that a norm that is
not exactly one only scales the matrix and cancels in the projection. With
``ww = p(w,w)``, ``xy = p(x,y)`` and so on (ten products):

.. code-block:: text

   R00 = ww + xx - yy - zz     R01 = 2(xy - wz)     R02 = 2(xz + wy)
   R10 = 2(xy + wz)            R11 = ww - xx + yy - zz   R12 = 2(yz - wx)
   R20 = 2(xz - wy)            R21 = 2(yz + wx)     R22 = ww - xx - yy + zz

**Homography.** The warp generator works in coordinates centred on
(CX, CY), so ``K R K^-1`` reduces to nine entries:

.. code-block:: text

   H00 = R00   H01 = R01   H02 = p(R02, FOCAL)        (unit 2^-10 px)
   H10 = R10   H11 = R11   H12 = p(R12, FOCAL)        (unit 2^-10 px)
   H20 = p(R20, INV_FOCAL)  H21 = p(R21, INV_FOCAL)   (unit 2^-32 / px)
   H22 = R22

Each entry is ``wrap24``. ``h_data`` carries them as
``{H00, H01, H02, H10, H11, H12, H20, H21, H22}`` from bit 215 down. Per
homography the unit forms 34 products; three homographies per row are 102
products, or 51 cycles on two multipliers, against about 228 cycles per
row.

4.3 Warp generator
------------------

Output row ``y`` of stripe ``k`` has 196 positions ``j`` = 0 to 195 at
image column ``x = 192k - 2 + j``. Positions 2 to 193 are output columns
``192k`` to ``192k + 191``; positions 0, 1, 194 and 195 are guard
positions for the weight smoother.

**Knots.** Knot ``n`` (0 to 7) lies at ``j = 32n``. With
``X = 192k - 2 + 32n - CX`` and ``Y = y - CY``:

.. code-block:: text

   U  = H00*X + H01*Y + (H02 << 12)               (unit 2^-22 px)
   V  = H10*X + H11*Y + (H12 << 12)
   W  = ((H20*X + H21*Y) >> 10) + H22             (unit 2^-22)
   Wc = min(max(W, 2^21), 2^23 - 1)
   r  = floor((2^45 - 1) / Wc)                    (recip_unit, Q1.23)
   Ku = (CX << 10) + (((U >> 12) * r + 2^22) >> 23)    (unit 2^-10 px)
   Kv = (CY << 10) + (((V >> 12) * r + 2^22) >> 23)

``Ku`` and ``Kv`` are ``wrap24``. The products before the shifts are exact
(up to 38 bits for ``U`` and ``V``, 49 bits for the reciprocal products).
The reciprocal unit is a non-restoring divider of one quotient bit per
stage and returns each result 25 cycles after it accepts the request, so
each lane keeps up to three requests outstanding. The reciprocal is one unit low for ``Wc = 2^22``, so the projection is
rounded rather than truncated, which makes the identity rotation exact
for every ``|X|`` and ``|Y|`` below 4096.

**Linear steps.** For ``j = 32n + m`` (``m`` = 0 to 31):
``u = Ku[n] + (((Ku[n+1] - Ku[n]) * m) >> 5)`` and likewise ``v``. An
accumulator that adds ``Ku[n+1] - Ku[n]`` each position and is shifted by
5 gives the same values.

**Row range.** With ``vmin`` and ``vmax`` the least and greatest ``Kv`` of
the eight knots:

.. code-block:: text

   lo = min(max((vmin >> 10) - 1, 0), ROWS - 4)
   hi = min(max((vmax >> 10) + 2, 3), ROWS - 1)

Because the positions lie between knots, every row that a window of the
row can reach after the image clamp of 4.4 lies in ``lo`` to ``hi``. The
range is clipped to the image (``hi`` is at most ``ROWS - 1``), so the last
output rows of a stripe need no row past the image and a stripe, and the
last frame, complete without any later input.

4.4 Source coordinate and clamps
--------------------------------

For position ``j`` with ``px = x & 1`` and ``py = y & 1`` (two's
complement, so ``x = -1`` has ``px = 1``):

.. code-block:: text

   u1 = u - (px << 10)          i  = u1 >> 11      fx = (u1 >> 3) & 255
   v1 = v - (py << 10)          iv = v1 >> 11      fy = (v1 >> 3) & 255

The fractions run from 0 to 256. A fraction of 256 ("far") selects the
window's far sample exactly; it arises only from the clamps below. The
RTL carries each fraction as 8 bits and a far flag, with the fraction 0.
The far flag in x points the left column select at the right column when
the select registers load, and the far flag in y points the top row
select at the bottom row in the window register, so both of the window's
columns or rows give the far sample (section 4.6). Neither adds logic to
the sample path.

**Image clamp.** With ``imax = (192 * STRIPES - 4) / 2`` and
``vmaxi = (ROWS - 4) / 2``: if ``i < 0`` then ``i = 0`` and ``fx = 0``; if
``i > imax`` then ``i = imax`` and ``fx = 256``. Rows likewise with
``iv``, ``vmaxi`` and ``fy``. So a source coordinate on the last two
image rows or columns reads the sample there exactly, and an identity pose
returns every pixel of the image unchanged, edges included. Then ``cimg = 2i + px`` and ``r0 = 2iv + py``.
The window's rows ``r0`` and ``r0 + 2`` and columns ``cimg`` and
``cimg + 2`` then lie in the image, so margin columns outside the image
are never read.

**Buffer clamp.** ``c = cimg - (192k - 32)``. If ``c < 0`` then
``c = px`` and ``fx = 0``; if ``c > 252 + px`` then ``c = 252 + px`` and
``fx = 256``. Either sets COL_CLAMP. A source column outside the
stripe's 256 buffer columns therefore never wraps to the other side of the
buffer.

**Window clamp.** If ``r0 + 2 > win_hi`` then
``r0 = win_hi - 2 - ((win_hi - py) & 1)`` and ``fy = 256``. If
``r0 < win_lo`` then ``r0 = win_lo + ((win_lo ^ py) & 1)`` and ``fy = 0``.
Either sets RING_CLAMP.

The transport register then holds ``s = r0[4:0]``, ``c`` (8 bits), ``fx``
and ``fy`` (8 bits each) and their far flags.

**Shared window.** At each ``row_start``, with ``LO`` the least ``lo`` and
``HI`` the greatest ``hi`` of the three lanes, and ``plo`` the previous
row's ``win_lo`` in the stripe (0 for row 0):

.. code-block:: text

   win_lo = max(LO, plo)
   win_hi = max(min(HI, win_lo + 27), win_lo + 3)

The window is at most 28 rows, and its lowest row never falls within a
stripe, so a row that has been overwritten is never needed again.

4.5 Strip buffer addressing
---------------------------

Buffer row slot ``s`` holds image row ``r`` with ``s = r mod 32``. A sample
of slot ``s`` and buffer column ``c`` lies as the following table gives.

=====================  ===========================
Field                  Bits
=====================  ===========================
Bank                   ``{s[1], c[3]}``
Bank address (8 bits)  ``{s[4:2], s[0], c[7:4]}``
Lane in the 128-bit    ``c[2:0]``, sample bits
word                   ``[16l+15:16l]``
=====================  ===========================

The window's corners are ``A`` (``s``, ``c``), ``B`` (``s``, ``c + 2``),
``C`` (``s + 2 mod 32``, ``c``) and ``D`` (``s + 2 mod 32``, ``c + 2``).
Rows ``s`` and ``s + 2`` differ in bit 1, and columns ``c`` and ``c + 2``
lie in one word when ``c[2:0]`` is at most 5 and in the two words of
opposite parity otherwise, so each bank is read at most once per window.

A write of word ``w`` (0 to 31) of image row ``r`` puts the 128-bit word
in bank ``{r[1], w[0]}`` at address ``{r[4:2], r[0], w[4:1]}``.

4.6 Bilinear interpolation
--------------------------

With 16-bit corners ``A``, ``B``, ``C``, ``D`` and fractions ``fx``,
``fy`` from 0 to 256:

.. code-block:: text

   top = A * (256 - fx) + B * fx
   bot = C * (256 - fx) + D * fx
   smp = (top * (256 - fy) + bot * fy + 32768) >> 16

The RTL forms the same value as differences: ``top = (A << 8) + (B - A)
* fx`` and ``smp = ((top << 8) + (bot - top) * fy + 32768) >> 16``. A far
flag in x replaces ``A`` by ``B`` and ``C`` by ``D`` and sets ``fx`` to 0,
and a far flag in y replaces ``A`` by ``C`` and ``B`` by ``D`` and sets
``fy`` to 0, which gives the same value as a fraction of 256 with 8-bit
multipliers.

4.7 Merge
---------

For each position, with ``s0``, ``s1``, ``s2`` the three samples:

.. code-block:: text

   ne  = (se * GAINe) >> 8                       (24 bits, cannot overflow)
   ke  = (se * WT_ENTRIES) >> 16                 (table index)
   we  = WTe[ke]                                 (8 bits)

The weight smoother is the symmetric 5-tap low-pass
``h = (-6, 36, 68, 36, -6) / 128``, whose gain at DC is one. It is built
as in "Implementación de Filtros FIR sobre FPGA" (INTI, 2013), section
"Codificación: Canonic Signed Digit": the coefficients are canonic signed
digits (36 = 2^5 + 2^2, 68 = 2^6 + 2^2, 6 = 2^3 - 2^1), the taps are folded
for symmetry, and the products are shifts and adds. Its output is rounded
half up and saturated as in section "Overflow y Ajuste de Salida" of the
same document:

.. code-block:: text

   acc = 68*w(j) + 36*(w(j-1) + w(j+1)) - 6*(w(j-2) + w(j+2))
   wse = min(max((acc + 64) >> 7, 0), 255)

It is formed for positions 2 to 193, whose taps lie in the same row. Then:

.. code-block:: text

   den = ws0 + ws1 + ws2
   num = ws0*n0 + ws1*n1 + ws2*n2
   out = n2                 if den = 0
   out = floor(num / den)   otherwise

``out`` is at most the largest ``ne``, so it fits 24 bits. With every
exposure saturated, the tables give weight 0 and the short exposure's
normalized value is sent.

5. Strip buffers and the memory change
======================================

Each exposure's strip buffer is a circular buffer of 32 rows by 256
columns of 16-bit samples, in four banks of 256 words of 128 bits. The
release withdrew the 256x256 shape that the first plan used (two macros
per exposure, one for each value of ``s[1]``). The twelve 256x128 macros
hold the same bits, each old word split into halves by ``c[3]`` at an
unchanged address, as the bank map gives. Read latency and throughput are
unchanged.

A build script writes the flow's macro list from the kit's views with
fakeram7_256x256 removed, and a project check fails when that shape
appears in the macro list, a netlist, the database or the GDS.

6. Read pipeline, scheduling and throughput
===========================================

6.1 Read pipeline
-----------------

The read pipeline of every lane runs in lockstep for one output position.
The following table counts rising edges from the source coordinate
register.

=====  ======================================================================
Edge   Stage
=====  ======================================================================
0      Source coordinate register of the lane, loaded from the transport
       register when ``adv`` was high
1      Decode (slot ``s + 2``, column word ``c[7:3] + 1``, bank select) and
       read or write address mux, captured by the macros
2      Macro read, column select at the macros' data pins, window register
3-6    Corner assignment, horizontal products, vertical difference and
       product, rounding; interpolated sample register at edge 6
=====  ======================================================================

A macro read takes 218 ps typical, 240 ps with the 10% derate, so the
column select has about 600 ps. The decode stage is a 5-bit add and a
5-bit increment, with about 150 ps of slack by estimate.

6.2 Scheduling
--------------

Each cycle ``frame_ctrl`` decides what the macros do two edges later: a
write of the head word group, a read of the next position, or nothing. It
registers the decision as ``wr_go`` or ``adv``. A write cycle issues no
read in any lane, because the macros are single-port and a window may use
all four banks. Because the decision is registered before the coordinate
register loads, the coordinate register only ever holds a read that the
macros take at the next edge, and the latency is 6 cycles with any
pattern of writes and stops.

A write is granted when the writer holds a group, no write was granted in
the previous cycle, and the group's row ``R`` of the current stripe obeys
``R <= L + 31``. ``L`` is the lowest row still needed: the ``win_lo`` of
the row being issued, or, once that row is fully issued and the three
ranges of the next row are held, the next row's ``win_lo``, or 0 at a
stripe start before the first row's ranges are held. Without the second
case a first window that reaches past row 31 could never be written.
Writes of the next stripe wait until every position of the current stripe
has been issued. Writes take priority over reads.

A read is issued when the current row has been started, positions remain
in it, no write is granted, and the output FIFO has room:
``fifo_count + inflight < FIFO_DEPTH``, with ``inflight`` the positions
issued and not yet retired by the merge. A row is started when all three
lanes hold a range, every row up to ``win_hi`` has been written, and the
previous row's positions have all been issued.

6.3 Throughput
--------------

A stripe row is 192 input beats and 32 write cycles. The reads take 196
positions, so a steady row takes about 228 cycles, plus the four cycles
between ``row_start`` and the first ``adv``, which writes can use. That is
about 1.2 cycles per output pixel, against the limit of 1.9. A stripe also
waits at its start for the rows of its first window, at 192 cycles per
row. At 2160 rows a stripe takes about 0.50 M cycles, and a frame of 20
stripes about 10 M cycles, against 16 M. The testbench measures a 64-row
band in steady state (12,288 output pixels) and the stripe start, and the
frame time is computed from those two figures.

7. Floorplan
============

The die is the 3:2 bounding box W x H with the notch (x > W/2, y > H/2)
removed for the tone mapper. The notch has no rows, no placement and a
routing blockage on every layer. The outline is derived in section 7.1.

The twelve bank macros (16.72 x 84 um) form a 2 x 6 array in the west arm,
flush with its west, north and south edges. Each lane owns one vertical
channel with two macros on each side, whose pin edges face the channel.
The macros' pins all lie on one vertical edge on M4, with read data at the
far end and address, control and clock near the corridor. The rows are
mirrored so that those pins face the corridor: in the bottom row MY left
of the channel and R0 right of it, in the top row R180 left and MX right.
Macros never turn by 90 degrees, since their M4 pins would then lie across
the layer's direction. The corridor between the rows holds the stripe
writer, the decode and the bilinear interpolators. The compute arm
(x > W/2, y < H/2) holds the merge at the inner corner, the warp
generators and the reciprocal near the corridor's east end, and the pose
unit with its track macro and the APB registers along the south edge.

7.1 Sizes
---------

A channel must be at least 18 um wide with a row halo of 1 um or less,
because rows under 14 um beside a macro get no well taps and every cell
must lie within 30 um of a tap. The top row therefore needs
``W/2 >= 6 * 16.72 + 3 * 18 = 154.3 um``. The area over the L is
``3/4 * W * H``. At 52% utilization, with about 9,000 um2 of placed cells
and 17,215 um2 of macros, ``W * H = 4/3 * 26,215 / 0.52 = 67,220 um2``,
so ``W = 317.5 um`` and ``H = 211.7 um``. The macro rows take 168 um of
the height, which leaves a corridor of 43.7 um, and the west arm of
158.8 um leaves channels of 19.4 um. The outline is set at RTL freeze
from the routed cell area of the first full pass.

7.2 Pins and supplies
---------------------

``sin_*`` lie on the west edge within the corridor. ``clk`` and ``rst_n``
lie on the south edge near ``x = W/2``. The gyro, APB, debug and scan pins
lie on the south edge under the compute arm. ``mout_*`` lie on the notch
floor next to the inner corner. No pin lies on the north edge, the east
edge or the notch wall.

The supply mesh is on M8 and M9, which carry no signal, and is fed at the
block's M9 pins. Below it, the followpin rails, the via stacks to the mesh
and M5 straps over the macros' M4 supply stripes are the only supply
shapes. Signals route on M1 to M7. The clock enters at the south pin near
``x = W/2``, and the macros' clock pins hang on the register tree. For
the drop analysis each 256x128 macro takes 3.5 mW and the 128x64 macro
1 mW.

8. Timing budgets
=================

The following port budgets bind in ``func``. They count from the mean
clock arrival at the registers.

==========  ========  ===========  ============
Interface   Clock     Input delay  Output delay
==========  ========  ===========  ============
``sin_*``   ``clk``   415 ps       415 ps
``gyro_*``  ``clk``   465 ps       465 ps
``apb_*``   ``pclk``  2.5 ns       2.5 ns
``mout_*``  ``clk``   325 ps       325 ps
``dbg_*``   ``clk``                463 ps
==========  ========  ===========  ============

The ready signal of each interface takes the same budget as its data.
Every input is registered before any logic, and every output comes from a
register, with one exception: ``mout_ready`` moves the output register
and the output FIFO's read pointer in the cycle it arrives. A registered
copy would arrive one cycle late, and the output register could then
neither hold a pixel (sending it twice) nor advance (losing it) correctly.
The 325 ps input budget leaves about 573 ps for that logic after the
28 ps of uncertainty. Uncertainty is 28 ps for setup and 8 ps for hold on every clock
in both modes. Setup is checked at SS (0.63 V, 100 C) and hold at SS and
FF, with 5% OCV derates on cells and nets and 10% on the macros, which
have typical views only.

A 16 x 16 product takes about 900 ps at SS before any wire, so one stage
holds at most a 16 x 8 partial-product reduction or a 32-bit carry
propagate add, and larger products keep a carry-save pair between stages.
The bilinear fractions are 8 bits. Every macro input needs 50 ps of hold
at every corner, so each lane's write data is registered once per lane and
buffered before its four macros.

9. Verification
===============

The reference model comes before the RTL and writes the expected results
into tests/cases/. The self-checking testbench is written from this
specification and the interface datasheet, observes only ports, and
compares every output pixel with the model. The ``dbg_*`` port gives the
latency at every bank alignment: ``c[2:0]`` 0 to 7, ``c[3]``, ``s[1]`` and
the ring wrap. The runs cover the sustained workload, alignment, the
writer held at the ring limit by a stopped output, random backpressure on
both sides, gyro and pose, APB and crossings, each reset alone and
together in mid-traffic and in each cycle of a crossing transfer, image
edges and clamps, and table loads.

9.1 Test cases
--------------

Each case is a folder ``tests/cases/NAME`` that the model's generator
writes and the testbench reads with ``$readmemh``. The bench selects it by
``+case=NAME``. The following table lists the files. Every line holds one
word in hexadecimal.

=============  =========  ==================================================
File           Width      Contents
=============  =========  ==================================================
``meta.hex``   32 bits    number of frames ``F``; then for each frame the
                          counts of register writes, gyro records, input
                          beats and output pixels; then the expected
                          STATUS bits 3:2 after the last frame (bit 2
                          RING_CLAMP, bit 3 COL_CLAMP, others 0)
``regs.hex``   44 bits    register writes ``{addr[11:0], data[31:0]}`` of
                          every frame, in order
``gyro.hex``   80 bits    gyro records of every frame, in order
``sin.hex``    64 bits    input beats of every frame, in order
``mout.hex``   24 bits    expected output pixels of every frame, in order
=============  =========  ==================================================

The writes and records of frame 0 are applied after reset, and the frame
is then started by writing CTRL = 0x3 (ENABLE and COMMIT). The writes of
frame ``f`` > 0 are staged writes followed by a write of CTRL = 0x3, and
are applied together with the records of frame ``f`` early in frame
``f - 1``; the generator places those records in track slots that frame
``f - 1`` does not read. The bench writes CTRL = 0x0 during the last
frame, so that no further frame starts. The first record of every case
has RESTART = 1, so that a case run again after a core reset gives the
same results. Weight-table writes appear only among the writes of frame 0.
The bench drives ``sin_first`` with the first beat of every frame and
expects ``mout_first`` with the first pixel of every frame.
