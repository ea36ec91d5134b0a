.. ==========================================================================
.. run2_placement.rst     Placement with 32 weight-table entries
.. ==========================================================================

==========================================
Run 2: placement with 32 table entries
==========================================

1. Run
======

Run 2 repeated run 1's flow (``make place``, 6 threads) after
``WT_ENTRIES`` was set to 32 (commit f5fd02c). Its synthesis read the
working tree while the bilinear interpolator was being restructured, so
its netlist holds an intermediate state of ``rtl/bilinear.sv`` that no
commit contains. Its figures are kept here, and none of them is used as
a result.

2. Figures
==========

The following table gives what the run reported.

=================================  ============================
Figure                             Run 2
=================================  ============================
Synthesized cells                  96,476
Placed standard cells              95,254 (6,910 taps)
Flip-flops                         17,189
SLVT share                         5.9%
Outline (W x H)                    348.3 x 232.2 um
Global-route overflow              0 (11.7% of M2-M7)
Hold at FF                         -8.1 ps (139 endpoints, macro inputs)
Setup at SS, project report        0.0 ps, 0 endpoints
Setup at SS, flow report           -645 ps (``scan_en`` left free)
=================================  ============================

The project's report gives no failing setup endpoint, while the flow's own
report, which leaves ``scan_en`` free and so times the scan paths at the
functional period, gives -645 ps (run 1: -676 ps in the same report). The
project report of run 2 was not examined further, so its setup figure is
not trusted. Run 3 must place a committed RTL and compare both reports.
