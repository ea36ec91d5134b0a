.. ==========================================================================
.. bank_map.rst     Old-to-new strip-buffer bank map
.. ==========================================================================

==========================
Strip-buffer bank map
==========================

1. Change
=========

The memory release withdrew the fakeram7_256x256 shape. Each exposure's
strip buffer was planned as two 256x256 macros, one for each value of the
row slot bit ``s[1]``, read at one 8-bit address. It is now four
fakeram_256x128 macros of equal total capacity. Each old 256-bit word is
split into halves by the column word parity ``c[3]``, and both halves keep
the old address. Read latency (one cycle) and throughput (one window per
cycle) are unchanged.

2. Map
======

The following table maps each old macro and word half to its new bank for
exposure ``e`` (0, 1 or 2). The address is ``{s[4:2], s[0], c[7:4]}`` in
both cases.

===================================  ============  =========  =====================================
Old macro and bits                   ``s[1]``      ``c[3]``   New bank (instance)
===================================  ============  =========  =====================================
``(e, 0)`` bits 127:0                0             0          bank 0 (``u_strip_buffer_e.u_bank_0``)
``(e, 0)`` bits 255:128              0             1          bank 1 (``u_strip_buffer_e.u_bank_1``)
``(e, 1)`` bits 127:0                1             0          bank 2 (``u_strip_buffer_e.u_bank_2``)
``(e, 1)`` bits 255:128              1             1          bank 3 (``u_strip_buffer_e.u_bank_3``)
===================================  ============  =========  =====================================

Within a bank word, the sample of column lane ``c[2:0]`` occupies bits
``[16 c[2:0] + 15 : 16 c[2:0]]``, as it did within each half of the old
word.

3. Placement
============

The following table gives where each lane's banks are placed in the
2 x 6 array of the west arm (specification, section 7). Lane ``e`` owns channel
``e``.

=========  ==========================  ===========================
Row        Left of channel ``e``       Right of channel ``e``
=========  ==========================  ===========================
Top        bank 2, R180                bank 3, MX
Bottom     bank 0, MY                  bank 1, R0
=========  ==========================  ===========================
