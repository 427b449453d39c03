.. ==========================================================================
.. integration.rst  Notes for chip integration
.. ==========================================================================

==========================================
Egress cell resequencer: integration notes
==========================================

1. Outline
==========

The resequencer is an L-shaped block in a 540 by 540 um bounding box. The notch,
x 270 to 540 um and y 270 to 540 um, is left to the egress traffic manager and
lies outside the block's outline, which is drawn as a six-point polygon. The block routes signals up to M7 and
uses M8 and M9 for its supply mesh. The figures below come from the placed top of
run 03 (runs/03_top_placement.rst). No routed layout exists yet, so pin shapes
may still move by a track.

2. Pins facing the traffic manager
==================================

The cell output sits on the notch's west edge (x = 270 um), in the order listed
below from south to north. Pins alternate between M4 and M6 at a pitch of about
0.19 um.

============================= ================ ==========================
Pins                          y (um)           Layers
============================= ================ ==========================
``out_valid``                 322.0            M4
``out_lost``                  322.2            M6
``out_source[0]`` to ``[5]``  322.4 to 323.3   M4, M6 alternating
``out_data[0]`` to ``[511]``  323.5 to 421.6   M4, M6 alternating
============================= ================ ==========================

``credit_return`` sits on the notch's south edge (y = 270 um) at x = 275.0 um, on
M5. The output pins come straight from the output register, and their budget is
400 ps of the 1.0 ns cycle outside the block, counted from the mean clock arrival
at the output register. ``credit_return`` has a 400 ps input budget.

3. Other pins
=============

The other interfaces are placed as listed below.

========================================= ======================================================
Interface                                 Place
========================================= ======================================================
Plane links of planes 0 to 5              South edge, in the 10 um channel west of each slice
                                          (x = 90p to 90p + 10 um for plane p), M5
Plane links of planes 6 and 7             West edge, within the band, M4
Register port, scan, clocks and resets    South edge, in the channel at x = 270 to 280 um, M3
========================================= ======================================================

4. Plane slice views
====================

The slice is hardened once and placed eight times, planes 0 to 5 mirrored about
the x axis along the south edge and planes 6 and 7 unrotated along the north edge
of the left leg. ``make plane_slice-abstract`` writes its LEF and a Liberty view
for each corner from the placed slice, each corner in a session of its own and
from constraints without a driving cell. The views rest on the placed slice with
ideal clocks, so their timing is an estimate until the slice is routed. The slice's
port budgets, written for its worst placement, are given in its sign-off
configuration: 700 ps of outside delay on the plane link, 650 ps on every other
input and output, all from the mean clock arrival at the slice's port registers.

5. Power
========

The supply mesh on M8 and M9 is meant to be fed from bumps 50 um apart on each
rail, with straps down to M6 over the block's own logic and onto the slices' M6
supply pins. The static drop budget is 2.0% for the top and 0.5% for a slice. No
drop analysis has been run yet.
