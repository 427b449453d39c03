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
configuration with a limit of 300 s, or the longer limit that ``model/model.mk``
sets for it. ``make model-mutants`` runs the message model with one rule broken
at a time and passes only if every mutant is caught. Both run outside CI and
write into ``build/model``. ``MODEL_THREADS`` sets the verifier's threads
(default 3).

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

The failure, rejoin, failover and round-jump rules are modelled as the RTL
implements them:

- Each slice keeps, per source, the first-store, failure, resume-wait,
  failover-epoch, store-owed, old-queue, late-owed, left-behind, old-sequence
  and settling bits, and each queued cell carries the fresh mark of the link
  word that links it. The first cell of a source that becomes the head of an
  empty queue after a failure or a core reset is reported as a rejoin with its
  round, and the report carries the proof bit if the epoch bit is set. Any
  other store without an event of its own, while the epoch bit is set and the
  first-store bit is clear, is reported as a proof report (kind 0 with the
  proof bit). Either report clears the epoch bit. A store with an event of its
  own owes the rejoin report while the old-queue bit is clear.
- The old-queue bit is loaded with the queue's valid flag when the link fails
  and clears when the queue empties. The first cell stored behind such cells
  clears the first-store bit and is linked with the fresh mark, and the removal
  that reads the mark clears the old-queue bit and owes the report.
- An owed report carries the head round when it is loaded, and never the proof
  bit. A queue that has emptied keeps the round of its last cell as head and
  tail round, so a report loaded after the merge has read that cell names a
  round behind the merge's position.
- A head is shown only at the expected round while the failure bit stands and
  the old-queue bit is clear, or while the resume-wait bit stands. No head of a
  source is shown while a late drop of it is owed or waits in the event
  register, nor while a rejoin report loaded at its store, or a proof report
  that names it, waits there.
- A head that an advance passed is purged and owes a late drop, unless a
  synchronization left it behind. The left-behind bit is loaded at a
  synchronization broadcast that sets the source, for a head outside the
  window, and clears when the source shows a ready head or the queue empties.
- In every write cycle in which a late drop is owed, the slice reports it ahead
  of the cycle's own outcome. The displaced outcome is kept as follows: a late
  arrival owes a late drop, a rejoin report of a first store is owed, a proof
  report is left to the next store with the epoch bit still set, and a request
  is not made. Owed rejoin reports and the search for queued cells of
  unsynchronized sources wait for a write cycle with no late drop owed.
- The merge compares a rejoin report with the round that it expects next on
  the plane. A report ahead sets the plane in the resume-ahead mask, whether or
  not the plane is rejoining, and a rejoining plane stays rejoining. A report at
  or behind clears the rejoin, resume-ahead and failure-loss marks, and sets
  the plane-loss mark if a pick passed the plane while it was rejoining. A pick
  that reads a plane in the resume-ahead mask clears its marks. A proof report
  changes no mask.
- A plane in the resume-ahead mask without a ready head is skipped, and a pass
  of such a plane that is not rejoining is a loss.
- A served late drop clears the rejoin and resume-ahead marks of its plane and
  leaves the failure-loss mark. A late drop served while the source is
  unsynchronized changes nothing.
- The first slot on a rejoining plane that a pick has passed is flagged. The
  rejoin-passed mask is kept when ``link_failed`` falls again.
- When a failover timer runs out, every source without a point and with a
  failure-loss mark is armed, and the epoch bit of every source is set in every
  slice. Only reports with the proof bit record a point. An armed source keeps
  the earliest such position as its proof point. A timer that runs out while a
  point is kept makes it stale, and the first report after that which is not
  earlier is kept as a second point. A pick at or past the point clears the
  marks of the planes whose timers ran out before its reach edge (for a point
  stale once, of those that ran out before the last timer, for a point stale
  twice, of none), and the second point takes its place.
- A report served at the edge at which a pick of its source reaches the point,
  or at which a timer runs out, records no point. Each case is one step of the
  model that serves the report after the pick, or before the timer. A reach and
  a timer at one edge act as the pick followed by the timer, which the model
  already covers.
- A taken resynchronization sets the lost-next flag, and clears the resume-ahead
  mask and the rejoin and rejoin-passed marks of every plane in it. The
  failure-loss marks and the proof point are left as they are.
- A resynchronization request that lies more than the late window behind the
  round expected next on its plane, other than by half the modulus, is taken
  inside the resync hold too. The hold starts at a take and at an
  unsynchronization.
- A synchronization broadcast that sets the source clears its position bit and
  starts its hold in every slice, and sets the settling bit. The settle check
  that follows sets the position bit unless the tail round lies more than the
  late window behind the new expected round, other than by half the modulus. A
  cell of the source within the late or accepted window sets it at any time.
  While the bit is clear inside the hold and the settle check has been made, a
  cell more than the late window behind is dropped with no event. The
  old-sequence bit of the model holds a clear position bit and a running hold
  together.
- The wait timer runs while another plane shows a ready head or a plane is in
  the resume-ahead mask. A source whose every plane is skipped while a plane is
  in the resume-ahead mask is stepped over those planes by forced slots. A
  forced slot on a rejoining plane without a failure mark passes on only its
  own flag.

The environment can stop a source, deliver cells of different planes in any
order, withhold any pick and inject faults: a cell lost on a link, a plane that
goes down with the cells on its link, and a source whose rounds jump forward
(``JUMP_ROUNDS``, by default half the modulus). A plane that is down is declared
failed by the liveness timer, taken out of service by each source at any later
time, and repaired with its first keepalive. Each source resumes a recovered
plane at a round boundary of its own. With ``START_RESET`` the run starts as
after a core reset, with every source unsynchronized and every first-store bit
set.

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
Slice sync hold    every cell of the source that was on a link when  65 to 96 cycles, the same in every slice
                   the request was taken has arrived
Liveness timer     the plane's event register has been served, every PLANE_TIMEOUT, longer than the event
                   broadcast has reached the slices, and every head  period, a broadcast, a purge and a
                   that an advance passed has been purged and its    late drop
                   late drop reported and served
Wait timer         another plane shows a ready head or is in the     RESEQ_TIMEOUT of 1 to 255 ticks;
                   resume-ahead mask, and no event of the source     ``LONG_TIMEOUT`` longer than the skew,
                   waits or is owed                                  ``NO_TIMEOUT`` 0
================== ================================================= =======================================

With ``LONG_TIMEOUT`` the wait timer also waits for a cell of the slot's round
that is still on the link of the slot's plane, because with a timeout longer
than the skew of 56 cycles such a cell arrives first. Without it any timeout is
allowed, down to the 16 cycles of one tick. With ``NO_TIMEOUT`` no slot is
forced by the timer, and only a stuck source is stepped.

Seven ordering assumptions stand for the RTL's timing. A rejoin report loaded at
a store, and a proof report of a cell stored as head, is served before the merge
can see the new head. A head that an advance left one or two rounds behind is
purged before the next event of its source is served. A head that lies further
behind than the late window is purged before the merge picks its source or
forces a slot of it, because the purge takes a few cycles and the merge needs
more than 64 rounds to leave a head that far behind. A source sends no cell more
than three rounds ahead of the merge (255 of 1024 rounds, scaled), until its
rounds jump. The settle check is made two edges after the broadcast, so before
the slice's next write cycle after it. After a take, the source is not picked
until the settle checks have been made and every event of it that a slice
loaded before its settle check has been served, which the sync guard of 17 to
24 cycles ensures. An owed late drop goes out in the slice's next write cycle,
well inside the shortest timeout and the liveness timer.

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
its round, the resume read that clears the marks one edge after the pick, the
plane of a forced slot kept in flight for five cycles, the reach of a proof
point one edge after the pick, the late drops that go ahead of a write cycle's
own outcome and the settle check two edges after a synchronization. The model
holds no state of these rules and is unchanged by them.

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
Round jump          8            --           512 (both ways), 65 to 511 forward
In-flight slots     --           5            5
Phases              --           8            8
=================== ============ ============ ===========================================

Each configuration of ``model/model.mk`` changes some constants of the same
file, as listed below.

================== ====================================================================
Configuration      Changes from the base values
================== ====================================================================
``faults``         One cell lost on a link or one round jump; no plane goes down
``down``           3 cells a source; any one plane goes down once
``single``         1 source, 6 cells; plane 0 goes down once; late-count limit 7
``keep``           1 source, 6 cells; plane 0 goes down twice and one cell is lost; a
                   plane may recover before the sources drop it, which keep it; no
                   outage shorter than the liveness timer; late-count limit 7
``keep_slack``     As ``keep``, with two flags with no cell lost allowed
``pair``           1 source, 2 planes, 7 cells, queue depth 7; plane 0 goes down
                   once; late-count limit 7
``stall``          As ``pair``, with one cell lost on a link as well
``take``           As ``single``, with the late-count limit of 2
``take_long``      As ``take``, with ``LONG_TIMEOUT``
``forward``        1 source, 6 cells; no cell lost and no plane goes down; one round
                   jump forward by 5 rounds; late-count limit 7
``forward_long``   As ``forward``, with ``LONG_TIMEOUT``
``reset``          1 source, 6 cells; start after a core reset; one cell lost and no
                   plane goes down; late-count limit 7
``restart``        As ``reset``, with ``NO_TIMEOUT``, and only the first cell of the
                   source on a plane may be lost
================== ====================================================================

A late-count limit above the number of cells keeps the source synchronized
through the run, so that ``single``, ``keep``, ``pair``, ``stall``, ``reset``
and ``restart`` check the failure and rejoin rules, and ``forward`` the
old-sequence drop, apart from the unsynchronization of section 6.6 of the
specification. A jump of 5 of 16 rounds stands for one of 320 of 1024 rounds.
``restart`` loses only a first cell because with the timeout off the merge
waits for any other lost cell for ever, which the specification allows.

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
  nothing lost (``OVERFLAG_LIMIT``), plus one for each plane that the source
  resumed. The count starts again at a plane failure and stops at a
  resynchronization take.

The pipeline model asserts that no SRAM read falls on the slice's write edge,
that every read finds the requested cell at the head and in the cell buffer,
that a dequeue never follows a link word that was not written for the current
head, that the depth equals the addresses taken from the free map, that no head
is left behind the expected round without a read in flight, that every arriving
cell is in the window and after the tail, and that from every state a later pick
is reachable.

The mutants below break one rule each, through the constant ``MUTANT``.
``make model-mutants`` runs each in the listed configuration and expects the
verifier to report an error. Every listed configuration passes with the design.

====== ======================================================================= ================
Mutant Rule broken                                                             Configuration
====== ======================================================================= ================
1      No resync hold                                                          ``faults``
2      No resynchronization request for a queued cell of an unsynchronized     ``faults``
       source
3      Failure-loss marks cleared when the failover timer runs out while the   ``down``
       source shows no ready head, without a proof
4      Rejoin report taken as at the merge's position whatever its round       ``pair``
5      Rejoin-passed mask cleared when ``link_failed`` falls                   ``keep_slack``
6      No proof point recorded                                                 ``single``
7      Heads shown in the whole window after a failure                         ``pair``
8      No stepping of a stuck source                                           --
9      A forced slot on a rejoining plane always sets the lost-pending flag    --
10     No flag on the first slot of a rejoining plane that a pick passed       ``keep_slack``
11     Old slice rule: no old-queue bit or fresh mark, and a hidden head owes  ``pair``
       the rejoin report
12     Old take rule: a take clears the marks of the planes whose timer has    --
       run out and disarms the proof
13     Old wait timer: a plane in the resume-ahead mask does not count as a    ``stall``
       ready head elsewhere
14     A stale point proves every plane whose timer has run out                ``keep_slack``
15     A report earlier than the kept point does not replace it                ``keep_slack``
16     No second point kept beside a stale point                               ``keep_slack``
17     A request far behind is ignored inside the resync hold                  ``faults``
18     Old head round: an emptied queue loads its head round from the last     ``pair``
       link word, so an owed report may carry any round
19     Old take rule: a taken resynchronization leaves the resume-ahead mask   --
       and the rejoin marks as they are
20     Old report rule: a rejoin report ahead sets only a rejoining plane in   ``restart``
       the resume-ahead mask
21     A pass of a resume-ahead plane that is not rejoining is no loss         ``reset``
22     Intermediate slice rule: a first store ahead of the expected round      ``keep_slack``
       reports without the proof bit
23     Old late rule: a served late drop clears the failure-loss mark          ``single``
24     Old slice rule: an owed late drop waits for a write cycle with no       ``stall``
       outcome of its own, and goes before an owed rejoin report of its own
       source only
25     A late arrival displaced by an owed late drop is lost                   ``stall``
26     Old reach edge: a reach at the edge at which a timer runs out clears    ``keep_slack``
       the marks of that timer's plane too
27     Old reach edge: a timer that runs out at the edge of a reach makes the  ``keep_slack``
       reached point stale, and the reach is lost
28     A first-store report displaced by an owed late drop is lost             ``pair``
29     No old-sequence bit: a cell far behind inside the hold raises a         ``forward_long``
       request while its plane has carried only cells sent before the jump
30     Old report kind: a store after a failover broadcast that is not a first ``pair``
       store is reported as a rejoin report with the proof bit
====== ======================================================================= ================

Mutants 11, 12 and 13 restore the three rules that ``pair``, ``take`` and
``stall`` showed failing before the previous RTL change, and mutants 18 and 19
the two rules mended since (section 6.1). Mutants 20 to 30 break the rules of
the last RTL change. Mutants 26 and 27 add a step in which a pick reaches the
point at the edge at which a timer runs out, with the old order of the RTL,
because the design needs no such step (section 1.1). Mutant 24 also lets a slot
be forced, and the liveness timer declare a failure, while a late drop is owed,
because the ordering assumption behind both rests on the rule that it breaks.
Mutants 8, 9, 12 and 19 are not in ``make model-mutants`` (sections 5 and 6.2).
Mutants 15, 16, 17, 22, 23, 25, 27 and 28 are listed although they are not
caught.

4. What the message model leaves out
====================================

- the clock, apart from the ordering assumptions of section 1.1;
- two planes down at the same time, and a plane failure together with a round
  jump;
- the credit loop, the register port, disabled planes, and a core reset other
  than at the start of a run (``START_RESET``);
- more than four cells a source in the configurations with two sources, and
  a core reset or a forward jump other than by half the modulus with two
  sources;
- the buffer being shared between sources, and every drop for a full buffer
  except the per-source queue;
- a plane that stalls and delivers its cells after the failure has been
  declared, since a plane that goes down loses the cells on its link;
- the round-robin order of the pick and the lowest-source choice of a slice's
  report, which are replaced by any order;
- the wait timer's value, which is replaced by a forced slot whenever the timer
  could run (section 1.1);
- the one-cycle lag of the old-queue bit behind the queue's valid flag, and the
  edge between a pick and the reach of its proof point, since each step of the
  model is atomic and the reach is applied with the pick;
- the slice's synchronization hold other than while the position bit is clear,
  the row 3 drops inside it, left queues, kept heads and jump marks, so a cell
  that is not after the tail is dropped and a head behind the window is purged;
- the two edges between the broadcast and the settle check for the left-behind
  bit, which the model loads at the broadcast;
- a backward round jump other than by half the modulus, and a second jump.

A source that has sent its last cell and holds none is set to one fixed state.
A failover report is dropped once no plane can fail again, no timer runs, and
the source is not armed and has neither a rejoin nor a failure-loss mark on the
plane. The planes of the last timer to run out are cleared while no point is
stale once.

5. Results
==========

The runs below were made with rumur v2025.02.02, with the verifier compiled by
``cc -O2 -mcx16``, each through the make target named in the first column and
with ``MODEL_BUILD`` outside the work tree. ``faults``, ``down``, ``keep`` and
``keep_slack`` ran on three threads, the other configurations on one
(``MODEL_THREADS=1``), which makes the search breadth first, so a failing run
stops at a shortest trace. Other runs shared the machine throughout, so the
times are only a guide. The results of ``make -k model`` are listed below.

====================================== ========== ============ ======= ======= ===========================================
Make target                            States     Rules fired  Threads Time    Result
====================================== ========== ============ ======= ======= ===========================================
``model`` (``messages-faults``)        12,979,366 51,771,251   3       408 s   No error
``model`` (``messages-down``)          21,068,329 66,281,599   3       732 s   No error
``model`` (``messages-single``)        508,953    1,276,165    1       27 s    No error
``model`` (``messages-keep``)          2,373,319  6,468,102    3       40 s    Flag with no cell lost after the failover
``model`` (``messages-pair``)          320,876    739,296      1       13 s    No error
``model`` (``messages-take``)          903,319    2,130,248    1       45 s    Cell out of order or duplicated
``model`` (``messages-stall``)         1,060,414  2,577,819    1       44 s    No error
``model`` (``messages-take_long``)     96,944     233,436      1       5 s     No error
``model`` (``messages-forward``)       71,859     176,783      1       3 s     Cell out of order or duplicated
``model`` (``messages-forward_long``)  211,306    623,940      1       12 s    No error
``model`` (``messages-keep_slack``)    8,057,807  23,978,211   3       171 s   No error
``model`` (``messages-reset``)         944,353    2,673,213    1       43 s    No error
``model`` (``messages-restart``)       389,279    1,011,411    1       17 s    No error
``model`` (``pipeline``)               27,704     63,696       1       1 s     No error
====================================== ========== ============ ======= ======= ===========================================

``make model`` fails in ``keep``, ``take`` and ``forward`` (sections 6.5 and 6.6).
``faults`` needs 408 s and ``down`` 732 s, so their limits are raised to 900 s
and 1200 s in ``model/model.mk``. Every other configuration passes within the
limit of 300 s.

The results of ``make -k model-mutants`` on three threads are listed below. A
mutant whose run passes is not caught.

====================================== ========== ============ ======= ===================================================
Make target                            States     Rules fired  Time    Check that fired
====================================== ========== ============ ======= ===================================================
``model-mutants`` (1, faults)          134,158    415,972      4 s     Cell out of order or duplicated
``model-mutants`` (2, faults)          2,796,151  10,014,234   81 s    Deadlock
``model-mutants`` (3, down)            8,349      19,735       0 s     Cell lost without the flag on the next cell
``model-mutants`` (4, pair)            114,321    248,505      2 s     Flag with no cell lost after the failover
``model-mutants`` (5, keep_slack)      966,296    2,431,040    16 s    Loss on a rejoining plane not flagged in time
``model-mutants`` (6, single)          162,259    381,079      2 s     Flag with no cell lost after the failover
``model-mutants`` (7, pair)            143,079    308,370      2 s     Flag with no cell lost after the failover
``model-mutants`` (10, keep_slack)     2,436,498  6,494,323    38 s    Loss on a rejoining plane not flagged in time
``model-mutants`` (11, pair)           119,266    255,035      2 s     Flag with no cell lost after the failover
``model-mutants`` (13, stall)          120,776    267,518      1 s     Deadlock
``model-mutants`` (14, keep_slack)     2,873,587  8,008,822    55 s    Cell lost without the flag on the next cell
``model-mutants`` (15, keep_slack)     8,413,306  25,001,276   167 s   None: not caught
``model-mutants`` (16, keep_slack)     7,960,876  23,711,839   165 s   None: not caught
``model-mutants`` (17, faults)         12,979,366 51,771,251   429 s   None: not caught
``model-mutants`` (18, pair)           34,631     76,376       1 s     Cell out of order or duplicated
``model-mutants`` (20, restart)        315,087    795,957      5 s     Deadlock
``model-mutants`` (21, reset)          263,040    663,732      3 s     Cell lost without the flag on the next cell
``model-mutants`` (22, keep_slack)     8,036,889  23,899,450   148 s   None: not caught
``model-mutants`` (23, single)         508,497    1,276,234    9 s     None: not caught
``model-mutants`` (24, stall)          931,013    2,159,273    12 s    Deadlock
``model-mutants`` (25, stall)          1,053,884  2,564,669    14 s    None: not caught
``model-mutants`` (26, keep_slack)     1,546,983  4,221,025    26 s    Cell lost without the flag on the next cell
``model-mutants`` (27, keep_slack)     8,418,036  24,996,428   168 s   None: not caught
``model-mutants`` (28, pair)           320,840    739,193      5 s     None: not caught
``model-mutants`` (29, forward_long)   5,904      12,011       0 s     Cell out of order or duplicated
``model-mutants`` (30, pair)           112,669    225,750      1 s     Cell out of order or duplicated
====================================== ========== ============ ======= ===================================================

``make model-mutants`` fails, because mutants 15, 16, 17, 22, 23, 25, 27 and 28
are not caught (section 6.2). Every other listed mutant is caught in a
configuration that the design passes.

Mutants 12 and 19 change only the rules of a take after a failure, and
``take_long`` does not reach them (section 6.2). ``take`` reaches them, but the
design fails there. Each was therefore run to the end of ``take`` on one thread
with every error counted (``--max-errors``), as listed below.

====== ========== ======= =================================================================
Run    States     Time    Checks that fired (states)
====== ========== ======= =================================================================
Design 1,426,608  61 s    Cell out of order 1,351, deadlock 200
12     1,179,777  51 s    Cell out of order 1,260, cell lost without the flag 87, deadlock 180
19     1,567,290  63 s    Cell out of order 1,700, deadlock 271
====== ========== ======= =================================================================

Mutant 12 fires a check that the design never fires in ``take``, so it is
caught. Mutant 19 fires only the checks that the design fires too, and is not
caught. The deadlock reports of such runs follow from the failed checks: the
run of ``keep`` counted 9 of them beside 22 states with too many flags, and
``keep_slack``, which allows the one flag more, reports none.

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

Mutant 17 ignores a request far behind inside the resync hold. It gives the same
state count as the design in ``faults``, so that configuration never reaches
such a request. ``forward_long`` reaches it (93,595 states against 211,306 on
one thread) and passes too. The model has no backward round jump other than by
half the modulus, which the rule leaves to the hold in any case, so a request
far behind inside the hold comes only from a cell sent before a forward jump,
and ignoring it loses nothing that a check sees. The rule keeps the new sequence
after a further backward jump, which the model does not make.

Mutants 8 and 9 give the same state count as the design in ``pair`` (320,876),
``stall`` (1,060,414), ``reset`` (944,353) and ``restart`` (389,279) on one
thread, so those configurations never reach a source whose every plane is
skipped while a plane is in the resume-ahead mask, or a forced slot on a
rejoining plane without a failure mark at which the mutant changes the
lost-pending flag. The stepping of a stuck source and the flag of such a forced
slot are unchecked.

Mutant 19 gives the same state count as the design in ``take_long`` (96,944),
and mutant 12 changes it (96,925) without a failed check. Both rules act on a
take that follows forced slots past cells still on their links, which a timeout
longer than the skew does not give. In ``take`` mutant 12 is caught and mutant 19
is not (section 5).

Mutants 15, 16 and 27 are not caught in ``keep_slack``. They keep a later point,
none, or a reached point, in place of the right one, so the marks clear later,
which can only add flags with no cell lost. ``keep_slack`` allows the one flag
more that the design gives in ``keep`` (section 6.5), and no run of the three
goes beyond it. So the choice between two points and the order at a shared edge
are checked only as far as that allowance lets them.

Mutant 22 sends the rejoin report of a first store ahead of the expected round
without the proof bit. It changes the state count of ``keep_slack`` (8,036,889
against 8,057,807) without a failed check. The point is then taken from a later
report of another slice, which can only add flags with no cell lost, and no run
goes beyond the allowance of the check.

Mutant 23 lets a served late drop clear the failure-loss mark. It changes the
state count of ``single`` (508,497 against 508,953) without a failed check. In
the model a plane that goes down loses the cells on its link, so a cell that
arrives late on a plane after its failure was sent after it recovered, and the
slots of the cells lost in the failure have been passed, and flagged, before it
arrives. The rule guards against a cell sent long before the failure that
arrives late after it, from a plane that stalls, which the model leaves out
(section 4).

Mutant 25 loses a late arrival that an owed late drop displaced. It changes the
state count of ``stall`` (1,053,884 against 1,060,414) without a failed check.
The slot of the dropped cell has been passed, and flagged, before the cell
arrives, and the late count matters only to an unsynchronization, which the
late-count limit of ``stall`` rules out.

Mutant 28 loses a rejoin report of a first store that an owed late drop
displaced. It changes the state count of ``pair`` (320,840 against 320,876)
without a failed check. Without the report the plane stays rejoining and the
head is still shown only at its own round, so no cell is lost unflagged or
reordered, and the check on flags with no cell lost does not fire in these
runs. The rules of mutants 22, 23, 25 and 28 are unchecked by the model.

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

6.5 Proof report not kept at a reach edge
-----------------------------------------

``keep`` fails with a flag with no cell lost after the first cell stored after
the failover. The shortest trace (29 steps on one thread) runs as follows. Plane
0 fails, the source takes it out of service, and cell 0 (round 0, plane 1) is
sent. The failover timer runs out and the source is armed. Plane 0 recovers,
still out of service, and fails again. Cell 0 is stored, reported with the proof
bit and kept as the point. The second timer runs out and makes the point stale.
Cell 1 (round 0, plane 2) is stored and its proof report is loaded, which
clears the epoch bit of slice 2. The pick of cell 0 reaches the stale point at
the edge at which that report is served, so the report records nothing. The
point clears no mark, because plane 0's timer ran out last, and the source is
armed again without a point. No failover broadcast follows, so the next point
is cell 4 (round 2, plane 1), reported by slice 1 after the second broadcast.
The picks of cell 2 (round 1, plane 1) and cell 4 pass plane 0 with its
failure-loss mark standing, and both are flagged with nothing lost, after the
merge has passed cell 1, the first cell stored after the second failover time.

This is a weakness of the rule that a report served at a reach edge records no
point (specification, section 6.7). The rule is safe at a timer edge, because
the failover broadcast of that edge makes every slice report again. At a reach
edge no broadcast follows, and the flags go on until a later report becomes a
point. No cell is lost unflagged, but the bound on such flags (interface,
section 1.3) is exceeded by one. ``keep_slack`` runs ``keep`` with two such
flags allowed and passes, so no trace of ``keep`` goes further. Keeping the
report against the state after the reach, or leaving the epoch bit set for a
report that is not kept, might avoid the extra flags. Neither was tried in the
model.

6.6 Forced slots inside the skew
--------------------------------

``take`` and ``forward`` fail with a cell out of order, and both traces need a
slot forced while the cell for it is still on its link. That takes a
resequencing timeout shorter than the plane skew of 56 cycles, which
RESEQ_TIMEOUT of 1 to 3 ticks gives. With ``LONG_TIMEOUT`` both pass
(``take_long`` and ``forward_long``), so the faults are real only for such short
timeouts.

The shortest trace of ``take`` (32 steps on one thread) runs as follows. The
merge forces a slot at round 0 of plane 0 while cell 0 is on its link, and cell 0
is stored there just before the advance reaches the slice. The merge delivers
cell 1 (round 0, plane 1) and forces slots at round 0 of plane 2 and round 1 of
plane 0 while cells 2 and 3 are still on those links. Cell 2 arrives late and
cell 0 is purged as late. The merge delivers cell 4 (round 1, plane 1), and the
two late drops reach the limit and unsynchronize the source. Cell 3 (round 1,
plane 0), sent before cell 4, arrives in the hold and is stored. Its request is
ignored in the hold, the slice reports the queued cell again after it, and the
merge takes it, so cell 3 leaves after cell 4. The late drop of a purged head was
reported before the last RTL change too, so this fault does not come from the
four rules.

The shortest trace of ``forward`` (18 steps on one thread) shows the settle
window of the old-sequence rule. Cells 0 and 1 are sent at round 0 on planes 0
and 1, the source's rounds jump by 5, and cell 2 is sent at round 5 on plane 2.
The merge forces a slot at round 0 of plane 0 while cell 0 is on its link and
delivers cell 1. Cell 2 is stored outside the window, purged, and its request is
taken, which moves the source to round 5. Cell 0 reaches slice 0 between the
synchronization broadcast and the settle check, while the old-sequence drop is
masked. It is stored and reported as a request 6 rounds behind. The merge takes
it inside the hold, because it lies behind and the source holds no ready head,
and cell 0 leaves after cell 1. A cell of the old sequence that arrives in the
settle window is caught only if the merge has not passed it.

6.7 Hidden heads after a reset
------------------------------

``reset`` and ``restart`` start as after a core reset, so every slice reports
the first cell of the source that it stores as a rejoin on a plane that is not
rejoining. When the first cell on a plane is lost, the next one is reported one
round ahead and hidden until the merge reaches its round. Both configurations
pass. With the report rule of the previous RTL (mutant 20), ``restart`` stops
with the merge waiting at the lost cell's slot, because the plane is neither
rejoining nor in the resume-ahead mask and no timeout forces the slot. Without
the loss flag on such a pass (mutant 21), ``reset`` delivers the next cell of
the plane without a flag for the lost one.

6.8 Forward jumps of other sizes
--------------------------------

``forward_long`` was also run on one thread, outside the targets, with each jump
from 3 to 7 rounds. The results are listed below.

====== ========== ===============================================================
Jump   States     Result
====== ========== ===============================================================
3      2,914      No error
4      42,999     No error
5      211,306    No error (``forward_long``)
6      172,910    Cell out of order or duplicated
7      83,614     No error
====== ========== ===============================================================

The jump of 6 rounds fails at the case that specification section 3.3 names. The
tail of plane 0 (cell 0, round 0) lies exactly half the modulus behind the new
expected round 8, which reads both ways, so the settle check sets the position
bit and a later cell of the old sequence takes the source back. The tail lags
the jump by two rounds here, 128 of 1024 scaled, far more than within the skew
in the RTL, so the model reaches at a jump of 6 what the RTL reaches only at a
jump of 510 or 511 rounds.
