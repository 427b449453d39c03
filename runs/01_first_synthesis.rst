.. ==========================================================================
.. 01_first_synthesis.rst  First synthesis of both levels and SOURCES
.. ==========================================================================

=================================================
Run 01: first synthesis and the choice of SOURCES
=================================================

1. What was run
===============

Both levels were synthesized at the slow corner from the first complete RTL
(commits 84ad375 and fcd9116), with the slice as a black box at the top, once
with ``SOURCES`` at the planned 64 and once at 48, the low end of the accepted
range. The flow's register policy keeps every register, and flip-flops without a
scan twin are barred.

2. Results
==========

The counts below are those of the synthesis reports (``results.rpt`` and
``flavors.rpt`` of each level). Slack is the synthesis estimate with ideal
clocks, before any repair.

=============== ========= ======== ========== ============= ======== ===========
Level           SOURCES   Cells    Registers  Cell area um2 SLVT     Worst slack
=============== ========= ======== ========== ============= ======== ===========
plane_slice     64        22,767   6,020      3,442         3.9%     -151 ps
plane_slice     48        18,744   5,060      2,845         4.5%     -153 ps
resequencer     64        49,468   8,485      6,466         19.7%    -196 ps
resequencer     48        36,776   --         5,010         15.8%    --
=============== ========= ======== ========== ============= ======== ===========

The slice at 64 sources was then placed (run 02) at 59.1% utilization of its
80 by 220 um outline, against the target of 54%.

3. Decision
===========

``SOURCES`` is set to 48. The slice then comes to 18,744 cells against the
planned 22,000 and the top to 36,776 against 20,000, which is nearer the plan
over both levels (20,000 cells off in all, against 30,000 at 64 sources). The
deciding figure is the slice's area. At 64 sources its cells fill 3,442 um2,
which places at 59% of the outline before the clock tree and routing add 8 to
24%. At 48 sources the cell area falls by 17%, which brings the placed slice to
about 55%.

The top stays well above its planned 20,000 cells at either value. Most of it is
per-source state and logic of the merge (27,000 cells at 64 sources), the loss
counters (4,500) and the crossbar (3,200). About 9,000 cells are inverters on
flip-flop outputs, because the kit's scan flip-flop has only an inverted output
and the registers keep their polarity. The synthesized top stays inside the
ceiling that the sign-off size check applies (1.5 times 40,000 cells).
