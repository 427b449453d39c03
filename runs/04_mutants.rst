.. ==========================================================================
.. 04_mutants.rst  Mutant checks of both levels
.. ==========================================================================

==========================================
Run 04: mutant checks of both levels
==========================================

1. What was run
===============

The sign-off command's mutant check (``signoff run CONFIG --only mutants``) was
run on both levels once every bench run passed at seeds 1 to 5. The first top
run used the RTL of commit 044c725 with the bench of commit 4a782ba. The bench
was then extended (commit a85543b) for the survivors that it could reach, and
both levels were run again; a last check of the descriptor in the race sweep
(commit d486fbd) was measured on the slice in CI.

2. Results
==========

The caught shares are listed below. The bars are 85% of 30 mutants drawn over
all modules and 70% of 20 drawn in control logic.

=========================== ============== ============== ============== ==============
Check                       Top, first     Top, a85543b   Slice, a85543b Slice, d486fbd
=========================== ============== ============== ============== ==============
All modules                 19 of 30       23 of 30       25 of 30       26 of 30
Control logic               bar met        bar met        bar met        bar met
Time at 6 or 12 cores       1,011 s (6)    578 s (12)     166 s (12)     164 s (12)
=========================== ============== ============== ============== ==============

3. Survivors and what was done
==============================

The bench gained checks for four survivors: cells of every invalid type (type
bit 3 was ignored), loss counters read back after 64 flagged losses, every field
of the descriptor record, and a plane timeout of 8. Each fails on the mutated
copy. The survivors that remain at the top are listed below with the reason that
no test reaches them yet.

====================================================== =================================================
Survivor                                               Reason
====================================================== =================================================
In-flight expiry compare, bit 4, source 38             Also matches source 54, which does not exist at 48
                                                       sources, so no input shows it
Register-file read clock inverted                      The read address is held for the whole read, so a
                                                       read half a cycle early returns the same word
Liveness timer no longer saturates                     Needs 65,536 idle cycles, about 16 s of the 40 s
                                                       budget of all runs
Late-purge search, event outside the write cycle,      Each needs a race of a purge, an event or a pick
purge selection, planes passed before the effective    with few active planes that no run provokes yet
plane
====================================================== =================================================

The slice's survivors were a tail-address bit kept for an enqueue that meets a
dequeue, which shows only in the descriptor of a queue above address 63 and is
now caught by run races, the head-ready window bound (a head 320 to 327 rounds
ahead), and three that change nothing at the pins (a spare link-word bit, a reset
value and a clock gate held open in reset). The slice now meets the bar. The top
stays below it and stands in the pending list.
