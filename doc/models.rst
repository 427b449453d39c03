.. ==========================================================================
.. models.rst  Protocol models of the resequencer and their results
.. ==========================================================================

==============================================
Egress cell resequencer: protocol models
==============================================

1. Models
=========

Two Murphi models check the resequencing rules of the specification.
``model/messages.m`` models the messages between the sources, the planes, the
slices and the merge, with each step as one atomic rule. ``model/pipeline.m``
models one source's picks, reads and arrivals clock edge by clock edge, from the
pick register to the merge's head-ready register. ``make model`` builds both
with rumur, compiles the verifiers with ``cc -O2 -mcx16`` and runs each
configuration with a limit of 300 s. ``make model-mutants`` runs the message
model with one rule broken at a time and passes only if every mutant is caught.
Both run outside CI and write into ``build/model``. ``MODEL_THREADS`` sets the
verifier's threads (default 3).

1.1 Message model
-----------------

Each source stripes its cells round-robin over the planes that it has in
service, stamps them with a round and raises the round after the last plane. A
plane carries the cells in order on a link. A slice classifies each arriving
cell against its expected round (specification, section 5.6), queues it,
reports events and purges heads outside the window. The merge serves the events
in the order in which the slices loaded them, picks a source, reads the head
from the slice of the effective plane, advances the source and broadcasts the
new position. The output stage applies the loss flags in pick order.

The failure, rejoin and failover rules are modelled as the RTL implements them:

- Each slice keeps, per source, the first-store, failure, resume-wait,
  failover-epoch, store-owed and old-queue bits, and each queued cell carries
  the fresh mark of the link word that links it. The first cell of a source
  that becomes the head of an empty queue after a failure is reported as a
  rejoin with its round. A store with an event of its own owes the report while
  the old-queue bit is clear.
- The old-queue bit is loaded with the queue's valid flag when the link fails
  and clears when the queue empties. The first cell stored behind such cells
  clears the first-store bit and is linked with the fresh mark, and the removal
  that reads the mark clears the old-queue bit and owes the report.
- An owed report carries the head round when it is loaded. A queue that has
  emptied keeps the round of its last cell as head round, so a report loaded
  after the merge has read that cell names a round behind the merge's position.
- A head is shown only at the expected round while the failure bit stands and
  the old-queue bit is clear, or while the resume-wait bit stands.
- The merge compares a report with the round that it expects next on the plane.
  A report ahead leaves the plane rejoining and sets it in the resume-ahead mask.
  A report at or behind clears the rejoin and failure-loss marks, and sets the
  plane-loss mark if a pick passed the plane while it was rejoining. A pick that
  reads a plane in the resume-ahead mask clears its marks.
- The first slot on a rejoining plane that a pick has passed is flagged. The
  rejoin-passed mask is kept when ``link_failed`` falls again.
- When a failover timer runs out, every source without a point and with a
  failure-loss mark is armed, and every slice reports the next store of each
  source with the proof bit set. Only reports with the proof bit record a
  point, so an owed rejoin report never does. An armed source keeps the
  earliest such position as its proof point. A timer that runs out while a
  point is kept makes it stale, and the first report after that which is not
  earlier is kept as a second point. A pick at or past the point clears the
  marks of the planes whose timers have run out (for a point stale once, of
  those that ran out before the last timer, for a point stale twice, of none),
  and the second point takes its place.
- A taken resynchronization sets the lost-next flag, and clears the resume-ahead
  mask and the rejoin and rejoin-passed marks of every plane in it. The
  failure-loss marks and the proof point are left as they are.
- A resynchronization request that lies more than the late window behind the
  round expected next on its plane, other than by half the modulus, is taken
  inside the resync hold too.
- The wait timer runs while another plane shows a ready head or a plane is in
  the resume-ahead mask. A source whose every plane is skipped while a plane is
  in the resume-ahead mask is stepped over those planes by forced slots. A forced
  slot on a rejoining plane without a failure mark passes on only its own flag.

The environment can stop a source, deliver cells of different planes in any
order, withhold any pick and inject faults: a cell lost on a link, a plane that
goes down with the cells on its link, and a source whose rounds jump by half the
modulus. A plane that is down is declared failed by the liveness timer, taken
out of service by each source at any later time, and repaired with its first
keepalive. Each source resumes a recovered plane at a round boundary of its own.

The model has no clock. The timers whose values rest on the assumptions of
section 4 of the specification are replaced by events, listed below.

================== ================================================= =======================================
Timer              May run out once                                  Stands for
================== ================================================= =======================================
Failover timer     every source has stopped using the failed plane   PLANE_TIMEOUT plus 64 cycles after the
                   or kept it, and every cell that was on a link or  declaration
                   waiting in an event register at that moment has
                   arrived and its event has been served
Resync hold        every cell of the source that was on a link or    64 to 128 cycles
                   waiting in an event register when the request
                   was taken has arrived and its event has been
                   served
Liveness timer     the plane's event register has been served        PLANE_TIMEOUT, longer than the event
                                                                     period
================== ================================================= =======================================

Four ordering assumptions stand for the RTL's timing. A rejoin report loaded at
a store is served before the merge can see the new head. A head that an advance
left one or two rounds behind is purged before the next event of its source is
served. A head that lies further behind than the late window is purged before
the merge picks its source or forces a slot of it, because the purge takes a few
cycles and the merge needs more than 64 rounds to leave a head that far behind.
A source sends no cell more than three rounds ahead of the merge (255 of 1024
rounds, scaled).

The third assumption is needed because of the small round modulus. Without it,
forced slots can carry the merge round the 16 rounds while a head waits for its
purge, and the head then falls back into the accepted window and is read out of
order (section 6.3).

1.2 Pipeline model
------------------

The pipeline model holds the merge's pick register, the five-slot in-flight
mask, the phase count, and for each slice the registered phase, request and
broadcast, the SRAM read stage, the expected round, the head and tail
flip-flops, the depth, the free map, the link words, the cell buffer and the
head-ready register. The edges follow specification section 7.

================ ==========================================================
Edge             Action in the model
================ ==========================================================
0                Pick registered, merge position advanced
1                Request, broadcast and phase registered at the slice
2                Head address sampled by the SRAMs; expected round updated
3                Head advanced from the link word, depth updated, freed
                 address returned to the free map
4                Slice ``head_ready`` registered; freed address can be
                 allocated
5                Merge ``head_ready`` registered
6                First pick that uses it
================ ==========================================================

No cell is lost in this model, so it has no events, skips, gaps or forced
slots. The timing of the failure and rejoin rules therefore lies outside it: the
rejoin report served before the new head is seen, the hidden head shown only at
its round, the resume read that clears the marks one edge after the pick, and
the plane of a forced slot kept in flight for five cycles. The model is
unchanged by these rules.

2. Configurations
=================

The sizes are the smallest at which the cases collide. The windows are scaled
from the 1024-round modulus of specification section 3.1. The base values of the
message model are listed below.

=================== ============ ============ ===========================================
Parameter           Messages     Pipeline     Specification
=================== ============ ============ ===========================================
Sources             2            1            64
Planes              3            2            8
Round modulus       16           8            1024
Accepted window     0 to 4       0 to 2       0 to 319
Late window         -1 to -2     --           -1 to -64
Rounds ahead        3            --           255
Cells a source      4            unbounded    unbounded
Link depth          1 cell       --           --
Queue depth         2 cells      2 addresses  256 cells a slice
Late-count limit    2            --           4
In-flight slots     --           5            5
Phases              --           8            8
=================== ============ ============ ===========================================

Each configuration of ``model/model.mk`` changes some constants of the same
file, as listed below.

=================== ====================================================================
Configuration       Changes from the base values
=================== ====================================================================
``faults``          One cell lost on a link or one round jump; no plane goes down
``down``            3 cells a source; any one plane goes down once
``single``          1 source, 6 cells; plane 0 goes down once; late-count limit 7
``keep``            1 source, 6 cells; plane 0 goes down twice and one cell is lost; a
                    plane may recover before the sources drop it, which keep it; no
                    outage shorter than the liveness timer; late-count limit 7
``pair``            1 source, 2 planes, 7 cells, queue depth 7; plane 0 goes down
                    once; late-count limit 7
``stall``           As ``pair``, with one cell lost on a link as well
``take``            As ``single``, with the late-count limit of 2
=================== ====================================================================

A late-count limit above the number of cells keeps the source synchronized
through the run, so that ``single``, ``keep`` and ``pair`` check the failure
rules apart from the unsynchronization of section 6.6 of the specification.

3. Checks
=========

Rumur reports any state without an enabled rule other than an empty system
(deadlock detection ``stuck``), and every read of an undefined field. The
message model asserts the following for each source:

- The cells leave in sending order with no duplicate.
- A cell that leaves without ``out_lost`` follows the previous sent cell, or the
  missing cells were sent on a rejoining plane. Such a loss must then be flagged
  no later than the next cell of the source from that plane.
- Once the merge has picked at or past the first cell of the source stored
  after a failover timer ran out, at most one cell leaves with ``out_lost`` and
  nothing lost, plus one for each plane that the source resumed. The count
  starts again at a plane failure and stops at a resynchronization take.

The pipeline model asserts that no SRAM read falls on the slice's write edge,
that every read finds the requested cell at the head and in the cell buffer,
that a dequeue never follows a link word that was not written for the current
head, that the depth equals the addresses taken from the free map, that no head
is left behind the expected round without a read in flight, that every arriving
cell is in the window and after the tail, and that from every state a later pick
is reachable.

The mutants below break one rule each, through the constant ``MUTANT``.
``make model-mutants`` runs each listed configuration and expects the verifier
to report an error.

====== ======================================================================= =============
Mutant Rule broken                                                             Configuration
====== ======================================================================= =============
1      No resync hold                                                          ``faults``
2      No resynchronization request for a queued cell of an unsynchronized     ``faults``
       source
3      Failure-loss marks cleared when the failover timer runs out while the   ``down``
       source shows no ready head, without a proof
4      Rejoin report taken as at the merge's position whatever its round       ``pair``
5      Rejoin-passed mask cleared when ``link_failed`` falls                   ``keep``
6      No proof point recorded                                                 ``single``
7      Heads shown in the whole window after a failure                         ``pair``
8      No stepping of a stuck source                                           --
9      A forced slot on a rejoining plane always sets the lost-pending flag    --
10     No flag on the first slot of a rejoining plane that a pick passed       ``keep``
11     Old slice rule: no old-queue bit or fresh mark, and a hidden head owes  ``pair``
       the rejoin report
12     Old take rule: a take clears the marks of the planes whose timer has    ``take``
       run out and disarms the proof
13     Old wait timer: a plane in the resume-ahead mask does not count as a    ``stall``
       ready head elsewhere
14     A stale point proves every plane whose timer has run out                ``keep``
15     A report earlier than the kept point does not replace it                ``keep``
16     No second point kept beside a stale point                               ``keep``
17     A request far behind is ignored inside the resync hold                  ``faults``
18     Old head round: an emptied queue loads its head round from the last     ``pair``
       link word, so an owed report may carry any round
19     Old take rule: a taken resynchronization leaves the resume-ahead mask   ``take``
       and the rejoin marks as they are
====== ======================================================================= =============

Mutants 11, 12 and 13 restore the three rules that ``pair``, ``take`` and
``stall`` showed failing before the previous RTL change, and mutants 18 and 19
the two rules mended since (section 6.1). Mutants 8 and 9 are not in
``make model-mutants``, because no configuration reaches the rule that they
break (section 6.2). Mutant 17 is listed although it is not caught.

4. What the message model leaves out
====================================

- the clock, apart from the ordering assumptions of section 1.1;
- two planes down at the same time, and a plane failure together with a round
  jump;
- the credit loop, the register port, disabled planes and the core reset, since
  the sources start synchronized with every first-store bit clear;
- more than four cells a source in the configurations with two sources;
- the buffer being shared between sources, and every drop for a full buffer
  except the per-source queue;
- the late drop reported for a purged head, which is purged silently;
- the round-robin order of the pick and the lowest-source choice of a slice's
  report, which are replaced by any order;
- the wait timer's value, which is replaced by a forced slot whenever the timer
  could run;
- the one-cycle lag of the old-queue bit behind the queue's valid flag, and a
  pick that reaches the proof point in the cycle in which a timer runs out or a
  report of the source is served, since each step of the model is atomic;
- the slice's synchronization hold, left queues, kept heads and jump marks, so
  a cell that is not after the tail is dropped.

A source that has sent its last cell and holds none is set to one fixed state.
A failover report is dropped once no plane can fail again, no timer runs, and
the source is not armed and has neither a rejoin nor a failure-loss mark on the
plane. The planes of the last timer to run out are cleared while no point is
stale once. The head round of an empty queue is kept only while a rejoin report
is owed, since nothing else reads it.

5. Results
==========

The runs below were made with rumur v2025.02.02 on three threads
(``MODEL_THREADS=3``), with the verifier compiled by ``cc -O2 -mcx16``, each
through the make target named in the first column (``MODEL_BUILD`` outside the
work tree). Other jobs shared the machine during some of the runs, so the
times are only a guide. The results of ``make model`` are listed below.

================================ ========== ============ ======= ==========
Make target                      States     Rules fired  Time    Result
================================ ========== ============ ======= ==========
``model`` (``messages-faults``)  3,015,706  11,670,875   80 s    No error
``model`` (``messages-down``)    8,889,046  28,033,006   266 s   No error
``model`` (``messages-single``)  263,082    654,382      3 s     No error
``model`` (``messages-keep``)    5,493,313  16,119,844   84 s    No error
``model`` (``messages-pair``)    230,662    531,698      3 s     No error
``model`` (``messages-take``)    673,929    1,664,969    9 s     No error
``model`` (``messages-stall``)   801,975    1,935,853    10 s    No error
``model`` (``pipeline``)         27,704     63,696       0 s     No error
================================ ========== ============ ======= ==========

``make model`` passes. ``faults`` explores fewer states than before (3,226,838)
because of the purge assumption of section 1.1. ``down`` needs 266 of its 300 s,
so a larger state space in that configuration will need a longer limit. The
results of ``make model-mutants`` are listed below. With three threads the search is not
strictly breadth first, so the states explored up to the error vary from run to
run.

================================ ========== ============ ======= ==============================================
Make target                      States     Rules fired  Time    Check that fired
================================ ========== ============ ======= ==============================================
``model-mutants`` (1, faults)    40,602     115,604      0 s     Cell out of order or duplicated
``model-mutants`` (2, faults)    356,753    1,166,980    9 s     Deadlock
``model-mutants`` (3, down)      2,729      5,848        0 s     Cell lost without the flag on the next cell
``model-mutants`` (4, pair)      53,058     113,977      1 s     Flag with no cell lost after the failover
``model-mutants`` (5, keep)      2,124,460  5,692,691    28 s    Loss on a rejoining plane not flagged in time
``model-mutants`` (6, single)    7,706      16,176       0 s     Flag with no cell lost after the failover
``model-mutants`` (7, pair)      127,605    275,083      2 s     Flag with no cell lost after the failover
``model-mutants`` (10, keep)     2,098,556  5,713,121    26 s    Loss on a rejoining plane not flagged in time
``model-mutants`` (11, pair)     163,583    361,259      2 s     Flag with no cell lost after the failover
``model-mutants`` (12, take)     134,647    312,990      1 s     Cell lost without the flag on the next cell
``model-mutants`` (13, stall)    41,978     86,249       1 s     Deadlock
``model-mutants`` (14, keep)     1,912,304  5,232,896    26 s    Cell lost without the flag on the next cell
``model-mutants`` (15, keep)     561,565    1,456,411    7 s     Flag with no cell lost after the failover
``model-mutants`` (16, keep)     1,500,558  4,127,638    18 s    Flag with no cell lost after the failover
``model-mutants`` (17, faults)   3,015,706  11,670,875   79 s    None: not caught
``model-mutants`` (18, pair)     46,861     103,178      0 s     Cell out of order or duplicated
``model-mutants`` (19, take)     601,417    1,486,467    8 s     Cell out of order or duplicated
================================ ========== ============ ======= ==============================================

``make model-mutants`` fails, because mutant 17 is not caught (section 6.2).
Every other listed mutant is caught.

6. Findings
===========

6.1 Stale head round and resume-ahead mask after a take
-------------------------------------------------------

Before the last RTL change, the removal of a queue's last cell loaded the head
round from that cell's link word, which holds no cell. An owed rejoin report
loaded after the queue had emptied then named any round. A round ahead of the
merge set the plane in the resume-ahead mask with no cell held, and the mask
kept the wait timer running, so forced slots carried the merge past cells that
were still on a link. In ``stall`` this delivered a cell after a later one.

A taken resynchronization also left the resume-ahead mask set. The slice purges
the hidden head silently when it lies behind the new position, so no read
cleared the mask. The shortest trace of mutant 19 in ``take`` (106 steps on one
thread) runs as follows. Plane 0 fails and recovers, and the source resumes it
at round 1, so its cell 2 is reported one round ahead. Forced slots pass round 0,
whose cells 0 and 1 then arrive late, and the two late drops unsynchronize the
source. The request of cell 4 (round 1, plane 2) is taken and cell 2 lies behind
the new position. The mask still runs the wait timer, forced slots carry the
merge to round 3, and cell 3 (round 1, plane 1) arrives more than the late window
behind. Its request is taken inside the hold and cell 3 leaves after cell 4.

The RTL now keeps the round of the last cell as head round when a queue empties,
so a report loaded after the merge has read the source's cells names a round
behind the merge's position and clears the marks at once. A taken
resynchronization clears the resume-ahead mask and the rejoin marks of the
planes in it. Mutants 18 and 19 restore the old rules. The runs before and after
the change are compared below. The figures before the change were made by the
same targets of ``make model`` on the previous version of the model, in which an
emptied queue reported any round.

=================== ================================ ==================
Run                 Before                           After
=================== ================================ ==================
``messages-single`` 113,368 states, cell out of      260,713 states,
                    order                            no error
``messages-keep``   445,867 states, cell out of      5,330,899 states,
                    order                            no error
``messages-pair``   77,211 states, flag with no      231,848 states,
                    cell lost                        no error
``messages-stall``  88,832 states, cell out of       809,677 states,
                    order                            no error
``messages-take``   11,841 states, cell out of       675,602 states,
                    order                            no error
=================== ================================ ==================

6.2 Mutants not caught
----------------------

Mutant 17 ignores a request far behind inside the resync hold. Ignoring such a
request loses cells of the new sequence until the hold ends, and the take that
follows flags the next cell. The checks allow a loss that is flagged, so none of
them fails. The rule keeps the new sequence through the hold, which the model
does not check.

Mutants 8 and 9 give the same state count as the design in ``pair``,
``single``, ``take`` and ``stall``, so those configurations never reach a
source whose every plane is skipped while a plane is in the resume-ahead mask,
or a forced slot on a rejoining plane without a failure mark at which the
mutant changes the lost-pending flag.
The stepping of a stuck source and the flag of such a forced slot are
unchecked.

6.3 Purge delayed round the modulus
-----------------------------------

With the two rules mended, the first run of ``pair`` failed with a cell out of
order (88 steps on one thread). A cell of round 0 was stored on plane 0 just
before the merge passed the plane, and the plane failed with the cell queued.
The merge then moved on three rounds before the slice purged the cell. A
failover report from plane 0 set the resume-ahead mask, forced slots carried
the merge round the 16 rounds of the model while the purge was still waiting,
and the cell came back into the accepted window and was delivered after later
cells. In the RTL the purge of a head behind the expected round takes a few
cycles, and the merge would have to move about 700 of the 1024 rounds first, so
this is an effect of the model's modulus and not a fault of the rules. The third
ordering assumption of section 1.1 was added for it. No other fault was found.

6.4 Owed reports as failover proofs
-----------------------------------

The merge used to take every rejoin report of an armed source as a failover
proof. An owed report names the head of a queue, and that cell may have been
stored before the failover broadcast and lie before a cell lost on the failed
plane. In the RTL testbench such a point let a lost cell leave without a flag.
Each event now carries a proof bit, set only for a report loaded at a store
while the epoch bit is set, and only those reports record the point.

The old rule, with the serve rule recording every rejoin report, was run in each
configuration that takes a plane down. It finds no error, as listed below, so
the model does not reach the fault in its present configurations.

=================== ====================== ======================
Run                 Old rule               Proof bit
=================== ====================== ======================
``messages-down``   8,809,843 states,      8,889,046 states,
                    no error               no error
``messages-single`` 261,079 states,        263,082 states,
                    no error               no error
``messages-keep``   5,370,201 states,      5,493,313 states,
                    no error               no error
``messages-pair``   232,026 states,        230,662 states,
                    no error               no error
``messages-take``   675,968 states,        673,929 states,
                    no error               no error
``messages-stall``  810,261 states,        801,975 states,
                    no error               no error
=================== ====================== ======================

A trial with one source whose planes may go down twice, one after the other,
fails with both rules. Its trace is outside the model, because the second
failure clears the failover marks of the cells still on the links before the
first timer has run out.
