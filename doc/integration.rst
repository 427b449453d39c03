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
lies outside the block's outline, which is drawn as a six-point polygon. The block
routes signals up to M7 and uses M8 and M9 for its supply mesh. The figures below
come from the routed top of run 06 (runs/06_top_route.rst).

2. Pins facing the traffic manager
==================================

The cell output sits on the notch's west edge (x = 270 um), in the order listed
below from south to north. Pins alternate between M4 and M6 at a pitch of about
0.19 um. Each pin is 0.5 um long and ends 96 nm inside the outline, because the
router treats the notch as an obstruction and a pin that touches its edge breaks
spacing to it. The traffic manager's wires reach across that gap.

============================= ================ ==========================
Pins                          y (um)           Layers
============================= ================ ==========================
``out_valid``                 322.0            M4
``out_lost``                  322.2            M6
``out_source[0]`` to ``[5]``  322.4 to 323.3   M4, M6 alternating
``out_data[0]`` to ``[511]``  323.5 to 421.6   M4, M6 alternating
============================= ================ ==========================

``credit_return`` sits on the notch's south edge (y = 270 um) at x = 275.0 um, on
M5, also 96 nm inside the outline. The output pins come straight from the output register, and their budget is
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
for each corner from the routed slice and its extracted parasitics, each corner in
a session of its own and from constraints without a driving cell. The LEF closes
every layer inside the slice and keeps the real shapes within 0.5 um of its edges,
so that the pins can be reached from outside. The slice's clock tree has 217 to
232 ps of insertion delay at SS, which its Liberty views carry, and the top's
tree is balanced against it. The slice's port budgets, written for its worst
placement, are given in its sign-off configuration: 700 ps of outside delay on
the plane link, 650 ps on every other input and output, all from the mean clock
arrival at the slice's port registers.

5. Power
========

The supply mesh on M8 and M9 is fed from bumps 50 um apart on each rail, with
straps down to M6 over the block's own logic and onto the slices' M6 supply pins.
The bumps are 16 um pads: VSS bumps at (11.7 + 50i, 11.7 + 50j) um and VDD bumps
at (36.7 + 50i, 36.7 + 50j) um, each on a crossing of an M9 and an M8 strap of its
own net, 75 VDD and 96 VSS bumps inside the outline. ``make power-sources``
writes them into the top's sign-off configuration as feed points on M9, and the
project's own drop check reads the same list. The static drop budget is 2.0% for the top and 0.5% for a slice.
The measured drops are given in the README's target table.

6. Clock-domain crossings
=========================

The top has two clock domains, ``clk_core`` and ``clk_reg``, and the slices have
one, so the slice lists no crossings. Each reset pin clears only the two first
stages of its own reset synchronizer, which release it on the domain's clock.
Four single-bit levels cross in two-stage synchronizers: the request and the
acknowledge of each of the two four-phase handshakes, the core's settings-applied
status and the register domain's reset state. All other crossings carry held
data. The settings bundle and the read address are loaded before their request
rises and stay unchanged until the acknowledge is seen, and the core takes them
only under the apply or capture strobe that follows the synchronized request. The
read data is taken by the register port only when the synchronized acknowledge
has arrived. The crossing list is kept beside the top's sign-off configuration and
covers the functional mode. The shift mode only moves the scan chains and is not
searched.
