.. ==========================================================================
.. run1_placement.rst     First synthesis and placement at 926 ps
.. ==========================================================================

=====================================
Run 1: first synthesis and placement
=====================================

1. Run
======

The first integrated RTL (close to commit c63e629, ``WT_ENTRIES`` = 64)
was synthesized and placed at 926 ps on the L-shaped floorplan with
``make place`` (ORFS, 6 threads). The layout picture is
``run1_placed.png``. The bench did not yet pass on this RTL, because of a
testbench driver fault that is unrelated to the netlist.

2. Size
=======

Synthesis gave 98,953 cells and 30,273 um2 of chip area including the
macros (13,472 um2 of standard cells). That is about twice the planned
50,000 cells. The merge unit alone maps to about 25,600 cells, the pose
unit to 10,600, each warp generator to 9,000 and the reciprocal to 7,000,
against plan estimates of 14,000, 7,000, 3,000 and 2,000. The
multipliers and their carry-save trees are the largest part. The
following table gives the figures of the placed database.

=================================  ===================
Figure                             Run 1
=================================  ===================
Placed standard cells              100,355
Taps and end caps                  7,200
Flip-flops                         17,530
SLVT share                         5.8%
Outline (W x H)                    351.5 x 234.4 um
Utilization over the L (outline)   52.0%
Channel width                      25.2 um
Global-route overflow              0 (11.6% of M2-M7)
=================================  ===================

``WT_ENTRIES`` was therefore set to 32, the low end of its range, for the
next run. The specification's planned size is corrected in its section
3.1.

3. Timing
=========

Setup at SS missed by 127.3 ps (573 endpoints), against the bound of
-46 ps. The report lists the worst path of each unit:

.. code-block:: text

   setup slow WNS   -127.3 ps  TNS   -25231.8 ps  573 failing endpoints
         u_bilinear_1   -127.3 ps  25 endpoints  diff_fx[0] -> horiz_top[23]
         u_pose_unit    -110.3 ps 230 endpoints  stage[0][55] -> g_slot[2].value[22]
         u_recip_unit    -98.7 ps 104 endpoints  stage_remainder[20][23] -> [21][22]
         u_warp_gen_1    -96.1 ps  43 endpoints  u_warp_gen_2.rows_low[1] -> u_stepper.plane_row[4]
         u_frame_ctrl    -48.6 ps  16 endpoints  cand_valid -> read_row[11]
         u_merge         -25.2 ps  31 endpoints  u_divider.held_bits[2][22] -> held_remainder[9][3]
   hold  fast WNS     -7.3 ps  TNS     -179.4 ps  97 failing endpoints
         u_strip_buffer_2 -7.3 ps  37 endpoints  write_data[126] -> u_bank_2.u_ram/wd_in[126]

Every failing stage holds a wide carry-propagate add or a compare built by
Yosys's own adder map (synthesis runs without ABC), in chains of 25 to 30
cells. The bilinear horizontal product stage holds a full 24-bit add after
its partial products. The warp generator's row clamp compares against a
register that synthesis merged across the three lanes, so one lane's
register drives the other two across the die. The hold misses are at the
macros' write-data pins before the clock tree, where the flow's hold
repair adds buffers.

4. Follow-up
============

The RTL of the bilinear interpolator, the pose unit, the reciprocal, the
warp generator, ``frame_ctrl`` and the merge divider is being restructured
to keep each carry-propagate add within one stage's budget. Run 2 places
the 32-entry RTL.
