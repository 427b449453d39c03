.. ==========================================================================
.. 25_crossbar_rows.rst  Crossbar row buses and the top's layout
.. ==========================================================================

==========================================================
Run 25: crossbar row buses, top laid out on the mended RTL
==========================================================

The top had not routed on the RTL of run 24. The cause was in the netlist, not
in the corner where global routing failed. The crossbar now ORs its planes by
row (commit c196250). The top's placement keeps the tops of the south channels
free of logic, and global route repairs setup once more after hold (commit
61a46c6). The top then routed clean and met timing, flat and in its own view.
The slice is run 24's layout, unchanged. Every layout ran on 8 threads.

1. Cause
========

Run 24 failed global routing at the notch's inner corner, (290.7, 270.2) um.
All changes tried there treated the corner as the problem. A count of the nets
in that placement that have pins on both sides of the notch's west edge, below
the notch, gave 2,930. The band under the notch is 50 um tall and offers about
2,650 horizontal tracks there. Specification section 10.3 budgets one 512-bit
data bus through that band. Synthesis had built the eight-to-one OR of the
crossbar in its own order, though. It paired plane 2 with 3 (385 AO221 gates),
and 0 with 1 and 7. The data of planes 4 and 5 passed the corner through
buffers alone. So three buses crossed where one was planned.

The crossbar now ORs planes 0 to 2, 3 to 5, and 6 and 7 into three row buses,
and ORs the rows at the elbow register. The row buses carry the ``keep``
attribute. Without it, synthesis paired planes 1 and 5, and 3, 4 and 7, as
before. With it, 512 AO332 and AO222 gates take planes 3, 4 and 5, and the top
synthesizes to 59,948 cells. The count across the notch's west edge fell to
1,997 nets in the next placement, and to 1,595 in the final one.

2. Channel mouths
=================

The crossbar's rows moved the overflow to a new place. The west row's gates
have one input at each of slices 0, 1 and 2, and the placer put 572 cells into
the top 30 um of the channel west of slice 2, next to the pins of slices 1 and
2. Their wires all left by the channel's mouth, which reached 460% of what
detailed routing can fill (row 25a). A soft placement blockage of density 0
now covers the top 28 um of each south channel. The slices' link pins lie 34 to
44 um below their read-port edge, so the links' cells below it stay free.
Global routing then left 88 tracks over, all on edges with free tracks.

3. Hold buffers behind the row OR
=================================

After the blockage, setup repair at global route reached -23.7 ps, and hold
repair then inserted 2,390 buffers. The crossbar register's clock comes from
a clock gate and arrives about 300 ps after the slices' clocks at FF, so the
near slices' data need hold padding at the crossbar. Hold repair put that
padding between the row OR and the register, where it is shared by the far
rows too. Setup at global route fell to -139.9 ps on the path from slice 5
(row 25b)::

    u_slice_5/rd_data[44] (plane_slice)        885.8
    _081436_/Y (AO332x1_ASAP7_75t_R)          1276.4
    _081438_/Y (OR3x1_ASAP7_75t_L)            1738.1
    hold49396/Y (BUFx4_ASAP7_75t_R)           1837.7
    slack (VIOLATED)                          -139.9

A second setup repair, which keeps the hold buffers, was tried on the saved
global-route database. It reached -20.2 ps with hold at +19.9 ps. A full
repair of both gave the same setup, and one that may remove buffers gave -26.4
ps. The first form went into the flow.

4. Layout
=========

The rows below list each step. Setup and hold are the flow's own view at SS,
and hold at SS and FF.

====== ========================================== ============= =================== ============
Row    Change                                     Global route  Setup / hold (ps)   Outcome
====== ========================================== ============= =================== ============
25a    crossbar row buses                         failed, 460%  --                  --
                                                  at slice 2's
                                                  channel
25b    and the channel blockages                  88 over       -139.9 / +20.0      --
25     and setup repair after hold repair         88 over       -28.5 / +20.0 at    routed, 0
                                                                global route,       violations
                                                                -4.8 / +20.1 after
                                                                routed repair
====== ========================================== ============= =================== ============

Detailed routing finished with no violations, and the routed repair's second
round was kept. The only endpoint below zero in the flow's own view is
``scan_out[5]`` (-4.8 ps), a chain through the slices that the sign-off
command's func mode does not time.

The routed top holds 87,617 cells with 11,239 um2 of cell area, and fills
52.45% of its core. The second setup repair swapped many cells to SLVT: the
share is 30.96%, against 18.37% in run 22 and a limit of 32%.

5. Checks on the layout
=======================

Flat timing (``make resequencer-flat-timing``) passes in every mode and corner:

====== ====== ============ ===========
Mode   Corner Setup (ps)   Hold (ps)
====== ====== ============ ===========
func   SS     +28.5        +19.8
func   FF     +241.5       +7.0
shift  SS     +41.2        +19.8
shift  FF     +189.1       +7.0
====== ====== ============ ===========

The port budgets hold at every functional interface but one. At
``merge_out`` the top spends 703.7 ps outside slice 6 (``rd_data[45]``) and
702.6 ps outside slice 5 (``rd_data[40]``), against a budget of 700.0 ps.
These are the crossbar's row paths, and the flat slack through them is
positive. In shift mode the top spends more than the budget at ``desc_addr``
(-135.4 ps, slice 5; -31.8 ps, slice 4) and ``scan_in`` (-60.3 ps, slice 6),
as in run 22 with other figures.

The latency table of both routed netlists gives five cycles on every plane
(``make latency-table``). Scan shift passes on every chain of both levels
(``make scan-shift``): 8 slice chains and 12 top chains.

The layout checks (``make check-layout``) fail on three items:

- The slice's utilization is 58.82%, against 54% within one point (run 24's
  layout, listed before).
- The slice's static drop, fed through the top's vias, is 3.54 mV (0.51%) on
  VDD in its worst placement, against 0.50%, as in run 22.
- The top's static drop is 14.60 mV (2.08%) on VSS, against 2.00%. The top's
  estimate at TT is 422.0 mW, against 378.0 mW in run 22, and the share of
  SLVT cells rose from 18.37% to 30.96%.

The channels and the SLVT shares of both levels meet their limits.
