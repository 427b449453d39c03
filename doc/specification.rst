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
top. ``SOURCES`` is 48. At that value the top came to about 41,000 cells, and its
planned size is corrected to that figure (section 12).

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
cell outside the window, or that holds a queued cell of an unsynchronized source,
reports it to the merge (section 5.8). The merge moves the source to that cell's
position, sets the flag, broadcasts the new position and marks the source's next
cell lost. A slice whose source is unsynchronized reports no ready head for it.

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
31:24  Zero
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
its registered phase equals ``p``: its write cycle, one in eight. The merge grants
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
of ``s``, ``d`` the distance from ``E`` to ``r``, and "after the tail" means a
distance from the tail round to ``r`` of 1 to 319.

=== ================================================ ====================================================
#   Condition                                        Outcome
=== ================================================ ====================================================
1   ``s`` is ``SOURCES`` or more                     Dropped
2   ``s`` unsynchronized                             Stored if the queue is empty or ``r`` is after the
                                                     tail and a cell is free, else dropped. Event 0
                                                     (stored) or 1 (dropped) reported
3   ``d`` from 0 to 319                              Stored if the queue is empty or ``r`` is after the
                                                     tail and a cell is free, else dropped. Dropped
                                                     instead if ``d`` is not 0, the queue is empty, the
                                                     source is in its synchronization hold and the tail
                                                     round, stored under this row, is 1 to 319 rounds
                                                     after ``E``
4   ``d`` from -64 to -1                             Dropped; event 2 (late) reported
5   otherwise (outside the window)                   Stored if the queue is empty or ``r`` is after the
                                                     tail and a cell is free, else dropped. Event 0 or 1
                                                     reported
=== ================================================ ====================================================

A stored cell is written to the lowest free cell address, taken from a 256-bit
free map. If the queue was empty, the cell becomes head and tail. Otherwise the
link RAM word at the tail address is written with the new cell's address, its
round and the source, and the cell becomes the tail. Every dropped cell pulses
``drop``.

A synchronization that sets a source starts its synchronization hold in the
slice, which lasts 65 to 96 cycles (three ticks of a 32-cycle counter). The tail
round keeps the round of the last cell stored after the queue empties, and each
source keeps one bit that tells whether that cell was stored under row 3. An empty
queue whose tail round was stored under row 3 and lies ahead of ``E`` shows a
backward round jump, so a cell ahead of ``E`` that arrives then was sent before
the jump and is dropped rather than kept ahead of the new position. The hold
covers the largest skew of section 4. A cell at ``E`` is stored as usual, so the
first cell of the new position on the plane is kept. A tail stored under row 2
or 5 proves nothing, because such a cell may lie anywhere. A jump back by one or
two rounds leaves no tail ahead of ``E`` and is not caught.

One plane delivers a source's cells in send order, so a cell of an unsynchronized
source that finds the queue not empty and is not after the tail shows that the
queued cells were sent before a round jump. The cell is dropped under row 2, and
the queue is left behind (section 5.7).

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
a distance from ``E`` to the head round of 0 to 319, and no late drop of ``s``
owed or held in the event register (section 5.8). An equal round means the
expected cell is present. A later round proves that the expected cell was lost,
because one plane delivers a source's cells in order. The late-drop term keeps
the merge from reading the next head of a rejoining plane before it has served
the drop (section 6.6).

A read request carries the source and the round that the merge wants. The slice
registers it at its pins (edge 1), selects that source's head address and presents
it to the five SRAMs, which sample it at edge 2. At edge 3 the read port register
takes the cell and ``rd_valid`` if the queue was valid and its head round equalled
the requested round, and the head advances to the next address and round from the
link word, the depth falls by one, and the cell address returns to the free map.
Otherwise the read port is zero with ``rd_gap`` high and the queue is unchanged.

A queue whose head is valid, synchronized and outside the accepted window is
purged. The purge reads the link RAM at the head in a cycle with no read and no
write, and at the next edge removes the head as a dequeue would, without output.
A source with a read request in flight is not purged, and neither cycle may carry
a synchronization broadcast of the source. An advance broadcast of the source
holds the purge off only for a head ahead of the expected round, which the
advance can bring into the window. A head behind the expected round stays
outside the window through any advance, so its purge goes ahead, and a source
that is picked in nearly every cycle cannot hold it off. Each purged cell pulses
``drop``. A purge that finds no free cycle waits, and the merge's resequencing
timeout bounds the wait of the source at that plane.

Two edges after a synchronization broadcast that sets a source, the slice checks
the source's head. A head that is then a purge candidate lies behind the new
position, and its heads are purged silently until the source shows a ready head
or the queue empties. The cells that a synchronization leaves behind its new
position are not counted as late (section 6.6).

A queue can also be left whole. A synchronization that sets a source and moves
its expected round back by 1 to 704 rounds, while the last cell queued was stored
under row 3, shows a backward round jump, because the expected round is kept
while the source is unsynchronized. A cell dropped under row 2 because it is not
after the tail shows the same (section 5.6). Every queued cell was then sent
before the jump, also one ahead of the new position that the window accepts.
Such a queue shows no ready head, every head of it is a purge candidate and
advances do not hold its purge off, until the queue empties. The mark costs one
bit for each source.

Every other purged head whose distance from ``E`` is -64 to -1 is reported as a
late drop (section 5.8). Such a head was stored in the few cycles before the
advance that passed its plane reached the slice, so the merge skipped it unseen
and must learn of it as it would of a late arrival.

5.8 Events
----------

The event register is loaded at the write edge with the outcome of rows 2, 4 and 5
of section 5.6, and holds until the next write edge.

Each source has a first-store bit, set by the core reset and in every cycle in
which ``link_failed`` is high. A cell of the source stored while the bit is set
is reported as a rejoin (kind 3, round zero), which means that the source stores
cells on this plane again after the plane's failure or the core reset. A store of
row 3 loads the report at its own write edge and clears the bit, so the merge
serves it before it can see the new head (section 6.6). A store of row 2 or 5
reports its own event, owes the rejoin report and leaves the bit set, so a later
store of row 3 is still reported at once.

In a write cycle that has no other outcome, the slice reports instead the lowest
source with a report owed, with round zero. A late purge owes a late drop, and a
store of row 2 or 5 owes a rejoin report. Each source holds one bit for each kind,
cleared when the report is loaded. A late drop goes before a rejoin report of the
same source. With no report owed, the slice reports the lowest unsynchronized source
that has a queued cell and whose queue is not left behind (section 5.7), as a
resynchronization request with the cell stored and the round of its head. Without this, a source that became unsynchronized while one
of its cells was queued, and then sent nothing more, would keep that cell for ever.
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
Rejoin mask          8      Plane ``q`` rejoined and its slice has not yet reported a new cell of this source
Rejoin-passed mask   8      A pick passed plane ``q``, or read a gap there, while it was rejoining
Plane-loss mask      8      The next slot of this source whose effective plane is ``q`` carries a loss
Failure-loss mask    8      Plane ``q`` failed and skips of it are still counted as losses
Seen-empty mask      8      Plane ``q`` has shown no ready head of this source since a failover timer
                            last ran out
Lost next            1      The next pick of this source carries a loss
Late count           2      Late drops since the last pick
Resync hold          2      Ticks of 64 cycles left in which resynchronization requests are ignored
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
- plane ``q`` is in the source's rejoin mask and its head-ready bit of ``s`` is 0.

A failed plane with a ready head is not skipped, so cells already buffered before
the failure are still delivered. A plane with a read of ``s`` in flight is neither
ready nor skippable for ``s``.

The effective plane of ``s`` is the first plane, from its current plane onwards in
cyclic order, that is not skipped. Its round is the current round, plus one if the
search wrapped past plane 7. A source whose eight planes are all skipped has no
effective plane and is not picked.

6.3 Pick
--------

A source is ready when it is synchronized, its effective plane has the head-ready
bit of ``s`` set, that plane has no read of ``s`` in flight, and the plane is not
blocked by the write phase. A source is due when it is synchronized and its wait
timer has reached RESEQ_TIMEOUT, and its effective plane has no read of ``s`` in
flight. In each cycle the merge picks one source, round-robin, among those ready
or due, provided that a credit is available and the settings have been applied
since the last core reset. A source is held back from the pick while its sync
guard is not zero, and in a cycle in which a late drop or rejoin report of it is
served (section 6.6).

The pick produces one output slot: source, plane, round, a forced flag (set when
the source was due and not ready), a loss flag and a rejoin flag. The loss flag is
set when the source's lost-next flag is set, when a plane skipped between the
current and the effective plane because it is failed or rejoining is in its
failure-loss mask, or when the effective plane is in its plane-loss mask. A plane
skipped because it is disabled is never a loss. The rejoin flag is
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
listed below. A late drop or rejoin report served in a cycle holds back the pick
of its source in that cycle, so that the late count and the lost-next flag have
one writer. A resynchronization request never holds back a pick, because a slice
that keeps receiving cells outside the window reports the source in every write
cycle, and blocking the pick would stop the source from draining. A taken request
cannot meet a pick of its source, because a taken request needs the source
unsynchronized or drained, and such a source is neither ready nor due.

========================= ===============================================================================
Event                     Action
========================= ===============================================================================
Resynchronization request Ignored while the source's resync hold is not zero. Otherwise taken if the
                          source is unsynchronized, or if it is synchronized and drained: no head-ready
                          bit of it set on any plane and no read of it in flight. When taken, the source
                          moves to the cell's plane and round if the slice stored the cell, or to the
                          position after it if the slice dropped it. The synchronized and lost-next flags
                          are set, the late count and wait timer cleared, the resync hold set to 2, the
                          sync guard set to 3, and the new position goes out on the synchronization
                          broadcast.
Late drop                 If the plane is in the source's rejoin mask, the mark is cleared and the late count
                          left alone, because planes that rejoin together can each cost one such drop after
                          the source's last pick. If the plane is also in the rejoin-passed mask, the
                          lost-next flag is set: the plane lags the source and the merge waits for it from
                          the next round. Otherwise the cell lay behind a synchronization and is no loss. On any other plane and
                          outside the resync hold the late count rises, and at four the source is
                          unsynchronized, its resync hold set to 2, and the synchronization broadcast tells
                          the slices so. Inside the hold the late count is left alone, because cells sent
                          before the new position are expected to arrive late then.
Rejoin report             The plane is cleared from the source's rejoin and failure-loss masks. If the
                          plane was in the rejoin mask and in the rejoin-passed mask, or was passed by the
                          pick of the cycle before, and the source is synchronized, the plane is set in
                          the plane-loss mask.
========================= ===============================================================================

A source that is synchronized again after a long stall first delivers the cells
that its slices still hold, because the request is taken only when the source has
drained. A synchronization lands on whichever cell is reported first, often not the
lowest plane of its round, so the cells of that round on lower planes arrive late
and are dropped without a flag. The resync hold falls by one at every tick of a shared 64-cycle counter,
so requests are ignored for 64 to 128 cycles after a resynchronization. A cell sent
before a round jump and delayed on a lagging plane then arrives inside the hold and
is dropped or purged by its slice (sections 5.6 and 5.7), rather than pulling the
source back to an older position.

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
failed plane in the failure-loss mask is a loss (section 6.3), and so is a gap on
a rejoin slot of a plane in the mask (section 6.10). A cell delivered from the
plane does not clear the mark, because it may have been stored before the
failure and tells nothing of the cells sent after it. The mark of ``(s, q)``
clears when any of the following happens:

- the slice of ``q`` reports a rejoin of ``s`` (section 5.8);
- a late drop of ``s`` on ``q`` is served;
- the failover timer of ``q`` has run out, and every plane has been seen empty
  for ``s`` since a failover timer last ran out;
- the failover timer of ``q`` has run out, and a pick of ``s`` reads a plane,
  not rejoining, that has been seen empty for ``s`` since a failover timer last
  ran out.

A plane is seen empty for ``s`` in a cycle in which it shows no ready head of
``s``, no read of ``s`` is in flight on it and no late drop of ``s`` stands in its
event register. The record restarts when a failover timer runs out and when a late
drop of ``s`` is served, because a slice shows no ready head while a late drop is
owed, even if cells are queued behind it. Neither clear sets a flag.

By the assumptions of section 4, once the failover timer has run out the source
has stopped striping onto the failed plane and every cell that it sent before has
arrived. A plane's queue is in send order, so a plane seen empty after that holds
no such cell. Once every plane has been seen empty, every cell sent before the
failover time has left, and every skip of the failed plane among them was flagged
while the mark stood. The next cell read from a plane seen empty arrived after the
failover time, so it was sent after the source stopped using the failed plane,
and no later round of the source used it. A source that keeps cells queued on
every plane meets neither test until its backlog thins out, and the skips of the
failed plane in the meantime are flagged. A late drop that is owed and not yet
loaded is not seen by the merge, so a queue can then count as seen empty while it
still holds cells sent before the failover time, and the mark may clear early.
The mark is not cleared when the plane recovers.

A plane's ``link_failed`` falling sets the plane in every source's rejoin mask,
because the merge cannot know which sources have taken it out of service. A core
reset alone sets the rejoin mark of ``(s, q)`` if the plane was failed, or
``(s, q)`` was in the rejoin or failure-loss mask, when the reset began, and it
clears the failure-loss mask. The planes that a source may have left are exactly
those that failed since it last used them. Both resets asserted together clear
both masks, detected as for the credit counter (section 6.9). A rejoining plane is visited only when its slice
has a ready head of the source, and is otherwise skipped, without loss unless
the plane is still in the source's failure-loss mask (section 6.3). A head read
there was stored before the rejoin report, and its delivery leaves the mark as
it is. The mark clears when the slice reports a rejoin of the source (section
5.8), which it serves before the merge can see the reported cell, or when a late
drop of the source on the plane is served (section 6.6).

A pick that passes a rejoining plane, or a rejoin slot that leaves without a cell,
sets the plane in the source's rejoin-passed mask, and setting the rejoin mark
clears it. The merge cannot tell a lost first cell of a resumed plane from a
source that resumes one round later, so a rejoin report of a plane in the
rejoin-passed mask sets the plane in the plane-loss mask, and the next slot of the
source on that plane carries the loss. The flag lands on the next cell of the
source from the plane at the latest, or on an earlier cell through the gap that
the merge then reads. A source that resumes a plane after the merge has passed it
therefore gets one flagged cell with nothing lost. A rejoin gap that reaches the
output after the report has cleared the mark sets the plane-loss mask directly.

A disabled plane is skipped without loss for every source.

6.8 Resequencing timeout
------------------------

The wait timer of a source counts ticks of 16 cycles while its effective plane has
no ready head, no read of it is in flight, and another plane holds a ready head of
the source. It is cleared otherwise and at each pick. When it reaches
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
set, except for a gap on a rejoin slot of a plane that is not in the source's
failure-loss mask, which only passes its loss flag on. Slots leave in pick order,
so the flag lands on exactly the next cell of the source.

Each cell that leaves with ``out_lost`` raises its source's loss counter by one,
through one shared incrementer, at most once a cycle. A rejoin slot that leaves
without a cell is reported to the merge (section 6.7).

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
4     Crossbar: each slice's data ANDed with its delayed grant, ORed along the band,
      registered at the elbow; slice ``head_ready`` registered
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
block, so the output pins are on its east side. Slices below the band are mirrored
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
demand and feedthrough demand, is listed below at 60% of the tracks. The cuts were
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
Cells                 22,000 a slice,     The slice keeps the plan of the requirements. The top's plan is
                      41,000 top          corrected from 20,000 to the 41,191 cells that synthesis gives at
                                          SOURCES = 48 (38,964 before the fix of run 09, which added the
                                          sync guard): per-source state and logic of the merge, the loss
                                          counters, the crossbar and the inverters on flip-flop outputs (the
                                          kit's scan flip-flop has only an inverted output) make up most of it.
                                          The sign-off ceiling stays 1.5 times its setting of 40,000 cells.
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
