.. ==========================================================================
.. 09_rejoin_resync.rst  Resynchronization while a plane rejoins
.. ==========================================================================

==================================================
Run 09: resynchronization while a plane rejoins
==================================================

1. Failure
==========

The last phase of bench run ``failures`` resynchronizes a source while plane 7
rejoins for it. Plane 7 failed and recovered while the source was idle, four late
drops unsynchronize the source, and plane 7 goes back into service with the rounds
that follow, so that slice 7 holds more cells behind the new position than the
plane the source lands on. The frozen RTL failed this phase in both simulators.
With the sign-off options in Verilator the run ended as follows.

::

    cycle 80345: resynchronization of source 18 while plane 7 rejoins
    BENCH FAIL cycle 82032 model: source 18 seq 230: a cell passed over on a rejoining plane was never flagged
    BENCH FAIL failures: 1 errors

The team's simulator at seed 1 lost a cell of plane 7 in every round.

::

    cycle 80485: resynchronization of source 26 while plane 7 rejoins
    BENCH FAIL cycle 82171 model: source 26 seq 236 (plane 7 round 409) lost; next delivered is seq 237
    BENCH FAIL cycle 82171 model: source 26 seq 237 (plane 0 round 410): cells before it lost but out_lost low
    BENCH FAIL cycle 82182 model: source 26 seq 244 (plane 7 round 410) lost; next delivered is seq 245
    cells sent 8755, delivered 7565, flagged 655, flagged losses missed 30

2. Cause
========

In the simulator run the source is synchronized at plane 4, round 409, in both
the frozen and the fixed RTL. A probe in the fixed RTL shows slice 7 holding 15
cells of the source at that point, rounds 395 to 409, all stored while the source
was unsynchronized. Its head is behind the new position, so plane 7 shows no
ready head, and because plane 7 is still in the source's rejoin mask the merge
skips it without a flag and passes cell (7, 409). The purge of the heads behind
the new position was silent for any queue that had taken a cell while the source
was unsynchronized, so the later purge of (7, 409) was silent too. The purge also
needs two cycles without a broadcast of its source, and a single source at full
rate is picked in seven cycles of eight, so slice 7 could not purge while the
merge kept skipping plane 7 in every round.

A queue left behind by a synchronization shows that the source stripes onto that
plane at the new position, but the merge had no way to learn it before its first
picks at that position.

3. Fix
======

The changes are listed below.

=================== ==============================================================
Unit                Change
=================== ==============================================================
Slice               Two edges after a synchronization that sets a source, a head
                    that is a purge candidate marks the queue as left behind. Its
                    purges are silent until the source shows a ready head or the
                    queue empties. Every other late purge is reported. The bit
                    replaces the old rule of one bit for a queue that took a cell
                    while unsynchronized.
Slice               A left-behind queue owes the merge a rejoin report, event kind
                    3, sent like an owed late drop.
Purge               An advance broadcast holds off only the purge of a head ahead
                    of the expected round. A head behind it is purged through
                    advances.
Merge               A rejoin report clears the plane from the source's rejoin
                    mask. One that comes after the sync guard has run out also
                    sets the lost-next flag.
Merge               A two-bit sync guard for each source holds a taken source back
                    from the pick for 17 to 24 cycles, so that every rejoin report
                    is served before the first pick at the new position.
=================== ==============================================================

Ports, memories and the link word are unchanged. The event kind 3 was unused. The
specification (sections 5.7, 5.8, 6.1, 6.3, 6.6 and 6.7) and the interface
document (the slice's event ports) give the new rules.

With the fix, slice 7 in the simulator run reports the queue that it holds behind
round 409, the merge waits at plane 7 while the slice purges rounds 395 to 408,
and cell (7, 409) leaves 19 cycles after (6, 409), without a flag and with
nothing passed over.

4. Results
==========

Each run below was made with the Verilator bench built with the sign-off options
(``+verilator+rand+reset+1 +period_ns=1``) and with the team's simulator. The
traffic follows the bench's own seed, ``+seed``. The simulators' seeds change
nothing in it, so seeds 2 to 4 of either simulator repeat seed 1.

=============================================== ========================== ==========================
Runs                                            Frozen RTL                 Fixed RTL
=============================================== ========================== ==========================
``failures``, simulator seeds 1 to 4, both      8 of 8 fail                8 of 8 pass
``failures``, ``+seed`` 2 to 4, both            6 of 6 fail                6 of 6 pass
All twelve runs, seed 1, both                   --                         24 of 24 pass
All twelve runs, ``+seed`` 1 to 4, both         --                         96 of 96 pass
``workload`` output                             512.0 Gb/s                 512.0 Gb/s
=============================================== ========================== ==========================

The checks of the RTL beside the bench gave the results below.

=============================================== ================================================
Check                                           Fixed RTL
=============================================== ================================================
``make latency``                                every plane 5 cycles
``make four-state``                             no unknown output after reset
``make coverage``                               428 of 428 lines and 349 of 349 branches, with
                                                the three written exclusions
Lint, ``verilator --lint-only -Wall``           the same 21 warnings as the frozen RTL, none new
Sign-off command, lock, design and bench,       PASS on both levels (top 16 of 16 bench items,
``--only lock,design,bench``                    slice 15 of 15), ``bench_output_gbps=512``
=============================================== ================================================

Each part of the fix was also taken out alone and ``failures`` run in the
simulator at ``+seed`` 1 to 4. Without the rejoin report three seeds fail, and
without the sync guard seed 3 fails. Without the purge through advances all four
pass, because the merge now waits at a plane whose queue is left behind. A probe
build showed purges going through advances in runs ``failures``, ``long_stall``
and ``timeout``.

5. Left unchecked
=================

No run serves a rejoin report after the sync guard has run out, so the flag that
such a report sets is unexercised. The report is late only when every write cycle
of the slice in the 16 cycles after the synchronization has an outcome of its own.
No run builds a late head on a rejoining plane under a source at full rate, which
the purge through advances is for. The slice and the top have not been
synthesized with the fix, so the cell counts of runs 05 and 06 no longer describe
this RTL.
