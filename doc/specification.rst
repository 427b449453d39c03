.. ==========================================================================
.. specification.rst  Function, pipeline, floorplan and budgets
.. ==========================================================================

=============================================
Egress cell resequencer: specification
=============================================

1. Design
=========

1.1 Function
------------

The resequencer restores the per-source order of cells for one 400G egress port
that is fed over eight fabric planes with 28% speedup. Each source line card
stripes 64-byte cells round-robin over the planes in service and stamps each cell
with a 10-bit round number. Every plane delivers its cells in order, but the
planes are skewed against each other, so cells of one source reach the chip out
of order.

Eight plane slices buffer the cells of their plane, one queue for each source.
The merge at the top picks one source per cycle whose next cell is at the head of
its queue, reads that cell through an 8-to-1 crossbar and sends it to the egress
traffic manager on a 512-bit credit-based link with its source number and a
lost-cell flag. The core runs at 1.0 GHz, so the output carries up to one cell per
cycle (512 Gb/s), against at most one cell per cycle arriving over all planes.

1.2 Levels
----------

The design has two levels, listed below.

================ =========== ===========================================================
Level            Instances   Contents
================ =========== ===========================================================
``plane_slice``  8           Link receiver, liveness timer, enqueue, per-source state,
                             dequeue, purge, read port; six SRAMs
``resequencer``  1           Merge, read crossbar, output stage, register port, clock
                             domain crossings, reset synchronizers, eight slices
                             ``u_slice_0`` to ``u_slice_7``
================ =========== ===========================================================

The slice is hardened once and placed eight times. It is instantiated without a
parameter override and takes its plane number from the pins ``plane_id``, tied at
the top.

1.3 Size parameter
------------------

``SOURCES`` is the number of sources tracked, set in the package
``resequencer_pkg``. The plan is 64 and the accepted range 48 to 64. It is set
from the first synthesis to come nearest 22,000 cells a slice and 20,000 at the
top. ``SOURCES`` is 48. At that value the top came to about 41,000 cells at RTL
freeze and to 59,369 cells once the failure, rejoin and failover rules were
mended, and its planned size is corrected to the latter figure (section 12).

2. Clocks and resets
====================

2.1 Clocks
----------

The clocks are listed below.

=========== =========== ============== =========================================================
Clock       Period      Mode           Domain
=========== =========== ============== =========================================================
clk_core    1.0 ns      func           Links, slices, merge, crossbar, output, core-side crossing
clk_reg     10.0 ns     func           Register port and settings, asynchronous to ``clk_core``
both        5.0 ns      shift          Scan shift
=========== =========== ============== =========================================================

Every flip-flop of the core samples on the rising edge of ``clk_core`` and every
flip-flop of the register domain on the rising edge of ``clk_reg``. The SRAMs are
clocked by ``clk_core``. Only the crossings of section 8 join the two domains.

2.2 Reset synchronization
-------------------------

Each domain has its own reset. The pin is taken by a two-stage synchronizer that
asserts asynchronously and releases on the domain's clock. Its output then passes
through two further flip-flops without an asynchronous clear, and the last of them
drives every synchronous reset of the domain. Reset therefore both asserts and
releases on a clock edge, so every register of a domain, and the credit refund of
section 6.9, see the reset in the same cycle. The core reset reaches each slice as
its ``rst_core_n`` pin and is registered once more inside the slice, so a slice
enters and leaves reset one cycle after the merge. The top drives each slice's pin
from a copy of the last flip-flop, loaded from the flip-flop before it, so that
the wire to a far slice has a whole cycle and the pin still equals the merge's
reset. The applied PLANE_TIMEOUT likewise reaches each slice through a register
of its own.

The kit's scan flip-flops have no asynchronous reset, so every other flip-flop
resets synchronously. The four synchronizer flip-flops with asynchronous clear are
left out of the scan chains.

The outcome of each reset alone is given in the interface document, section 1.5.
Neither port accepts a transfer while the logic behind it is in reset: plane link
beats are ignored and ``out_valid`` is low during a core reset, and ``reg_ack`` is
not given during a register reset.

3. Rounds
=========

3.1 Round comparison
--------------------

Rounds count modulo 1024. The distance from round ``a`` to round ``b`` is
``d = (b - a) mod 1024`` read as a signed number from -512 to 511. One plane holds
at most 256 cells, so a source's queued rounds on one plane span at most 256. The
windows below are used.

================== ========================= ====================================================
Window             Distance from expected    Meaning
================== ========================= ====================================================
Accepted           0 to 319                  The cell is at or after the expected round
Late               -64 to -1                 The cell's round has passed
Outside            -512 to -65 and 320 to    Rounds have lost step, and the source is
                   511                       resynchronized
================== ========================= ====================================================

The window is clearly narrower than the modulus, so a long stall shows as cells
outside it rather than as cells that compare as late.

3.2 Expected round
------------------

The merge keeps for each source its current plane ``P`` and current round ``R``,
the position of the next cell it will deliver. Each slice ``p`` keeps the round
that it expects next for each source: ``R`` if ``p >= P``, and ``R + 1`` if
``p < P``. The merge broadcasts every change of a source's position (section 6.4),
so a slice's expected rounds stay correct for planes that are failed, disabled or
skipped, and a plane that rejoins already expects the right rounds.

3.3 Synchronization
-------------------

Each source has a synchronized flag in the merge, with a copy in each slice. A core
reset clears it. A slice that receives a cell of an unsynchronized source or a
cell outside the window, or that holds a queued cell of an unsynchronized source
or a head that it keeps after a backward round jump, reports it to the merge
(section 5.8). The merge moves the source to that cell's position, sets the flag,
broadcasts the new position and marks the source's next cell lost. A slice whose
source is unsynchronized reports no ready head for it.

A backward round jump of 65 to 511 rounds puts the cells that the source sends
after it 65 to 511 rounds behind the merge's position, while every cell sent
before it lies ahead of the new position. A cell that finds queued cells of its
source and is not after the tail starts a new sequence, and the slice links it
behind those cells (section 5.6). The merge takes a request that lies 65 to 511
rounds behind its position even inside the resync hold (section 6.6), and the
slices keep such heads through their synchronization hold (section 5.7). A jump
of 1 to 64 rounds shows as late drops. A jump of exactly 512 rounds reads both
ways and is synchronized as after a long stall.

A forward round jump of 65 to 511 rounds puts every cell sent before it 65 to
511 rounds behind the new position, where a cell sent after a backward jump
would lie. A slice tells the two apart by what its plane has carried, because
one plane delivers a source's cells in send order. If the last cell that it
stored of the source lies that far behind the new position too, and no cell at or
near the new position has arrived since, the plane still carries the sequence
from before the jump. Inside the hold such a cell is then dropped without a
request and such a head is purged rather than kept (sections 5.6 and 5.7), so the
source keeps its order. Once a cell of the new position has reached the plane, a
cell that far behind was sent after a further backward jump and is kept. A
backward jump inside the hold that reaches a plane before any cell of the new
position loses its cells there until the hold ends. A forward jump of 510 or 511
rounds can leave the old tail exactly 512 rounds behind the new position, which
reads both ways, and is then taken as a backward jump.

4. Assumptions about the sources
================================

The rules below hold only if the sources and the fabric behave as stated. The
bench drives traffic that keeps to them, except where a run injects a fault on
purpose.

- A source stripes its cells round-robin over the planes that it has in service,
  in plane order, and raises the round after plane 7. A plane that it has taken out
  of service gets no cell in later rounds.
- A source stripes only onto planes enabled in PLANE_ENABLE, and PLANE_ENABLE is
  changed only while no cells are offered.
- A plane's cells of one source arrive in order.
- A source takes a failed plane out of service no earlier than the resequencer
  declares the plane failed, and no later than PLANE_TIMEOUT cycles after it. This
  holds when the fabric detects the failure with the same timeout and tells the
  sources within that time.
- A source that has not taken a failed plane out of service when the plane
  recovers keeps it in service.
- The skew between any two planes, from a source's send to the slice's write
  cycle, is at most 56 cycles.
- A source resumes striping onto a recovered plane at a round boundary of its own.
- A source is at most 255 rounds ahead of the merge on any plane.
- Every plane carries a cell or a keepalive at least once every PLANE_TIMEOUT
  cycles while it is healthy.

5. Plane slice
==============

5.1 Units
---------

Each slice contains the units below, in data-flow order.

=================== ===============================================================================
Unit                Function
=================== ===============================================================================
Link receiver       Registers the link at the pins, assembles the eight beats into a 512-bit cell
                    under a clock gate for each beat, checks the CRC-32 over 64 bits a beat.
Liveness timer      Counts cycles since the last good cell or keepalive, and raises
                    ``link_failed`` once the count reaches PLANE_TIMEOUT.
Staging             Holds one checked cell until the slice's write cycle.
Enqueue             In the write cycle: classifies the cell against the source's state, allocates a
                    free cell address, writes the cell and the tail's link word, updates the queue.
Per-source state    Flip-flops for every source: head and tail address, head and tail round, depth,
                    queue valid, synchronized flag, expected round.
Head ready          Registers ``head_ready`` from the per-source state every cycle.
Dequeue             Serves the merge's read request: reads the four cell-buffer SRAMs and the link
                    RAM at the head, and advances the head when the cell is the requested one.
Purge               Removes a queued head whose round is outside the accepted window.
Read port           512-bit register under a clock gate, zero when no cell returns, with
                    ``rd_valid`` and ``rd_gap``.
Event reporter      Reports resynchronization requests, late drops and rejoin reports to the merge.
Descriptor          Writes each source's record into the register file, and serves register reads.
=================== ===============================================================================

5.2 Memories
------------

The memories of one slice are listed below. All are single-cycle synchronous
memories on ``clk_core`` and each sits behind a wrapper module.

===================== ===== ======================== =============================================
Macro                 Count Wrapper                  Content
===================== ===== ======================== =============================================
fakeram_256x128       4     ``cell_buffer_ram``      Cell buffer. SRAM ``k`` holds bits ``128k+127``
                                                     to ``128k`` of every cell, one address a cell
fakeram7_256x32       1     ``link_ram``             Link word of each buffered cell
fakeregfile_64x64     1     ``descriptor_ram``       Record of each source's queue
===================== ===== ======================== =============================================

The link word of cell ``c`` is written when a later cell of the same source is
linked behind ``c``. Its fields are listed below.

====== ====================================
Bits   Field
====== ====================================
31:26  Zero
25     Fresh mark: the next cell is the first stored after a failure (section 5.8)
24     Jump mark: the next cell starts a new sequence (section 5.6)
23:16  Address of the next cell
15:6   Round of the next cell
5:0    Source
====== ====================================

The kit ships models of these memories that do not match them: the 64x64 model
is single-port, and the 256-word models OR a write into the old word. The project
therefore keeps its own models, written from the LEF and Liberty pins. A read
returns the word at the address sampled on the clock edge when ``ce_in`` is high
and ``we_in`` low. A write replaces the whole word (the register file honours
``wmask_in`` bit by bit). ``rd_out`` holds its value in cycles without a read.

5.3 Port schedule
-----------------

A read uses the four cell-buffer SRAMs and the link RAM in the same cycle. The
merge keeps a free-running 3-bit phase count and sends it to every slice, which
registers it. Slice ``p`` writes only at the clock edge that ends a cycle in which
its registered phase equals ``p``: its write cycle, one in eight. The phase
reaches the slice late in the cycle, so the slice takes the match for the next
cycle from the phase at its pins plus one, which holds while the count runs. It
differs only in the cycle before the slice enters a reset that the merge entered
one cycle earlier, when no read is made. The merge grants
no read whose SRAM cycle would fall on that slice's write cycle (section 6.5), so
at most one plane is blocked in any cycle. The use of each memory port is listed
below.

=================== =========================== ========================== ======================
Memory              Read                        Write                      Conflict
=================== =========================== ========================== ======================
Cell buffer (4)     Dequeue, edge 2 of a read   Enqueue, write cycle       Merge never grants a
                                                                           read on the write cycle
Link RAM            Dequeue, edge 2; purge, in  Enqueue behind a tail,     Purge takes only a
                    a cycle with neither a      write cycle                cycle with no read and
                    read nor a write                                       no write
Descriptor (read)   Register read only          --                         One reader
Descriptor (write)  --                          After a dequeue or purge,  Enqueue records are
                                                in its update cycle; after written the cycle after
                                                an enqueue, the next cycle the write cycle, when no
                                                                           update can fall
=================== =========================== ========================== ======================

No read reaches a memory in its write cycle, and no two writes meet, so the
schedule is free of conflicts. An assertion in the slice checks the first rule.

5.4 Link receiver
-----------------

The receiver registers ``link_valid``, ``link_sop`` and ``link_data`` at the
pins, then assembles beats. A beat with ``link_sop`` starts a cell as beat 0, each
later valid beat takes the next position, and the eighth completes the cell. The
CRC runs over 64 bits a beat. When the cell completes, the receiver checks the CRC
and the type. A good data cell goes to the staging register. A good keepalive
restarts the liveness timer and is not stored. A cell with a bad CRC or an
invalid type is dropped and counted. Cells complete at most once every eight
cycles, so the staging register is always free when a cell completes.

5.5 Liveness
------------

The liveness timer restarts at every good cell or keepalive and otherwise counts
up, saturating. ``link_failed`` is high while the count is at least PLANE_TIMEOUT
and PLANE_TIMEOUT is not zero. The first good cell or keepalive clears it. Cells
received while the plane is failed are handled as usual.

5.6 Enqueue
-----------

In the write cycle a staged cell of source ``s`` with round ``r`` is classified in
the order below, against the state before that edge. ``E`` is the expected round
of ``s`` and ``d`` the distance from ``E`` to ``r``. "After the tail" means a
distance from the tail round to ``r`` of 1 to 319. "Placeable" means that a cell
is free and that the queue is empty, ``r`` is after the tail, or the cell starts
a new sequence (below).

=== ================================================ ====================================================
#   Condition                                        Outcome
=== ================================================ ====================================================
1   ``s`` is ``SOURCES`` or more                     Dropped
2   ``s`` unsynchronized                             Stored if placeable, else dropped. Event 0 (stored)
                                                     or 1 (dropped) reported
3   ``d`` from 0 to 319                              Stored if placeable, else dropped. Dropped instead if
                                                     ``d`` is not 0, the queue is empty, the source is in
                                                     its synchronization hold, and ``d`` is 65 to 319 or
                                                     the tail round, stored under this row, is 1 to 319
                                                     rounds after ``E``
4   ``d`` from -64 to -1                             Dropped; event 2 (late) reported
5   otherwise (outside the window)                   Stored if placeable, else dropped. Event 0 or 1
                                                     reported. Dropped without an event instead if ``d``
                                                     is -511 to -65 inside the synchronization hold while
                                                     the plane carries the old sequence (below)
=== ================================================ ====================================================

A stored cell is written to the lowest free cell address, taken from a 256-bit
free map. If the queue was empty, the cell becomes head and tail. Otherwise the
link RAM word at the tail address is written with the new cell's address, its
round, the source, the jump mark and the fresh mark (section 5.8), and the cell
becomes the tail. Every dropped cell pulses ``drop``.

A synchronization that sets a source starts its synchronization hold in the
slice, which lasts 65 to 96 cycles (three ticks of a 32-cycle counter). The hold
covers the largest skew of section 4. Inside it, no cell sent after the cell on
which the merge synchronized can lie 65 or more rounds ahead of ``E``, so such a
cell was sent before a backward round jump and is dropped rather than kept ahead of
the new position. The tail round keeps the round of the last cell stored after the
queue empties, and each source keeps one bit that tells whether that cell was
stored under row 3. An empty queue whose tail round was stored under row 3 and
lies ahead of ``E`` shows a backward round jump too, so inside the hold every cell
ahead of ``E`` that arrives then is dropped. A cell at ``E`` is stored as usual, so
the first cell of the new position on the plane is kept. A tail stored under row 2
or 5 proves nothing, because such a cell may lie anywhere. A jump back by one or
two rounds leaves no tail ahead of ``E`` and is not caught.

Each source has a position bit, cleared by a synchronization that sets the
source. The settle check two edges later (section 5.7) sets it unless the tail
round lies 65 to 511 rounds behind the new ``E``, and any later cell of the source
with ``d`` of -64 to 319, stored or dropped as late, sets it. While the bit is clear
after the settle check, the plane carries the old sequence: the cells that it
has delivered since the jump all lie that far behind. Inside the hold a cell 65
to 511 rounds behind ``E`` was then sent before the cell on which the merge
synchronized, and is dropped without an event under row 5. It neither starts a
new sequence nor leaves the queued cells.

One plane delivers a source's cells in send order, so a cell that finds the queue
not empty and is not after the tail was sent after every queued cell. It starts a
new sequence if the source is unsynchronized, if the queue is left (section 5.7),
or, inside the synchronization hold, if ``d`` is 0 to 319, or -511 to -65 after a
synchronization that did not move ``E`` ahead. Such a
cell is linked behind the tail with the jump mark set in the tail's link word. An
unsynchronized source, or a cell with ``d`` of 0 to 319 inside the hold, also
leaves the queued cells behind (section 5.7), because they were sent before a
round jump. A cell 65 to 511 rounds behind ``E`` inside the hold leaves them in
place, so that the merge can still deliver the cells at its position before it
takes the request. Outside these cases a cell that is not after the tail is
dropped.

The cell is classified against the state before the write edge, and the SRAM
writes and the event register take it at that edge. The queue state, the free map
and the descriptor record take it one edge later. No dequeue or purge can update a
queue at that edge, because neither reads a memory in the write cycle, so the
enqueue never meets another update. A dequeue of the same source whose head
advances at the write edge itself is applied first: if it removes the last cell,
the arriving cell becomes the new head and the link word written at the write edge
is never read. A read or purge that samples its head at the edge after the write
edge sees the enqueue folded in. A new head therefore raises ``head_ready`` two
edges after the write edge.

5.7 Head ready, dequeue and purge
---------------------------------

``head_ready[s]`` is registered every cycle as: queue valid, source synchronized,
queue not left, a distance from ``E`` to the head round of 0 to 319, and no late
drop of ``s`` owed or held in the event register (section 5.8). An equal round
means the expected cell is present. A later round proves that the expected cell
was lost, because one plane delivers a source's cells in order. The late-drop term
keeps the merge from reading the next head of a rejoining plane before it has
served the drop (section 6.6).

A head is shown only at distance 0 while the source's failure bit is set and its
old-queue bit clear, or while its resume bit is set (section 5.8). Such a head ahead of ``E`` may belong to rounds in which the
source had left the plane, so the merge skips the plane until ``E`` reaches it
instead of reading gaps. A head that is shown only at distance 0 and lies 1 to 319
rounds ahead is hidden. Cells stored before a failure are shown as usual.

A read request carries the source and the round that the merge wants. The slice
registers it at its pins (edge 1), selects that source's head address and presents
it to the five SRAMs, which sample it at edge 2. At edge 3 the read port register
takes the cell and ``rd_valid`` if the queue was valid and its head round equalled
the requested round, and the head advances to the next address and round from the
link word, the depth falls by one, and the cell address returns to the free map.
Otherwise the read port is zero with ``rd_gap`` high and the queue is unchanged.

A queue whose head is valid, synchronized and outside the accepted window is
purged, and so is every left queue, whether or not its source is synchronized.
The purge reads the link RAM at the head in a cycle with no read and no write, and
at the next edge removes the head as a dequeue would, without output. A source with
a read request in flight is not purged, and neither cycle may carry a
synchronization broadcast of the source. An advance broadcast of the source holds
the purge off only for a head ahead of the expected round, which the advance can
bring into the window. A head behind the expected round, or of a left queue, stays
a candidate through any advance, so its purge goes ahead, and a source that is
picked in nearly every cycle cannot hold it off. Each purged cell pulses ``drop``.
A purge that finds no free cycle waits, and the merge's resequencing timeout bounds
the wait of the source at that plane.

Inside the synchronization hold a head 65 to 511 rounds behind ``E`` is kept
rather than purged, unless it was left behind (below) or the plane carries the
old sequence (section 5.6). It was sent after a backward
round jump, and the slice reports it as a request (section 5.8). A cell stored
behind a kept head reports the head's round instead of its own, so the merge lands
on the oldest cell of the new sequence on the plane once the source has drained.
From the synchronization broadcast of the source until the left-behind bit has
been loaded, no head is kept, because the bits that decide it lag the new
expected round.

Two edges after a synchronization broadcast that sets a source, the slice checks
the source's head. A head that is then a purge candidate lies behind the new
position, and its heads are purged silently until the source shows a ready head or
the queue empties. A head that is then 65 to 319 rounds ahead of the new position
was sent before a backward round jump, because no cell sent after the cell on
which the merge synchronized can be that far ahead, and the queue is left. The
cells that a synchronization leaves behind its new position are not counted as
late (section 6.6).

A queue can also be left whole. A synchronization that sets a source and moves
its expected round back by 1 to 704 rounds, while the last cell queued was stored
under row 3, shows a backward round jump, because the expected round is kept
while the source is unsynchronized. A cell that starts a new sequence of an
unsynchronized source, or inside the hold with ``d`` of 0 to 319, shows the same
(section 5.6). Every queued cell was then sent before the jump, also one ahead of
the new position that the window accepts. Such a queue shows no ready head, every
head of it is a purge candidate and advances do not hold its purge off. The queue
stays left until it empties or until a removal reads a link word with the jump
mark set, whose next cell is the first of the new sequence. The mark costs one bit
of the link word, and the left state one bit for each source.

Every other purged head whose distance from ``E`` is -64 to -1 is reported as a
late drop (section 5.8). Such a head was stored in the few cycles before the
advance that passed its plane reached the slice, so the merge skipped it unseen
and must learn of it as it would of a late arrival. A head of a left queue is
never reported as late.

5.8 Events
----------

The event register is loaded at the write edge with the outcome of rows 2, 4 and 5
of section 5.6, and holds until the next write edge.

Each source has a first-store bit, set by the core reset and in every cycle in
which ``link_failed`` is high, and a failure bit, set only while ``link_failed``
is high. A store of row 3 while the first-store bit is set, of a cell that becomes
the head of an empty queue, loads a rejoin report (kind 3) with the cell's round at
its own write edge, so the merge serves it before it can see the new head. The
report clears both bits. If the cell lies ahead of ``E`` the source's resume bit is
set, and the head is then shown only at its own round (section 5.7). The resume bit
clears when the head is removed, at a synchronization broadcast of the source,
while ``link_failed`` is high and at reset.

Each source also has an old-queue bit, loaded with the queue's valid flag in
every cycle in which ``link_failed`` is high: the queue then holds cells stored
before the failure. The first cell stored behind them while the first-store bit is
set is not reported at its store, because the merge must first deliver the older
cells. It clears the first-store bit and sets the fresh mark (bit 25) in the link
word that links it. The removal that reads the mark, whose next cell is that first
new cell, clears the old-queue bit and owes the rejoin report. The old-queue bit
also clears when the queue empties.

A rejoin report is owed by a store of row 2 or 5 while the first-store bit is set
and the old-queue bit clear, and by the removal that reads a fresh mark. An owed
report carries the head round of the source when it is loaded, and sets the resume
bit if the head is then hidden. A queue keeps the round of its last cell as head
round once it empties, so a report loaded after the merge has read the source's
cells names a round behind the merge's position.

The merge's failover broadcast (section 6.7) sets an epoch bit for every source.
A store of row 3 while the epoch bit is set and the first-store bit is clear loads
a proof report: kind 0 with ``evt_proof`` high and the cell's round. It names a
stored cell that need not be the head, so the merge takes it as a failover proof
only. The rejoin report of a first store while the epoch bit is set carries
``evt_proof`` high as well. Either report clears the epoch bit, because the cell
was stored after the failover time. All other events carry ``evt_proof`` low.
This includes an owed rejoin report, since the cell that it names may have been
stored before the broadcast. A store of row 2 or 5, the first store linked behind
old cells, and a report displaced by a late drop leave the epoch bit set for the
next store of the source.

A late purge owes a late drop, held in one bit for each source, and a store of
row 2 or 5 a rejoin report, held in a second bit. Both clear when the report is
loaded. In every write cycle in which a late drop is owed, the slice reports the
lowest source that owes one, ahead of the cycle's own outcome, because the source
shows no ready head until the drop is served (section 5.7). The outcome that it
displaces is kept as follows: a late arrival (row 4) owes a late drop, a rejoin
report of a first store is owed as a rejoin report, a proof report is left to the
source's next store, and a resynchronization request is made again by the search
below or by the source's next cell. In a write cycle that has no other outcome
and no late drop owed, the slice reports the lowest source with a rejoin report
owed. With no report owed, the slice reports the lowest source that is unsynchronized
with a queued cell and a queue that is not left, or that has a kept head (section
5.7), as a resynchronization request with the cell stored and the round of its
head. Without this, a source that became unsynchronized while one of its cells was
queued, and then sent nothing more, would keep that cell for ever, and after a
backward round jump the merge would land on the last cell to arrive rather than
on the oldest one kept.
The merge samples the event of each slice once in each eight-cycle period.

5.9 Descriptor record
---------------------

Each enqueue, dequeue and purge writes the source's record into the register file
(layout in the interface document, section 2.1). A dequeue or purge writes it at
the edge of its update. An enqueue writes it at the next edge, because no update
can fall there. The register file is not reset. It is read only by the register
port, through ``desc_addr`` and ``desc_data``.

6. Merge
========

6.1 Per-source state
--------------------

The merge keeps the state below for each source.

==================== ====== =============================================================================
State                Bits   Meaning
==================== ====== =============================================================================
Current plane        3      Plane of the next cell to deliver
Current round        10     Round of the next cell to deliver
Synchronized         1      The position is known
Rejoin mask          8      Plane ``q`` rejoins: the merge has not yet reached the source's first cell
                            stored there after the failure or reset
Resume-ahead mask    8      The slice of rejoining plane ``q`` reported a first cell ahead of the merge
Rejoin-passed mask   8      A pick passed plane ``q``, or read a gap there, while it was rejoining
Plane-loss mask      8      The next slot of this source whose effective plane is ``q`` carries a loss
Failure-loss mask    8      Plane ``q`` failed and skips of it are still counted as losses
Proof                31     Armed, valid and stale flags, plane and round of the earliest cell
                            reported after a failover timer ran out, and a second point kept while
                            the first is stale
Lost next            1      The next pick of this source carries a loss
Late count           2      Late drops since the last pick
Resync hold          2      Ticks of 64 cycles left in which requests that are not behind are ignored
Sync guard           2      Ticks of 8 cycles left in which the source is not picked after it is taken
Wait timer           8      Ticks of 16 cycles waited at the current plane
==================== ====== =============================================================================

The merge also registers every slice's ``head_ready`` (the head-ready matrix),
``link_failed`` and event outputs at its band edge.

6.2 Skip rule
-------------

For a source ``s`` and plane ``q`` that has no read of ``s`` in flight (section
6.5), the plane is skipped when any of the following holds:

- plane ``q`` is disabled in PLANE_ENABLE;
- plane ``q`` is failed and its head-ready bit of ``s`` is 0;
- plane ``q`` is in the source's rejoin mask and its head-ready bit of ``s`` is 0;
- plane ``q`` is in the source's resume-ahead mask and its head-ready bit of ``s`` is 0.

A failed plane with a ready head is not skipped, so cells already buffered before
the failure are still delivered. A plane with a read of ``s`` in flight is neither
ready nor skippable for ``s``.

The effective plane of ``s`` is the first plane, from its current plane onwards in
cyclic order, that is not skipped. Its round is the current round, plus one if the
search wrapped past plane 7. A source whose eight planes are all skipped has no
effective plane and is not picked.

A synchronized source whose enabled planes are all skipped while one of them is in
its resume-ahead mask would never be picked, because its slices hide the heads
ahead of the merge (section 5.7). Its resume-ahead planes are then no longer
skipped, and the source is due at once, so it is stepped over them by forced slots,
one plane a pick, until the merge reaches a reported round. The test is made two
cycles late from registered skip terms, which at worst gives a forced slot where a
skip would have done.

6.3 Pick
--------

A source is ready when it is synchronized, its effective plane has the head-ready
bit of ``s`` set, that plane has no read of ``s`` in flight, and the plane is not
blocked by the write phase. A source is due when it is synchronized and its wait
timer has reached RESEQ_TIMEOUT, and its effective plane has no read of ``s`` in
flight. In each cycle the merge picks one source, round-robin, among those ready
or due, provided that a credit is available and the settings have been applied
since the last core reset. A source is held back from the pick while its sync
guard is not zero, and in a cycle in which a late drop, rejoin report or proof
report of it is served (section 6.6).

The pick produces one output slot: source, plane, round, a forced flag (set when
the source was due and not ready), a loss flag and a rejoin flag. The loss flag is
set when the source's lost-next flag is set, when a plane skipped between the
current and the effective plane because it is failed or rejoining is in its
failure-loss mask, when such a plane is in its resume-ahead mask and not in its
rejoin mask, when the effective plane is in its plane-loss mask, or when the
effective plane is rejoining and in its rejoin-passed mask. The last term flags the
first cell read from a rejoining plane after the merge passed it, because the
plane's first cell of the source may have been lost unseen. A plane skipped because
it is disabled is never a loss. The rejoin flag is
set when the effective plane is in the rejoin mask. A slot that is not forced sends
a read request to the slice of its plane, with the source and round.

6.4 Advance and broadcast
-------------------------

The picked source moves to the plane after its effective plane, with the round
raised by one when that wraps past plane 7. The new position goes out on the
advance broadcast in the same cycle as the request. The pick also clears the
source's lost-next flag, late count and wait timer.

6.5 In-flight mask and write-phase block
----------------------------------------

A pick of ``(s, p)`` changes slice ``p``'s head-ready bit of ``s`` only five cycles
later (section 7). The merge keeps the slots of the last five picks, and a plane
with a read of ``s`` among them is neither ready nor skippable for ``s``. The
same holds for an enabled plane that one of these picks passed over (section 6.2),
or that was the effective plane of a forced slot among them,
because the advance moves that slice's expected round on and its head-ready bit
at the merge is stale until edge 5. A cell stored there just before the advance
would otherwise still show as ready, and the merge would read that plane for the
next round, which it has not yet received. A source
returns to the same plane only after visiting the other active planes, so the mask
costs nothing while six or more planes are active.

In the cycle in which the merge's phase count is ``m``, no read is granted to plane
``m + 1`` (modulo 8), because its SRAM cycle would be that slice's write cycle.

6.6 Events
----------

The merge serves one slice's event a cycle, each slice in turn. The rules are
listed below. A late drop, rejoin report or proof report served in a cycle holds
back the pick of its source in that cycle, so that the late count, the lost-next
flag and the proof point have one writer. A resynchronization request never holds back a pick, because a slice
that keeps receiving cells outside the window reports the source in every write
cycle, and blocking the pick would stop the source from draining. A taken request
cannot meet a pick of its source, because a taken request needs the source
unsynchronized or drained, and such a source is neither ready nor due.

========================= ===============================================================================
Event                     Action
========================= ===============================================================================
Resynchronization request The request is behind when its round lies 65 to 511 rounds behind the round
                          that the merge expects next on the request's plane (section 3.2). While the
                          source's resync hold is not zero, a request that is not behind is ignored.
                          Otherwise the request is taken if the source is unsynchronized, or if it is
                          synchronized and drained: no head-ready bit of it set on any plane and no read
                          of it in flight. When taken, the source moves to the cell's plane and round if
                          the slice stored the cell, or to the position after it if the slice dropped it.
                          The synchronized and lost-next flags are set, the late count and wait timer
                          cleared, the resync hold set to 2, the sync guard set to 3, and the new
                          position goes out on the synchronization broadcast.
Late drop                 If the plane is in the source's rejoin mask, the mark is cleared and the late count
                          left alone, because planes that rejoin together can each cost one such drop after
                          the source's last pick. If the plane is also in the rejoin-passed mask, the
                          lost-next flag is set: the plane lags the source and the merge waits for it from
                          the next round. Otherwise the cell lay behind a synchronization and is no loss. On
                          any other plane and outside the resync hold the late count rises, and at four the
                          source is unsynchronized, its resync hold set to 2, and the synchronization
                          broadcast tells the slices so. Inside the hold the late count is left alone,
                          because cells sent before the new position are expected to arrive late then.
Rejoin report             The report's round is compared with the round that the merge expects next on
                          the plane (section 3.2). If the source is synchronized and the round lies 1 to
                          511 rounds ahead, the plane is set in the resume-ahead mask, and a rejoining
                          plane stays rejoining. Otherwise the plane is cleared from the source's rejoin, resume-ahead and
                          failure-loss masks, and if it was in the rejoin mask and in the rejoin-passed
                          mask, or was passed by the pick of the cycle before, and the source is
                          synchronized, the plane is set in the plane-loss mask. An armed source also
                          takes the report as a failover proof if ``evt_proof`` is high (section 6.7).
Proof report              Kind 0 with ``evt_proof`` high. It is no request, and it changes no mask. An
                          armed source takes it as a failover proof (section 6.7). Like a late drop or a
                          rejoin report, it holds back the pick of its source in the cycle in which it
                          is served.
========================= ===============================================================================

A source that is synchronized again after a long stall first delivers the cells
that its slices still hold, because the request is taken only when the source has
drained. A synchronization lands on whichever cell is reported first, often not the
lowest plane of its round, so the cells of that round on lower planes arrive late
and are dropped without a flag.

The resync hold falls by one at every tick of a shared 64-cycle counter, so
requests that are not behind are ignored for 64 to 128 cycles after a
resynchronization or an unsynchronization. After a backward round jump every cell
sent before the jump lies 65 to 511 rounds ahead of the new position, or in the
accepted window. Such a cell that is delayed on a lagging plane and arrives inside
the hold is dropped or purged by its slice (sections 5.6 and 5.7), and its request
is ignored, rather than pulling the source back to an older position. A request
that is behind comes from a cell sent after a further backward jump, so the merge
takes it inside the hold and does not lose the new sequence for the length of the
hold. A synchronized source still drains first, because its slices keep the heads
of the new sequence for that time (section 5.7). After a forward round jump a
cell sent before the jump lies as far behind the new position as one sent after a
backward jump. The slices drop such a cell and purge such a head without a request
while their plane carries the sequence from before the jump (sections 3.3 and
5.6), so the merge never sees it.

A rejoin report names the head of the slice's queue. Ahead of the merge's
position, on a plane that is not rejoining, it shows that the source never left
the plane, so its cells there before the reported round are lost, because one
plane delivers a source's cells in order. The plane is
skipped while its slice hides the reported head, each skip is a loss (section
6.3), and the pick that reads the reported cell clears the resume-ahead mark. This
covers a first cell lost on a plane after a reset, when every plane reports the
first cell that it stores.

The sync guard falls by one every 8 cycles, so a source is not picked for 17 to 24
cycles after its request is taken.

Slice ``p`` loads its event at the edge that ends its write cycle, in merge phase
``p + 1``, and the merge serves it three cycles after that write cycle, in phase
``p + 4``. The slice holds the event until its next write edge and keeps
``head_ready`` of a late drop's source low until then (section 5.7), so the first
pick that can see a head of that source on the plane comes eleven cycles after the
write cycle, eight after the serve. A late drop is therefore served before the
plane can deliver its next cell of the source, and every cell that the merge
passes on the plane in the meantime lies before the flagged cell.

6.7 Plane failure and rejoin
----------------------------

The merge registers ``link_failed`` once more before the skip rule uses it, so a
failure reaches the skip rule in the same cycle as the failure-loss mark that it
sets, and the first skip of a newly failed plane is already counted.

A plane's ``link_failed`` rising sets that plane in the failure-loss mask of
every source for which the plane is enabled, and starts the plane's failover
timer, which runs for PLANE_TIMEOUT plus 64 cycles (the time the sources may take
to stop using the plane, plus the largest skew and the event period). A skip of a
failed plane in the failure-loss mask is a loss (section 6.3), and so is a slot
without a cell on a rejoin slot of a plane in the mask (section 6.10). A cell
delivered from the plane does not clear the mark, because it may have been stored
before the failure and tells nothing of the cells sent after it. The mark of
``(s, q)`` clears when any of the following happens:

- a rejoin report of ``s`` from ``q`` at or behind the merge's position is served,
  or a pick reads the reported cell of ``q`` while ``q`` is in the resume-ahead mask;
- the failover timer of ``q`` ran out before the edge at which a pick of ``s``
  reaches the source's proof point.

A late drop of ``s`` on ``q`` leaves the mark, because the dropped cell may have
been sent long before the failure and tells nothing of the cells sent after it.

By the assumptions of section 4, once the failover timer has run out the source
has stopped striping onto the failed plane and every cell that it sent before has
arrived. When a timer runs out, the merge sends the failover broadcast, a
synchronization broadcast with the set flag low that names source 63, which no
source uses, and arms every source that has a failure-loss mark. Each slice then
reports the next cell of each source that it stores, with ``evt_proof`` high
(section 5.8). Such a cell was stored after the failover time, so it was sent after
the source stopped using the failed plane, and so was every cell after it in stripe
order. The merge keeps the earliest position among these reports of an armed
source, by round and then plane, as its proof point. A report is served before the
merge can read the reported cell, so the point is known before a pick reaches it.
One edge after a pick whose effective round and plane are at or past the proof
point, the marks of every plane whose failover timer had run out before the pick's
edge clear, and the proof is disarmed. A timer that runs out at that edge leaves
its plane's mark, and the source is armed again for it. That pick still counts the skips that it made, because the
rounds that it skipped may have been sent before.

A timer that runs out while a source's point is kept and not yet reached makes the
point stale. A stale point still proves the planes whose timers had run out
before, but not those whose timers ran out at that edge, which a register shared
by all sources holds. The first report after that edge that is not earlier than
the point is kept as a second point. When the stale point is reached, only the
older planes' marks clear, and the second point takes its place. A report earlier
than the kept point was stored after the latest edge, so it replaces the point and
proves every plane. A point made stale twice clears nothing when it is reached. A
source without a point is armed again at each edge. When the point is reached at
the edge at which a timer runs out, the reach is applied first and the edge then
ages the second point, if one is kept, or arms the source again. A report served
at such an edge is not kept, and the slices report the source again after the
failover broadcast that follows it.

Skips of the failed plane in rounds that the source sent between taking the plane
out of service and the failover time are flagged although no cell was lost,
because the merge cannot see when the source stopped. A source that is idle keeps
its marks until it sends again. A resynchronization leaves the marks and the proof
point as they are, because the position that it takes can lie before a cell lost
with the failed plane.

A plane's ``link_failed`` falling sets the plane in every source's rejoin mask,
because the merge cannot know which sources have taken it out of service. A core
reset alone sets the rejoin mark of ``(s, q)`` if the plane was failed, or
``(s, q)`` was in the rejoin or failure-loss mask, when the reset began, and it
clears the failure-loss mask. The planes that a source may have left are exactly
those that failed since it last used them. Both resets asserted together clear
both masks, detected as for the credit counter (section 6.9).

A rejoining plane is visited only when its slice shows a ready head of the source,
and is otherwise skipped, without loss unless the plane is still in the source's
failure-loss mask (section 6.3). Until the source's first cell after the failure or
reset has been reported, its slice shows a head only at the expected round
(section 5.7), so the plane is skipped in the rounds that the source left out. A
head read there before the report was stored before the failure, and its delivery
leaves the marks as they are. The rejoin report names the round of the source's
first cell on the plane. At or behind the merge's position it clears the marks at
once. Ahead of it, the plane is set in the resume-ahead mask and stays rejoining,
its slice shows the cell when the merge reaches its round, and the pick that reads
it clears the rejoin, resume-ahead and failure-loss marks one edge later. A late
drop of the source on the plane also clears the rejoin and resume-ahead marks
(section 6.6). A taken
resynchronization of the source clears the resume-ahead mask and the rejoin mark
of each plane in it, because the slices then show the hidden heads at the new
position or purge them behind it, and the take flags the next slot of the source.

A pick that passes a rejoining plane, the effective plane of a forced slot
included, or a rejoin slot whose read finds no cell, sets the plane in the
source's rejoin-passed mask. The mask is kept until the rejoin mark clears, also
through a new failure of the plane. The merge cannot tell a lost first cell of a
resumed plane from a source that resumes one round later, so the first slot of the
source on the plane after a pass carries a loss flag: through the rejoin-passed
term of section 6.3 while the plane still rejoins, or through the plane-loss mask
when a report at the merge's position clears the rejoin mark. A slot on the plane
consumes the flag. The flag lands on the next cell of the source from the plane at
the latest, or on an earlier cell through a gap that the merge reads. A source that
resumes a plane after the merge has passed it therefore gets one flagged cell with
nothing lost for that plane. A rejoin gap that reaches the output after the rejoin
mark has cleared sets the plane-loss mask directly.

A disabled plane is skipped without loss for every source.

6.8 Resequencing timeout
------------------------

The wait timer of a source counts ticks of 16 cycles while its effective plane has
no ready head, no read of it is in flight, and another plane holds a ready head of
the source or is in its resume-ahead mask, whose slice holds a later cell of the
source hidden. It is cleared otherwise and at each pick. When it reaches
RESEQ_TIMEOUT (and RESEQ_TIMEOUT is not zero) the source is due. A due source
picked without a ready head gives a forced slot: no read is sent, the slot
carries no cell, and the source moves on as after any pick.

6.9 Credits
-----------

The credit counter holds the credits available, as a 10-bit two's complement
number. A pick needs a counter above zero. In each cycle the counter changes by:
plus one if ``credit_return`` is high, minus one for a pick, plus one for each
output slot that leaves without a cell, plus the new limit minus the old when the
core applies a new CREDIT_LIMIT, and, in the cycle in which a core reset takes
effect, plus the number of slots in the pipeline that have taken a credit and have
not reached the output register. The counter and the applied limit are not
cleared by a core reset alone. When both resets are asserted together, both are
set to 32. Credits are counted at the pick so that the traffic manager can never
be overfilled, whatever the read latency.

6.10 Output stage
-----------------

The output stage is at the notch edge and holds 64 lost-pending flags. A slot
arrives at the output register five cycles after its pick. If it carries a cell,
the cell leaves with ``out_lost`` equal to its loss flag or its source's
lost-pending flag, and the flag clears. If it carries no cell (a gap, a forced slot
or a read that missed), its credit returns and its source's lost-pending flag is
set, except for a slot without a cell on a rejoin slot of a plane that is not in
the source's failure-loss mask, which only passes its loss flag on. Slots leave in pick order,
so the flag lands on exactly the next cell of the source.

Each cell that leaves with ``out_lost`` raises its source's loss counter by one,
through one shared incrementer, at most once a cycle. A rejoin slot whose read
finds no cell is reported to the merge (section 6.7).

7. Read pipeline
================

Every plane has the same pipeline, so the grant-to-output latency is the same for
all eight. The edges are listed below, counted from the clock edge that registers
the pick.

===== ==================================================================================
Edge  Stage
===== ==================================================================================
0     Pick and advance: slot, read request and advance broadcast registered in the merge
1     Request, broadcast and phase registered at each slice's pins
2     Head address selected by the request's source; the SRAMs sample it; expected
      rounds updated from the broadcast
3     Slice read-port register: cell, ``rd_valid``, ``rd_gap``; head advanced; the
      freed address returns to the free map, to be allocated from edge 4 on
4     Crossbar: each slice's data ANDed with its delayed grant, ORed by row (planes
      0 to 2, 3 to 5, 6 and 7), the rows ORed and registered at the elbow; slice
      ``head_ready`` registered
5     Output register at the notch pins, with source and lost flag; merge registers
      ``head_ready``
6     First pick that sees the new head-ready bit
===== ==================================================================================

The grant-to-output latency is five cycles, inside the limit of seven. Edges 6 and
7 are kept in reserve for one register stage on the read data path, which would be
added to every plane alike. No stage may be added on the request or head-ready path,
because the in-flight window of section 6.5 depends on it.

8. Register domain and crossings
================================

The register port, the settings and the settings' default values live in the
register domain. Counters, status and descriptors live in the core domain. Two
four-phase handshakes cross the domains, each with its data held stable from the
request until the acknowledge has been seen.

================== ================= ============================================================
Crossing           Direction         Content
================== ================= ============================================================
Settings           register to core  The 64-bit settings bundle (interface document, section 2.3)
Read               register to core  Address of a core-domain register; the core returns the
                   and back          data in a holding register
Core status        core to register  Core in reset, settings applied; two-stage synchronizer
Register status    register to core  Register domain in reset; two-stage synchronizer
================== ================= ============================================================

The data registers of a crossing hold their value through a reset of the other
side, so a transfer never mixes old and reset bits. Each handshake returns to idle
when either side is reset: the side in reset drops its request or acknowledge, and
the other side completes its phase against the low level.

9. Scan and clock gating
========================

The design has full scan. Clock gates are the kit's integrated clock gate behind
the wrapper ``clock_gate``, with the test enable driven by ``scan_en``. They gate
the beat registers of the link receiver, the staging register, the read-port and
crossbar registers, the output data register and groups of per-source state.

Each slice has eight chains. At the top, chains 0 to 2 hold the top's core-domain
flip-flops and chain 3 its register-domain flip-flops. Chains 4 to 11 each run
through chain ``k`` of all eight slices in plane order, with a lockup latch at each
slice's scan output. No chain ends on a synchronizer's first stage. Chains are
stitched by location after the first global placement.

10. Floorplan
=============

10.1 Top
--------

The die's bounding box is 582 by 540 um. The egress traffic manager takes the
notch, the upper-right quarter (291 by 270 um), so the top outline is an L. The
slices are placed in slots of 86.94 by 220 um, each with a channel on its west
side of 10.02 um, which is the least width of 10 um rounded up so that the slot
pitch of 96.96 um is a whole number of M5 pitches and every slice has its M5 pins
on the top's tracks. Six slots lie along the south edge, three under the notch and three to their
west, and two lie along the north edge of the left leg. A horizontal band at the
elbow's height, between the south row and the north slots, carries the crossbar and
the read-path registers. It is 100 um tall across the left leg and 50 um tall under
the notch. The pick logic and per-source state sit in the band at the elbow, about
280 um from every slice. The ninth slot, between the second north slice and the
notch's west edge, holds the output registers, the loss counters and the register
block, so the output pins are on its east side. The top 28 um of each south channel
is kept free of logic, so that the crossbar's row gates stand in the band and not
in the channels' mouths. Slices below the band are mirrored
about the x axis so that every slice faces the band with its read-port edge.

The pins of each interface are placed by edge as listed below.

===================================== ==================================================================
Interface                             Edge
===================================== ==================================================================
Plane links of the six south slices   South edge, at the mouth of the channel west of each slice
Plane links of the two north slices   West edge, through the band and the channel west of each slice
Cell output                           Notch's west edge, along the merge core
Credit return                         Notch's south edge, next to the elbow
Register port and scan                South edge, in the channel at the middle of the south row
===================================== ==================================================================

The top routes up to M7, and M8 and M9 carry power. M7 is vertical, so a bus can
cross a slice only vertically, and all horizontal bus traffic runs in the band.

10.2 Slice
----------

The slice is 86.94 by 220 um. Its four cell-buffer SRAMs stand in two columns of two,
mirrored so that their pins face a central logic column. The link RAM and the
descriptor register file stand beside the read-port register at the band-facing
edge, raised 4.32 um off it so that their own M5 straps leave the pin tracks
below them free. The read port and head-ready vector (576 pins) leave on that
edge on M5, and the plane link enters on the west edge. Each pin is 0.3 um long,
so that a wire that the top brings to it ends inside the pin. The slice routes on M1 to M6. The SRAMs
block M1 to M4 only, so read data is routed over them on M5 and M6.

10.3 Track budget
-----------------

The band's and channels' track demand, by the three accounts of routing supply, pin
demand and feedthrough demand, is listed below at 60% of the tracks. The band under
the notch carries one data bus only because the crossbar ORs the three slices under
the notch before the elbow (section 7). The three row buses are kept as nets through
synthesis, which otherwise pairs planes across the elbow and sends three buses
through that band. The cuts were
counted again for the slot pitch of 96.96 um. The band's heights are unchanged,
and the elbow still has the slices of planes 0, 1, 2, 6 and 7 to its west and
those of planes 3, 4 and 5 under the notch, so the band's figures stand. The
channel gains 0.02 um, less than one track on any layer.

=========================================== ======== ======================================================= ====
Cut                                         Tracks   Demand (bits)                                           Use
=========================================== ======== ======================================================= ====
Band, left leg, at the elbow (M4, M6,       2,188    512 data, 320 head-ready, 70 link, 100 control and      46%
100 um)                                              scan
Band under the notch (M4, M6, 50 um)        1,094    512 data, 192 head-ready, 9 returns, 27 broadcast, 16   71%
                                                     scan, 20 settings
Channel between south slices (M3, M5, M7,   385      70 link, 83 register port, 30 scan                      48%
10 um)
=========================================== ======== ======================================================= ====

11. Power
=========

The top's grid is a mesh on M8 and M9 fed from bumps 50 um apart on each rail, with
straps down to M6 in its own regions and onto the slices' M6 straps. The bump
pattern is chosen from the outline and the straps: each rail has a column within
25 um of the notch's west edge, where the output stage draws, bumps of the two
rails stay 25 um apart, and the pattern with the smallest coverage radius is
taken (the integration notes, section 1.4). A slice's grid
uses M1 and M2 rails with M5 and M6 straps, and its supply pins are on M6. Each
SRAM has its own M5 straps at 1.08 um pitch across its M4 supply bars, fed by the
M6 straps, because the macro's current enters the grid through those vias. The
static IR-drop limit of 2.5% per rail is shared out as 2.0% for the top and 0.5%
for a slice, because the two drops add. SRAM power is the estimate given by the
requirements: 3.0 mW for each 256x128, 1.0 mW for the 256x32 and 1.5 mW for the
64x64, 14.5 mW a slice. Figures that rest on these estimates are marked as
estimates.

12. Budgets
===========

The main budgets and their derivation are listed below.

===================== =================== =========================================================================
Item                  Budget              Derivation
===================== =================== =========================================================================
Slice area            19,127 um2          86.94 by 220 um, sized at RTL freeze so that the routed slice's cells,
                                          taps and SRAMs (6,200 um2: 4 x 1,404 + 351 + 234) fill 54% of it. The
                                          first plan, 80 by 220 um, came to 58.7% once routed.
Cells                 22,000 a slice,     The slice keeps the plan of the requirements; it synthesizes to
                      59,400 top          26,027 cells with the mended rules. The top's plan is corrected
                                          from 20,000 to the 59,369 cells that synthesis gives at SOURCES = 48
                                          with the mended failure, rejoin and failover rules (41,191 at RTL
                                          freeze, 48,067 in run 20): per-source state and logic of the merge,
                                          its failure-loss, rejoin and resume-ahead masks and proof points, the
                                          loss counters, the crossbar and the inverters on flip-flop outputs
                                          (the kit's scan flip-flop has only an inverted output) make up most
                                          of it. The sign-off ceiling stays 1.5 times its setting of 40,000
                                          cells.
Setup                 1.0 ns              SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
Hold                  8 ps uncertainty    At SS and FF
Port delays           500 ps in links,    Given by the requirements. Each is counted from the mean clock arrival at
                      400 ps out cells,   the port registers.
                      400 ps in credit,
                      5 ns register port
Longest wire stage    400 um              Grant, broadcast, head-ready and read data between a slice and the
                                          elbow: about 280 um from the farthest slice, with margin
Throughput            500 Gb/s            Full load offers 512 Gb/s. The write phase blocks one plane in eight
                                          cycles, which the other planes fill.
SLVT share            32% of cells        At each level
IR drop               2.0% top, 0.5%      Shared out of the 2.5% per rail
                      slice
===================== =================== =========================================================================

13. Verification
================

The reference model (``tb/resequencer_model.sv``) predicts, from the cells that the
bench sends and the faults that it injects, which cells each source must deliver,
in which order, and where ``out_lost`` is required or allowed. The top-level
testbench checks every output cell against it, checks the traffic manager's
occupancy against the credit limit, and prints ``BENCH PASS`` as its last line.
The runs and the checks that stand outside the sign-off command are listed in the
verification plan (:doc:`verification`).
