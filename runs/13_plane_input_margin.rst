.. ==========================================================================
.. 13_plane_input_margin.rst  Plane inputs after the release
.. ==========================================================================

============================================
Run 13: plane input margin after release 1.0
============================================

1. Cause
========

The top's release run (run 12) missed setup by 3.96 ps at one endpoint, from
``plane_data[377]`` through an input buffer and one repair buffer to
``u_slice_5/link_data[57]``. The sign-off command times the path through the
slice's Liberty view, with 5% of on-chip variation, and read it 18 ps worse
than the layout's timing, which had +13.8 ps. The repair buffer, a BUFx2, drove
the wire up the channel to the slice's west edge in 96 ps.

::

    fail setup/func/SS: -0.003956 ns (at least 0), plane_data[377] to u_slice_5/link_data[57]; 1 of 17061 endpoints miss

2. Fix
======

The layout's constraints keep 30 ps more outside delay on every plane input
(``constraints/resequencer_layout.sdc``), so that repair leaves that much
margin on the paths into the slices' links. The functional and shift
constraints, which sign-off reads, are unchanged.

3. Result
=========

The top was laid out again from the same synthesized netlist and slice views
in a trial folder, and the sign-off command ran on it with ``--only slack``.

===================== ================= =================
Worst slack (ps)      Release (run 12)  With the margin
===================== ================= =================
Setup, func at SS     -3.96             +2.1
Setup, shift at SS    +129.9            +129.9
Hold, every mode, FF  +21.9             +21.9
Routed cells          65,188            67,169
===================== ================= =================

The worst setup endpoint is now ``plane_data[276]`` into slice 4, at +2.1 ps.
The layout's own report reads -6.4 ps there against its 30 ps of extra margin.
The margin left at sign-off is small, and a whole sign-off run of this layout
has not been made: the next ``make signoff`` judges it. The slack check passed
all 42 items:

::

    PASS  slack        42 of 42 items passed, 2777 s
    figures: period_ns=1 setup_slack_ns=0.00207 hold_slack_ns=0.021919
