.. ==========================================================================
.. models.rst  Protocol models of the resequencer and their results
.. ==========================================================================

==============================================
Egress cell resequencer: protocol models
==============================================

1. Models
=========

Two Murphi models check the resequencing rules of the specification before the
merge and dequeue RTL rely on them. ``model/messages.m`` models the messages
between the sources, the planes, the slices and the merge, with each step as one
atomic rule. ``model/pipeline.m`` models one source's picks, reads and arrivals
clock edge by clock edge, from the pick register to the merge's head-ready
register. ``make model`` builds both with rumur, compiles the verifiers with
``cc -O2 -mcx16`` and runs each configuration single-threaded with a limit of
five minutes. It runs outside CI. The fragment ``model/model.mk`` holds the
target and writes into ``build/model``.

The models follow the failure, rejoin and resynchronization rules as they
stood before run 20 changed them (specification, sections 5.6 to 5.8 and 6.6
to 6.7). They have not been brought up to the present rules or run on them,
so the findings below are of the earlier rules.

1.1 Message model
-----------------

Each source stripes its cells round-robin over the planes that it has in
service, stamps them with a round and raises the round after the last plane. A
plane carries the cells in order on a link. A slice classifies each arriving
cell against its expected round (specification, section 5.6), queues it, reports
events and purges synchronized heads outside the window. In a write cycle
without an event of its own, a slice reports a queued cell of a source that it
sees as unsynchronized as a resynchronization request (section 5.8). The merge
picks a ready source, reads the head from the slice of the effective plane,
advances the source and broadcasts the new position. The output stage applies
the loss flags in pick order (section 6.10).

The environment can stop a source, deliver cells of different planes in any
order, withhold any pick, and inject one fault per run: a cell lost on a link, a
plane that goes down (with the cells on its link), or a source whose rounds jump
by half the modulus. A plane that is down is declared failed by the liveness
timer, taken out of service by each source at any later time, and repaired, with
its first keepalive, once every source has stopped using it. Each source resumes
a recovered plane at a round boundary of its own.

The model has no clock. The two timers whose values rest on the assumptions of
section 4 are replaced by events that the environment may fire once the state
that the timer waits for has been reached. These are listed below.

================== ================================================= =======================================
Timer              May run out once                                  Stands for
================== ================================================= =======================================
Failover timer     every source has stopped using the failed plane,  PLANE_TIMEOUT plus 64 cycles after the
                   and every cell that was on a link or waiting in   declaration: the sources stop within
                   an event register at that moment has arrived and  PLANE_TIMEOUT, the skew is at most 56
                   its event has been served                         cycles and the event period 8
Resync hold        every cell of the source that was on a link or    64 to 128 cycles: the largest skew plus
                   waiting in an event register when the request     the event period
                   was taken has arrived and its event has been
                   served, and the synchronization broadcast has
                   reached the slices
================== ================================================= =======================================

The moment at which every source has stopped using the plane is taken as the
earliest such moment, which allows every expiry that a later one would.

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

A cell of the plane's next round can be staged for every write cycle, and the
enqueue of section 5.6 and 5.7 meets any dequeue of the same edge. The enqueue
takes the lowest address that was free before the edge. The merge may withhold
a pick in any cycle, which stands for a credit stall.

2. Sizes
========

The sizes are the smallest at which the requests collide. The windows are
scaled from the 1024-round modulus of specification section 3.1.

=================== ============ ============ ===========================================
Parameter           Messages     Pipeline     Specification
=================== ============ ============ ===========================================
Sources             2            1            64
Planes              3            2            8
Round modulus       16           8            1024
Accepted window     0 to 4       0 to 2       0 to 319
Late window         -1 to -2     --           -1 to -64
Cells a source      4            unbounded    unbounded
Link depth          1 cell       --           --
Queue depth         2 cells      2 addresses  256 cells a slice
Faults a run        1            0            --
Late-count limit    2            --           4
In-flight slots     --           5            5
Phases              --           8            8
=================== ============ ============ ===========================================

The message model runs in four configurations of the same file, which
``model/model.mk`` sets by its fault constants. Each finishes inside the limit,
while all fault kinds in one run would not.

====================== ===============================================================
Configuration          Faults allowed
====================== ===============================================================
``messages-faults``    A cell lost on any link, or the rounds of a source jumping
``messages-down0``     Plane 0 going down
``messages-down1``     Plane 1 going down
``messages-down2``     Plane 2 going down
====================== ===============================================================

3. Checks
=========

The checks of each model are listed below. Rumur also reports any state without
an enabled rule (deadlock detection ``stuck``), and every read of an undefined
field is an error.

================== =========================================================================
Model              Checks
================== =========================================================================
Messages           Each source's cells leave in sending order with no duplicate. A cell that
                   leaves without ``out_lost`` follows the previous sent cell of its source.
                   A state with cells queued, on a link or in an event register always has a
                   rule enabled, and the only terminal state is an empty system.
Messages, with     After a plane's failover timer has run out and a source has held no cell,
``OVERFLAG_CHECK`` at most one cell of that source is flagged because of a skip or a gap of
                   that plane. This check is not part of ``make model`` (section 6.7).
Pipeline           No SRAM read falls on the slice's write edge. Every read finds the
                   requested cell at the head and in the cell buffer. A dequeue never
                   follows a link word that was not written for the current head. The depth
                   equals the addresses taken from the free map, and the head's link word
                   names the tail of a two-cell queue. No head is left behind the expected
                   round without a read in flight. Every arriving cell is in the window and
                   after the tail. From every state a later pick is reachable (liveness).
================== =========================================================================

4. What the models leave out
============================

The message model leaves out the following:

- the clock: every message takes an unknown time, and the slices lag the merge's
  position by at most one change of each source;
- the values of the failover timer and the resync hold, which are replaced by
  the events of section 1.1;
- two faults in one run, so two planes never fail together, and a plane failure
  never meets a lost cell or a round jump;
- a source resuming a repaired plane before its first keepalive, because repair
  and keepalive are one step;
- the credit loop, the register port, disabled planes, and the reset, since the
  sources start synchronized;
- a source sending more than four cells, which covers one round and one cell of
  the next;
- the buffer being shared between sources, and every drop for a full buffer
  except the per-source queue of two cells;
- the round-robin order of the pick and the choice of the lowest source in a
  slice's report, which are replaced by any order;
- the wait timer's value, which is replaced by a forced slot whenever the timer
  could run.

A source that has sent its last cell and holds none, and a failover timer that
no mark depends on, are set to one fixed state, so that states which differ only
there are counted once.

The pipeline model leaves out the following:

- skipped planes, gaps, purges, events and forced slots, because no cell is lost;
- a second source, which would share only the free map and the link RAM;
- planes other than two, whose write cycles only block picks.

5. Rules modelled
=================

The models follow the rules of the specification as listed below. Where the
specification leaves a point open, the choice made in the models is stated, as
the RTL should take it.

- The failure-loss mark of ``(s, q)`` is set when plane ``q`` is declared failed.
  It is cleared when a cell of ``s`` from ``q`` leaves, when a late drop of ``s``
  on ``q`` is served, or when ``s`` is picked after the failover timer of ``q``
  has run out and the picked cell is its only ready cell. It is not cleared at
  recovery. A pick takes the marks for its own loss flag before it clears any.
- A skip of a failed plane in the mask is a loss, and so is a gap on a rejoin
  slot of a plane in the mask. Section 6.7 says that a rejoining plane with no
  ready head is skipped without loss, while section 6.3 counts every skipped
  plane in the mask. The models take section 6.3 (section 6.6 of this document).
- When the failover clear removes a mark, the lost-next flag of the source is
  set (section 6.5 of this document). The specification does not state this.
- A resynchronization request is ignored while the source's resync hold runs,
  whether the source is synchronized or not. An event that a slice raises from a
  position older than the synchronization broadcast falls inside the hold,
  because the broadcast reaches every slice one cycle after the request is
  taken.
- A slice reports a queued cell of a source that it sees as unsynchronized as a
  request with the cell stored and the round of its head. The report can come
  from a stale copy of the flag, which the hold covers.
- The slice updates its expected round at edge 2 from the broadcast registered at
  edge 1, one edge before the head advances. The head-ready bit then drops at
  the slice at edge 3. With this order four in-flight slots would be enough, so
  the five slots of section 6.5 have one pick of margin. If the expected round is
  updated at edge 3 together with the head, five slots are exactly enough.
- The address freed by a dequeue returns to the free map at edge 3 and is
  allocated from edge 4 on. The link word of a freed address is treated as
  undefined until it is written again, so a read of a stale link word is
  reported.
- The merge serves a slice's event before that slice's next write edge, and no
  forced slot is given to a source with an event still waiting, because the
  shortest resequencing timeout (16 cycles) outlasts the event period (8 cycles).

6. Counterexamples
==================

Seven counterexamples have been found. Sections 6.1 to 6.4 were found against the
first rules of the specification and are closed by the rules that it states now.
Sections 6.5 to 6.7 were found against the rules that it states now. Each is told
below in plain words, with the rule that closes it and the run of the top-level
testbench that must exercise it. Each rule sits behind a constant of
``model/messages.m``. The table below gives the committed value of each, the
value that brings a counterexample back, the rule that value stands for, and the
configuration that shows it.

==================== ========= ====== =================================== ====================== ========
Constant             Committed Set to Rule                                Configuration          Shows
==================== ========= ====== =================================== ====================== ========
FIX_FAILURE_MARK     2         0      First rules                         ``messages-down0``     6.6
FIX_FAILURE_MARK     2         1      Failover clear as now specified     ``messages-down1``     6.5
FIX_RESYNC_HOLD      1         0      No resync hold                      ``messages-faults``    6.2
FIX_UNSYNC_REPORT    1         0      No report of a queued cell          ``messages-faults``    6.4
REJOIN_SKIP_LOSS     1         0      Rejoin skip never a loss            ``messages-down0``     6.6
OVERFLAG_CHECK       0         1      Over-flag bound checked             any ``messages-down``  6.7
==================== ========= ====== =================================== ====================== ========

6.1 Failure-loss mark cleared while a later cell is on its link
---------------------------------------------------------------

A source sends cells 0, 1 and 2 of round 0 on planes 0, 1 and 2. Plane 1 goes
down with cell 1 on its link and is declared failed, which sets plane 1 in the
source's failure-loss mask. Cell 0 reaches slice 0, and the merge picks it. It is
the source's only ready cell, because cell 2 is still on the link of plane 2, so
the first rule cleared the mark. Cell 2 then arrives, the merge skips plane 1
without a loss, and cell 2 leaves without ``out_lost``. Cell 1 is lost unflagged.

The specification now clears the mark at such a pick only after the plane's
failover timer has run out. With ``FIX_FAILURE_MARK`` at 0 the model fails
first with the shorter trace of section 6.6, because the first rules also
cleared the mark at recovery. The same trace with the timer added is section 6.5.

Test: plane failure with cells buffered, in which the failing plane's successor
lags by the largest skew, so that the merge drains the source before the
successor's cell arrives. The cell after the failed plane must carry
``out_lost``.

6.2 A straggler resynchronizes the source backwards
---------------------------------------------------

A source sends cell 0 in round 0 on plane 0, then its rounds jump by half the
modulus and it sends cell 1 in round 8 on plane 1. Cell 1 arrives first, outside
the window, and the merge takes the resynchronization request because the source
is drained. It moves to round 8 and delivers cell 1 with ``out_lost``. Cell 0 then
arrives, and against the new position it is outside the window too. The source is
drained again, so the merge takes the second request, moves back to round 0 and
delivers cell 0 after cell 1.

The resync hold of section 6.6 of the specification closes it. The model's hold
ends only after every cell that was on a link when the request was taken has
arrived and had its event served. With ``FIX_RESYNC_HOLD`` at 0 the trace above
comes back.

Test: resynchronization with the sources at random round offsets, in which a
source jumps its rounds by 512 while its previous cell is held back on a lagging
plane by the largest skew. No cell may leave out of order.

6.3 A gap on a rejoin slot hides a loss from before the failure
---------------------------------------------------------------

A source's cell 0 (round 0, plane 0) is lost on its link, and its cell 3 (round 1,
plane 0) is queued at slice 0. Plane 0 then goes down, is declared failed, is taken
out of service and is restored, which sets it in the rejoin mask. The merge, still
at round 0, visits plane 0 because slice 0 has a ready head. The head is of round
1, so the read returns a gap. Under the first rules a gap on a rejoin slot passed
no loss, and cell 1 left without ``out_lost``. This was found with two faults in
a run.

The specification now makes such a gap a loss while the plane is in the source's
failure-loss mask, and no longer clears the mask at recovery. The two-fault run
is outside the time limit, so the model no longer shows this trace. A one-fault
form of the same hole, in which the first rules cleared the mark at recovery, is
shown by ``FIX_FAILURE_MARK`` at 0 (section 6.6).

Test: a CRC error on plane ``q`` just before plane ``q`` fails, with the source's
next cell on ``q`` already queued, then the plane restored. The next cell of the
source after the gap must carry ``out_lost``.

6.4 Cells held after the late count unsynchronizes a source
-----------------------------------------------------------

A source's cells on planes 0 and 1 are held back on their links while its cell on
plane 2 is queued. The wait timer forces two slots past planes 0 and 1. The two
cells then arrive late, and the second late drop reaches the late-count limit, so
the source becomes unsynchronized. The slice of plane 2 reports no ready head for
an unsynchronized source, and under the first rules only an arriving cell raised
a resynchronization request. The source sends nothing more, so its cell stays
queued for ever and the model reports a deadlock.

The report of a queued cell of section 5.8 of the specification closes it. With
``FIX_UNSYNC_REPORT`` at 0 the deadlock comes back.

Test: the resequencing timeout run, with RESEQ_TIMEOUT at 1 and four planes of one
source delayed beyond the timeout while a later cell is queued, then the source
stopped. The queued cell must leave with ``out_lost``.

6.5 Failover clear before the merge has passed the failed plane
---------------------------------------------------------------

This fails under the rules that the specification states now
(``FIX_FAILURE_MARK`` at 1). A source sends cell 0 on plane 0 and cell 1 on plane
1, both of round 0. Plane 1 goes down with cell 1 on its link and is declared
failed. Both sources take plane 1 out of service, and the source then sends cell
2 on plane 2, round 0. Cell 0 arrives, and no pick is made until the failover
timer of plane 1 has run out, which a credit stall allows. The merge then picks
cell 0. It is the source's only ready cell, because cell 2 is still on its link,
so the mark is cleared. Cell 2 arrives, the merge skips plane 1 without a loss,
and cell 2 leaves without ``out_lost``. Cell 1 is lost unflagged.

The timer proves that every cell sent before the sources stopped has arrived, but
not that the merge has passed the rounds in which those cells used the plane. A
cell sent after the plane was dropped can still follow the lost one in the same
round. The rule confirmed in the model (``FIX_FAILURE_MARK`` at 2) is that the
failover clear also sets the source's lost-next flag. The next cell after the
clear then carries ``out_lost``, which costs at most one flagged cell per source
and plane failure when nothing was lost.

The model cannot build a source whose cells from two rounds of the failed plane
are both lost behind a cell queued after the picked head on the same plane, which
needs more than four cells. For that case the clear must wait until the source
has drained (no head-ready bit of it and no read in flight) rather than take the
pick's view of the other head-ready bits, because a cell queued behind the picked
head shows its head-ready bit only five cycles later.

Test: plane failure during a credit stall. Plane ``q`` fails with a cell of the
source on its link while the source's cell on plane ``q - 1`` is buffered, the
source's next cell goes to plane ``q + 1`` after it drops plane ``q``, and the
credit return is held low for PLANE_TIMEOUT plus 100 cycles. The cell after the
failed plane must carry ``out_lost``.

6.6 A rejoining plane skipped without a loss
--------------------------------------------

This fails under the sentence of section 6.7 of the specification that a
rejoining plane with no ready head is skipped without loss
(``REJOIN_SKIP_LOSS`` at 0). A source sends cell 0 on plane 0 and cell 1 on plane
1. Plane 0 goes down with cell 0 on its link, is declared failed, is taken out of
service by both sources, and is restored, so it is in the rejoin mask and still
in the failure-loss mask. The merge has made no pick in that time. Cell 1 arrives,
the merge skips plane 0 as a rejoining plane with no ready head, and cell 1 leaves
without ``out_lost``. Cell 0 is lost unflagged. The first rules
(``FIX_FAILURE_MARK`` at 0) fail with the same trace, because they cleared the
mark at recovery.

The rule confirmed in the model (``REJOIN_SKIP_LOSS`` at 1) is the one of section
6.3 of the specification: a skip of a plane in the failure-loss mask is a loss
whether the plane is failed or rejoining. Section 6.7 must be brought into line.

Test: plane failure and recovery during a credit stall. Plane ``q`` fails with a
cell of the source on its link, the plane is restored before the credit return
resumes, and the source's next cell on another plane is already queued. That
cell must carry ``out_lost``.

6.7 Skips of a failed plane flagged long after its failover
-----------------------------------------------------------

This is found with ``OVERFLAG_CHECK`` at 1. The run kept ``FIX_FAILURE_MARK``
at 2, whose clear condition is the one that the specification states. Plane 0 goes down
while neither source has sent anything, is declared failed, and is dropped by
both sources. Its failover timer runs out. A source then sends three cells, on
planes 1 and 2 of round 0 and plane 1 of round 1. When the merge picks the first,
the cell on plane 2 is ready too, so the mark of plane 0 stays. The skip of plane
0 flags the first cell and again the third, although the source never used the
plane.

The mark clears only at a pick that finds a single ready cell. A source that
keeps cells ready on two planes at every pick has every round flagged while the
plane stays failed or rejoining, so LOSS_COUNT then counts rounds rather than
lost cells. No cell is lost unflagged, and the check is not part of
``make model``. A bound needs a clear that does not wait for the source to go
quiet, for example one that uses the rounds that the slices hold when the timer
runs out, and the specification must either give one or state the cost.

Test: plane failure under full load. Plane ``q`` fails and stays failed while a
source keeps every other plane busy. The bench must accept ``out_lost`` on the
cells after each skip of ``q`` until the source pauses, and must count them
apart from true losses.

7. Runs
=======

The runs below were made with rumur v2025.02.02, with the verifier compiled by
``cc -O2 -mcx16``, on one thread unless the row says otherwise, on a machine that
ran other jobs at the same time. The first five rows are the configurations that
``make model`` runs (``make -j2 model`` took 4 min 40 s in all). The row after
them is the message model with every plane allowed to go down in one run. The
other rows are the model with one constant changed, which shows that each check
can fail.

=============================================== ========== ============== ======= ==================================================
Run                                             States     Rules fired    Time    Result
=============================================== ========== ============== ======= ==================================================
``messages-faults``                             2,162,944  8,857,900      74 s    No error (about 150 MB)
``messages-down0``                              5,030,411  21,015,162     191 s   No error (about 330 MB)
``messages-down1``                              2,751,998  11,743,983     99 s    No error (about 180 MB)
``messages-down2``                              2,189,131  9,397,540      78 s    No error (about 150 MB)
``pipeline``                                    27,704     63,696         1 s     No error, liveness proved
Any plane down, one run, four threads           9,561,040  40,548,059     85 s    No error
``FIX_FAILURE_MARK`` 1, all faults              50,599     140,971        1 s     Cell lost without the flag (section 6.5)
``FIX_FAILURE_MARK`` 0, all faults              4,405      10,532         0 s     Cell lost without the flag (section 6.6)
``REJOIN_SKIP_LOSS`` 0, all faults              4,432      10,523         0 s     Cell lost without the flag (section 6.6)
``FIX_RESYNC_HOLD`` 0, all faults               32,334     88,294         1 s     Cell out of order (section 6.2)
``FIX_UNSYNC_REPORT`` 0, ``messages-faults``    1,611,087  6,498,707      45 s    Deadlock (section 6.4)
``OVERFLAG_CHECK`` 1, plane down                210,619    638,493        5 s     Plane skipped with a loss after the drain (6.7)
=============================================== ========== ============== ======= ==================================================

On one thread the run with any plane down would take about 330 s at the rate of
the runs above, which is why it is split by plane. The pipeline model's runs that show its
other checks failing (three in-flight slots, the expected round at edge 3 with
four slots, the write block one plane late, the enqueue before the dequeue, the
expected round never updated) were not repeated, because the pipeline model
changed only in the edge from which a freed address is allocated. Its state
count is unchanged. A liveness property on the message model (every state can
reach an empty system) is not run, so that model relies on deadlock detection
over its finite runs.
