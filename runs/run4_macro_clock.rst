.. ==========================================================================
.. run4_macro_clock.rst     SRAM clock pins at leaf depth
.. ==========================================================================

====================================
Run 4: SRAM clock pins at leaf depth
====================================

Run 4 started from run 3's placed database and ran the clock tree and
global routing again with the ``cts_post.tcl`` of commit 31fc166 (4 and
6 threads). Each SRAM gets a copy of the leaf buffer nearest its clock
pin, placed at the pin, on that buffer's input net, in place of a load on
a leaf up to 135 um away. Detailed routing was not run, to leave the
machine to run 3.

The following table compares the two runs after the clock tree, at SS
with placement parasitics.

==================================  ==============  ==============
Figure                              Run 3           Run 4
==================================  ==============  ==============
Register insertion, mean            430.0 ps        430.2 ps
Register skew                       153.6 ps        153.6 ps
SRAM clock pins against registers   +119.7 ps       +44.1 ps
SRAM clock pin spread               300.8 ps        69.5 ps
Setup after repair (tree)           +0.1 ps         +3.4 ps
Hold after repair (tree)            -92.0 ps        -61.6 ps
Hold buffers (tree)                 3,285           13,243
Setup after global routing          +0.1 ps         +0.3 ps
Hold after global routing           met (10 ps)     met (10 ps)
Overflow                            0               0
==================================  ==============  ==============

In run 4 the SRAM inputs no longer led the hold repair at the tree, which
went on to the scan shift paths and still stopped short (RSZ-0064). The
worst hold endpoint moved from an SRAM input to
``u_warp_gen_0.u_stepper.step_u[16]`` (scan input, -137.8 ps before
repair). Those paths have almost no data
delay, so they fail by the register skew between neighbouring flip-flops
of a chain on different leaves, and the 153.6 ps of register skew is the
cause of most of the 13,243 buffers. Lower register skew, or chains that
follow the leaves, is the next step.
