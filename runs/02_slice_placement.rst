.. ==========================================================================
.. 02_slice_placement.rst  Placement of the plane slice
.. ==========================================================================

==========================================
Run 02: placement of the plane slice
==========================================

1. What was run
===============

The slice was synthesized, floorplanned, swapped to scan flip-flops, placed and
stitched into eight chains by the slice flow (``make plane_slice-place``), first
at 64 sources (run 02a, RTL of commit 84ad375) and then at 48 (run 02, commit
94069e8). Timing is at SS with ideal clocks and placement parasitics, at four
threads.

2. Results
==========

The figures below come from ``place_cells.rpt``, ``place_timing.rpt`` and
``scan_chains.rpt`` of each run.

==================================== =============== ===============
Figure                               Run 02a (64)    Run 02 (48)
==================================== =============== ===============
Synthesized cells                    22,767          19,300
Placed standard cells                25,758          21,705
Cell area                            4,130 um2       3,500 um2
Utilization (cells, taps, macros)    59.1%           55.6%
SLVT share of cells                  3.1%            3.0%
Setup WNS                            +27.3 ps        +13.7 ps
Setup TNS                            0               0
Hold WNS (SS)                        +26.2 ps        +26.3 ps
Scan chains                          8 x 752-753     8 x 632-633
==================================== =============== ===============

The worst setup path at 48 sources runs from the ``phase`` input to the one-hot
source selector (+13.7 ps), within the 650 ps input budget. The floorplan check
passes every target, and the placed netlist is proved equal to the RTL with
``scan_en`` held at 0.

3. Diagnosis and follow-up
==========================

At 64 sources the slice missed the utilization target by five points before any
clock tree or routing growth, which decided the choice of 48 sources (run 01).
At 48 it is 1.6 points over the target. The outline is to be sized again from the
routed area at RTL freeze. Nothing is routed yet, so no overflow or DRC figure
exists, and hold at the fast corner was not checked.
