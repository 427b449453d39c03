.. ==========================================================================
.. 22_proof_bit_layout.rst  Proof bit, slice phase margin, elbow mouth
.. ==========================================================================

=====================================================================
Run 22: proof bit, both levels laid out again
=====================================================================

The failover proof point is now taken only from reports of cells stored after
the failover broadcast (commit 1ee09db). Each slice sends ``evt_proof`` with
its event, so the slice gained an output pin and both levels were laid out
again. The slice's layout constraints put the plane phase inputs 25 ps inside
their sign-off budget (7f14f9e), and the top's placement keeps out of the mouth
of the channel west of slice 3 at a density of 0.64. The bench gained a short
plane failure without a failover broadcast (1ee09db). Every layout below ran
on 8 threads unless stated.

1. Proof bit
============

The merge took every rejoin report of an armed source as a failover proof,
also an owed report, whose cell may have been stored before the broadcast and
lie ahead of a cell lost on the failed plane. The reference model showed the
lost cell leaving without a flag in ``failures`` at seeds 2, 4 and 9. With the
proof bit these seeds pass, as do seeds 3, 5, 7, 8, 10, 11 and 13 to 24, and all
twelve bench tests at seed 1. Seeds 6 and 12 fail before and after the change:

- Seed 6: a pass over a rejoining plane is flagged on the source's next cell
  from that plane, later than the reference model's deadline (14 sources,
  plane 5 failing during a credit stall).
- Seed 12: four cells of source 27 (sequence 85 to 88, round 584) are not
  delivered after an idle failover while plane 6 is still dead.

Neither was investigated further. ``make model`` passes in every
configuration with the proof bit, ``make model-mutants`` still misses mutant
17, and the model does not reach the owed-report fault with the old rule
either (protocol models, section 6.4).

2. Slice
========

The slice's only sign-off miss in run 21 was setup from ``phase`` to the
one-hot source select (-3.3 ps at func SS). A routed repair that priced area
lower (``-area_per_period 20``) gained nothing on the slice (-10.13 ps against
-10.14 ps in the flow's own view) nor on the top (-20.7 ps against -19.2 ps),
both on 4 threads, and was not kept. Layout constraints that put the phase
inputs at 690 ps in place of 665 ps gave +5.2 ps in the sign-off slack check
on 4 threads, and were kept.

================================ ================== ==================
Figure                           Run 21             Run 22
================================ ================== ==================
Cells, synthesized               26,027             25,795
Cells, routed                    32,671             32,231
Utilization                      57.69%             57.64%
SLVT share                       12.37%             11.84%
Sign-off setup / hold            -3.3 / +7.0 ps     +14.3 / +8.8 ps
================================ ================== ==================

``signoff run signoff/plane_slice.toml -j 4 --record`` gave **SIGNOFF FAIL
plane_slice**: 27 passed, failed mutants (``runs/signoff/plane_slice.txt``)::

    FAIL  mutants      1 of 2 items passed, 1776 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Control logic passes with 14 of 20. The new bench case catches two of run 21's
survivors. Three survivors change no output (verification, section 6.4), and
four in the kept-head, settle and hidden-head logic are not reached by any case
tried.

3. Top
======

With the new slice the top did not route at run 21's density of 0.65. The
detailed router's reports placed every miss at the mouth of the channel west of
slice 3, where it opens into the band at the slices' north edge, beside the
corner of slice 2: "an obstruction takes the tracks" and "more nets than
tracks", with cells under the violations. The crossbar's data, the register
port, scan and the clocks turn there. A soft placement blockage over the mouth
was then added and narrowed.

===== =================================== ==================== ======================== ===============
Row   Top setting                         Global route         Detailed route           Routed repair
===== =================================== ==================== ======================== ===============
22a   0.65                                -786.9 ps, 332       stopped                  --
                                          tracks over the least
22b   0.66                                failed (620 tracks)  --                       --
22c   0.64                                -109.4 ps            2,175 violations         --
22d   0.64, mouth 30 x 18 um at 33%       -164.2 ps, 248 edges 890 violations after 18  --
                                          short                rounds
22e   0.64, mouth 30 x 24 um, empty       -488.6 ps (crossbar) clean                    -355.6 ps
22f   0.64, mouth 30 x 24 um at 15%       -55.6 ps, 42 edges   10 violations, stopped   --
                                          short
22    0.64, mouth 20 x 24 um, empty       -44.3 ps, 0 edges    clean                    -12.8 ps
                                          short
===== =================================== ==================== ======================== ===============

The global-route column gives the flow's setup WNS after repair and the
router's last overflow. An empty mouth 30 um wide kept the crossbar's cells
away from the slices' data pins, and their wires grew by some 450 ps; 20 um
kept both the route and the timing. The row marked 22 is the layout.

================================ ================== ==================
Figure (the layout flow's view)  Run 21             Run 22
================================ ================== ==================
Cells, synthesized               59,369             59,222
Cells, routed                    88,796             83,200
Cell area                        11,254 um2         10,793 um2
SLVT share                       18.07%             18.37%
Utilization                      --                 52.31%
Setup / hold WNS, own view       -19.2 / +20.1 ps   -12.8 / +20.1 ps
================================ ================== ==================

Flat timing (``make resequencer-flat-timing``) passes in every mode and
corner: setup 0.0 ps at func SS (a lockup latch that borrows to the edge, no
endpoint below zero), +187.8 ps at func FF, +19.9 ps at shift SS and +202.1 ps
at shift FF; hold +25.0 ps at SS and +8.8 ps at FF. The merge's pick path
that missed by 9.3 ps in run 21 meets.

The slice's port budgets now hold in func mode at every slice and corner, with
a least margin of +16.0 ps at the merge inputs (slice 5) and +12.0 ps in hold
at the merge outputs (slice 2). In shift mode the top spends more than the
budgets at the descriptor address (-176.4 ps, slice 5), the scan inputs
(-43.5 ps, slice 6) and the scan outputs (-19.4 ps, slice 7).

4. Sign-off command
===================

The top's whole run takes about 3.6 hours and was not made. Partial runs
(``runs/signoff/resequencer_partial.txt``): slack and electrical pass, with
setup 0.0 ps (no endpoint below zero) and hold +19.2 ps; lock, design, bench
and coverage pass; mutants fail with 24 of 30 caught over all modules (80%, at
least 85), and control logic passes.

5. Not run or unchecked
=======================

The top's whole sign-off run (about 3.6 hours) was not made on this layout, so
its DRC, LVS, equivalence, gate-level simulation, constraint audit and drop
checks were not run on it. No port budgets were derived from these placements.
The clock figures and the notch pin table of the integration notes (``make
notes-clocks``, ``make notch-pins``) were not refreshed. ``make coverage``
passes with 99.3% of lines and 98.8% of branches.
