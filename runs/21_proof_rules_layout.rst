.. ==========================================================================
.. 21_proof_rules_layout.rst  Proof-point rules, both levels laid out again
.. ==========================================================================

=====================================================================
Run 21: failover proof rules mended, both levels laid out again
=====================================================================

The failure, rejoin and failover rules were changed once more, in two steps
that were later folded into commit 1ee09db and are not in the history: old queues, the failover proof point, the take of a
resynchronization and the resume-ahead mask. Both levels were laid out from
the flow of that time with the top's placement density raised to 0.65. The
slice's whole sign-off run fails on setup slack and mutants; the top's whole
run was not made, and two partial runs are given below.

1. Directed runs, bench and models
==================================

All twelve failover runs pass on the RTL of the second step, and ``make failover-before``
confirms that each run of ``FAILOVER_CAUGHT`` fails on the RTL before the
mend (386cc22). The three weak-point runs, their fault runs, both bench
lints, the latency check and the four-state run pass. The twelve bench
tests pass at seed 1 in the simulator and in Verilator; seeds 2, 4 and 9 of
``failures`` fail (section 4). Every configuration of ``make model``
passes; ``make model-mutants`` fails on mutant 17 (protocol models,
section 5).

2. Layouts
==========

The top grew to 59,369 synthesized cells (48,067 in run 20), and its first
layout at density 0.6 did not route. Trials to global route, on RTL
of the second step, with the top's flow on 4 threads:

==================================== ================================= =============================
Top setting                          Global route (tracks over)        Detailed route
==================================== ================================= =============================
0.6 (first step, 8 threads)         1,686 after repair                3,108 violations left
0.6, 30% blockage at the elbow       first route failed (channel 2-3)  not run
0.6, 15% blockage, larger            2,066, failed                     not run
0.6, crossbar merged by slice group  failed at the first route         not run
0.6, routability target 0.8          19,622, failed                    not run
0.6, top hold margin 12 ps           5,618 (all within free tracks)    not run
0.55                                 24,951, failed                    not run
0.7                                  3,014                             not run
0.65                                 323 (all within free tracks)      clean
==================================== ================================= =============================

The overflow lies at the elbow, the mouth of the channel between slices 2
and 3 under the band's inner corner, where the crossbar's 4,096 data wires
meet the merge. The layout keeps 0.65.

=================================== ================== ==================
Figure (the layout flow's reports)  Run 20             Run 21
=================================== ================== ==================
Slice cells, synthesized            22,245             26,027
Slice cells, routed                 29,453             32,671
Slice hold repair cells             3,175              2,686
Slice utilization                   55.68%             57.69%
Slice setup / hold WNS, own view    +10.7 / +13.8 ps   -10.1 / +7.8 ps
Top cells, synthesized              48,067             59,369
Top cells, routed                   76,287             88,796
Top setup / hold repair cells       19,258 / 5,303     18,691 / 6,064
Top SLVT share                      20.11%             18.07%
Top setup / hold WNS, own view      -22.0 / +20.1 ps   -19.2 / +20.1 ps
=================================== ================== ==================

Synthesized, the slice's logic grew by 396 um2 (3,248 to 3,644 um2 in the
synthesis report) and 336 registers; with scan flip-flops and no repair at
all it would fill 54.75% of the core. The top's own view misses at the
scan outputs in func mode, which the sign-off modes time differently, and
by 9.3 ps inside the merge at the pick's request round.

Flat timing (``make resequencer-flat-timing``): setup -9.3 ps at func SS
(12 endpoints, ``ready_matrix[155]`` to ``req_round[1]`` in the merge),
+204.8 ps at func FF, +32.1 ps at shift SS (``scan_out[4]``, -10.7 ps in run
20) and +182.7 ps at shift FF; hold +28.1 ps at SS and +9.1 ps at FF
(-3.1 ps at ``credit_return`` in run 20).

3. Port budgets and the slice's setup
=====================================

The budgets derived from the routed top with a 10 ps margin (``make
resequencer-budgets``) ask 790 ps outside at the merge outputs, 680 ps at the
merge inputs and 1,240 ps at the descriptor address in shift mode. A trial
slice laid out against them, with a setup margin of 20 ps, read -48.1 ps at
631 endpoints and -13.3 ps in hold, so they were not adopted. The top
exceeds the slice's present budgets at the merge outputs (-76.9 ps), the
merge inputs (-4.4 ps), the merge outputs' hold (-5.8 ps), the descriptor
address in shift mode (-240.5 ps), the scan inputs (-112.5 ps) and the scan
outputs (-8.1 ps); the flat slack through every slice port stays positive
(integration notes, section 3.2).

The slice misses its own setup by 3.3 ps at sign-off, from ``phase[0]`` to
``select_onehot[12]`` against the 665 ps merge-input budget (flat slack
through that interface at least +62.9 ps). A slice with a setup margin of
20 ps met it (+2.2 ps setup, +3.6 ps hold in a partial run), but the top
laid out against that slice read -638.1 ps after global routing and 39,492
violations in the first detailed-route pass, and was stopped. The layout
was returned to the slice and top above.

4. Sign-off command
===================

``signoff run signoff/plane_slice.toml -j 4 --record`` gave **SIGNOFF FAIL
plane_slice**: 26 passed, failed slack and mutants::

    FAIL  slack        35 of 36 items passed, 451 s
            fail setup/func/SS: -0.003263 ns (at least 0), phase[0] to select_onehot[12]$_SDFF_PP0_/D; 6 of 12380 endpoints miss
    FAIL  mutants      0 of 2 items passed, 1866 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

The top's whole run takes about 3.6 hours and was not made. Partial runs:
slack and electrical pass (setup +5.6 ps, hold +18.9 ps); lock, design,
bench and coverage pass, and mutants fail with 24 of 30 caught (80%, at
least 85). The printouts are in ``runs/signoff``.

The reference model is strict about a cell lost on a failed plane: seeds
2, 4 and 9 of ``failures`` fail because a rejoin report owed since a
plane's recovery, whose cell was stored before the failover broadcast, is
served after it and taken as the failover proof point, so a cell lost on
the failed plane in that round leaves unflagged. The rule is not mended.

5. Not run or unchecked
=======================

The top's whole sign-off run, equivalence, gate-level simulation, DRC and
LVS of the top on this layout; the slice's mutant survivors were not
followed up; coverage with the project's own target (``make coverage``)
and the clock figures of the integration notes (``make notes-clocks``) were
not run again.
