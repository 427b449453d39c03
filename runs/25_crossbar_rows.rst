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

6. Bench and mutant checks
==========================

The bench gained four cases for survivors of the top's mutant draw
(verification, section 6.6). Each fails under its mutant in a build of the
mutated bench, at seed 1 without random reset values and with both random
starts. All twelve bench runs pass without a mutant.

``signoff run signoff/plane_slice.toml --only
lock,design,bench,gatesim,coverage,mutants -j 4`` on the current RTL and bench
passed every check it ran. Gate-level simulation passed on the synthesized and
the routed slice (24 of 24), and the mutant check caught 26 of 30 over all
modules and 15 of 20 in control logic. The top's whole run (section 8) caught
26 of 30 and 16 of 20. ``make coverage`` gives 99.7% of lines and 99.1% of
branches. In Verilator, ``failures`` passes at seeds 14 to 45, and
``long_stall``, ``credits``, ``timeout``, ``core_reset``, ``races`` and
``workload`` pass at seeds 2 to 9, on the RTL of c196250 and the bench of
103f9df.

7. Protocol models
==================

The message model now follows the mended rules (protocol models, sections 1
and 4). ``make model`` fails in three configurations, and each counterexample
points at the design, not at the model:

- ``keep``: a proof report served at the edge at which a pick reaches the
  source's proof point records nothing, and no broadcast follows a reach. Two
  picks that pass the failed plane are then flagged with no cell lost, one flag
  more than interface section 1.3 allows. No cell is lost without a flag.
- ``take`` and ``forward``: with a resequencing timeout of one to three ticks,
  shorter than the plane skew, forced slots pass cells that are still on their
  links. A late request taken after the synchronization hold, or a cell that
  arrives between a synchronization broadcast and the slice's settle check,
  then sends a cell out of order. ``take_long`` and ``forward_long``, with a
  timeout longer than the skew, pass.

``make model-mutants`` does not catch mutants 15, 16, 17, 22, 23, 25, 27 and
28. ``faults`` took 408 s and ``down`` 732 s, with other runs on the machine,
and their limits were raised to 900 s and 1,200 s.

8. Sign-off command
===================

``signoff run signoff/resequencer.toml -j 10 --record`` ran on the top of row
25 with the bench of commit 103f9df (printout in
``runs/signoff/resequencer_run25.txt``). It was stopped after about 4.4 hours,
before its verdict, so that the session could end between runs. Every check
that finished passed but the drop::

    PASS  mutants      2 of 2 items passed, 1619 s
    PASS  drc          3 of 3 items passed, 7176 s
    PASS  slack        42 of 42 items passed, 10522 s
    FAIL  ir           0 of 2 items passed, 11325 s
            fail drop/VDD: 2.289 % (at most 2), 16 mV at input23031 (396.252, 1.35)
            fail drop/VSS: 2.2343 % (at most 2), 15.6 mV at _071483_ (290.763, 318.6)

The worst setup slack in the slack check's reports is +45.7 ps at func SS, and
the worst hold slack +10.4 ps at FF. The mutant check caught 26 of 30 over all
modules and 16 of 20 in control logic.

The drop misses at two kinds of places only. Of the 2.4 million points, 88 on
VDD lie above 14 mV, all in the bottom row of the channels west of slices 3, 4
and 5, at the die's south edge, where the plane links' input buffers stand.
The 127 on VSS lie in one 20 um square at the east end of the band's top row,
against the notch's west edge, among the output buffers. Both are row ends at
the die's edge. The drop elsewhere is under 2%. The slices draw 41.87 mW each
in the command's power check (39.32 mW in run 16), and the top's own cells
34.1 mW. No change to the grid or to the placement of those buffers was tried.

When the run was stopped, the constraint audit had run for 72 minutes on func
mode at SS, one thread, with shift mode still to come. The routing check had
found 49 markers in a strip of one tile, which it was to check again in a
smaller strip, and that check had not started. So the grid, routing, sdc,
clocks, constrained, exceptions, levels, goals, faults and record checks have no
result on this layout. The detailed router itself reported no violation.

9. Not run or unchecked
=======================

The slice was not given a new whole run. Its layout is run 24's, whose whole
run passed every check but mutants, and its function checks passed on the
current bench (section 6). No power recovery, grid change or ECO was tried
for the top's drop. The flow's own view still misses by 4.8 ps at
``scan_out[5]``, which the layout's constraints time tighter than the
sign-off command does. ``make ci`` was not run as a whole. Its targets were run
one by one on the final files, and the two mutant checks were run by the
command's whole top run and by the slice's function run.
