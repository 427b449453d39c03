.. ==========================================================================
.. 08_rtl_freeze.rst  RTL freeze and the measured outline
.. ==========================================================================

==========================================
Run 08: RTL freeze and the measured outline
==========================================

1. RTL changes after the trial netlist
======================================

The routed runs called for the RTL changes below. Each is in a commit of its
own, with its reason.

================ ============================================ ======================
Commit           Change                                        Called for by
================ ============================================ ======================
ae115b3          The slice decodes each select candidate       Run 05a: -18.0 ps on
                 before the phase mux                          the select registers
e21723e          The descriptor-address assertion is armed     Gate simulation of the
                 by the first reset                            slice's netlist
910d7af          Every other assertion is armed likewise       Gate simulation of the
                                                               top's netlist (run 06)
================ ============================================ ======================

Coverage over all twelve runs is 100% of lines and branches with three written
exclusions, and 94.0% and 99.4% without them (``make coverage``, see the
verification plan, section 5). The RTL is frozen at the commit that adds this
record. A later change needs a reason from a report, a review or a failing test.

2. Outline from the routed area
===============================

The routed slice of run 05 holds 4,056.9 um2 of standard cells, 62.1 um2 of taps
and 6,203.1 um2 of SRAMs, 10,322.1 um2 in all, on a core of 80 by 220 um
(58.7%). At the 54% target that area needs a core of 19,115 um2. Keeping the
slot height of 220 um, the slice becomes 86.94 um wide (1,610 sites), a core of
19,127 um2 at 54.0%.

The top's slots grow with it: with 10 um channels, the six slices of the south
row end at x = 10 + 5 x 96.94 + 86.94 = 581.6 um, so the bounding box becomes
582 by 540 um, with the notch of 270 by 270 um kept for the traffic manager. The
L outline then covers 241,380 um2 against 218,700 um2 now.

============================== ==================== ====================
Outline                        Now                  At 54% (proposed)
============================== ==================== ====================
Slice core                     80 x 220 um          86.94 x 220 um
Slice core area                17,600 um2           19,127 um2
Top bounding box               540 x 540 um         582 x 540 um
Top outline (L) area           218,700 um2          241,380 um2
============================== ==================== ====================

These figures are proposed as the goals on die_area_um2 of both levels. The
layouts of this run are still on the 80 by 220 um slice, so its utilization
stays listed as a miss until the outline is changed.
