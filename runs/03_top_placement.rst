.. ==========================================================================
.. 03_top_placement.rst  Placement of the top level
.. ==========================================================================

==========================================
Run 03: placement of the top level
==========================================

1. What was run
===============

The top was synthesized with the slices as black boxes, floorplanned as an L with
the eight slices in their slots, swapped to scan flip-flops, placed (timing-driven
global placement, scan stitching, incremental placement, repair and legalization)
and checked against its floorplan (``make resequencer-place resequencer-check``).
Timing is at SS with ideal clocks and placement parasitics, the slices by the
Liberty views of their placed layout, at four threads. The first placement (run
03a) used the RTL at 64 sources before any timing work; the last (run 03) used
commit 5fcf425 at 48 sources.

2. Failing paths and fixes
==========================

The worst paths of the first placements at 48 sources, from
``place_timing.rpt``, and the fix of each are listed below.

=========================================== =========== =====================================================
Path                                        Slack       Fix
=========================================== =========== =====================================================
``u_slice_5`` to ``u_slice_6/scan_in``      -159 ps     Functional mode holds scan_en at 0, so the slice
                                                        chain links are timed in shift mode only
``u_slice_5/desc_addr`` from the ninth slot -139 ps     Descriptor reads hold their address, checked by an
                                                        assertion; two cycles each way, read waits five
Settings crossing to ``adv_round``          -75 ps      The merge keeps its own settings copies; skip terms,
                                                        timer tests and slot flags registered a cycle ahead
``u_slice_5/cfg_timeout``, ``rst_core_n``   -218 ps     A registered copy for each slice, placed half-way
``scan_out[4..11]`` from slice 7            -144 ps     Functional mode leaves scan_out unused; timed in
                                                        shift mode only
=========================================== =========== =====================================================

3. Results
==========

The figures of the runs are listed below.

===================================== =============== ===============
Figure                                Run 03a (64)    Run 03 (48)
===================================== =============== ===============
Synthesized cells                     48,527          38,964
Placed cells                          69,647          62,561
SLVT share of placed cells            --              4.0%
Setup WNS, worst of all groups        -195.1 ps       -0.0 ps
Setup TNS                             -269.4 ns       0.0
Pick and advance loop                 -190.6 ps       +32.3 ps
Head ready, grant, read data          +327, +74, +68  +204, +176, +155
Scan chains (top's own)               none            3 x 2,553, 140
Channels between slices               --              10.0 um, all eight
===================================== =============== ===============

Flat timing of the slice interface at placement (``make
resequencer-flat-timing``, the slices' placed netlists with their estimated
parasitics under each instance) gives a worst slack of +203.6 ps for head
ready (plane 4), +175.9 ps for the grant (plane 5) and +155.4 ps for the read
data (plane 7).

4. What is unchecked
====================

Placement noise is large on this top: the same netlist moved by up to 35 ps
between placements. Hold was not reported at the top, no clock tree is built,
and nothing is routed, so the slack above rests on ideal clocks and estimated
wires. Placement adds about 23,000 repeaters on the long interface wires, and
the synthesized top is nearly twice its planned 20,000 cells.
