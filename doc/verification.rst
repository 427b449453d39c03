.. ==========================================================================
.. verification.rst  Testbench, reference model, runs and coverage
.. ==========================================================================

==========================================
Egress cell resequencer: verification plan
==========================================

1. Testbench
============

1.1 Structure
-------------

The top-level testbench ``resequencer_tb`` drives the resequencer through its
pins alone, as the fabric, the egress traffic manager and a register host would.
It was written from the specification and the interface document, without the
RTL. The design stands once, as ``dut``, with no parameter override, and the bench
names nothing inside it. The parts of the bench are listed below.

================================= =============== ========================================================
File                              Unit            Function
================================= =============== ========================================================
``tb/resequencer_cell_pkg.sv``    package, class  Cell format, CRC-32/MPEG-2, payload of each cell
``tb/fabric_model.sv``            module          Sources that stripe over their planes in service, and
                                                  the eight links with skew, idle beats and faults
``tb/resequencer_model.sv``       package, class  Reference model: what each source must deliver, in which
                                                  order, and where ``out_lost`` is required or allowed
``tb/traffic_manager_model.sv``   module          Credit returns and the occupancy check
``tb/register_host.sv``           module          Register-port host and handshake checks
``tb/resequencer_tb.sv``          module          Clocks, resets, the design and the twelve runs
================================= =============== ========================================================

Every cell carries, below its header, the source's sequence number of the cell,
its plane and a fill drawn from the seed, so the model rebuilds the whole
512-bit cell and compares ``out_data`` bit for bit. ``clk_core`` toggles at the
period given by ``+period_ns`` (1.0 ns), and ``clk_reg`` at 10.0 ns in every run,
offset by 0.37 ns so that no edges meet. ``+seed=N`` sets the random draws and
``+trace=S`` prints every cell of source ``S``.

1.2 Stimulus
------------

Each source stripes its cells round-robin over the planes that it has in
service, in plane order, and raises the round after the last plane. A new set of
planes takes effect at the source's next round. A link carries one beat a cycle
and a cell every eight cycles at full rate. Its skew delays every cell on the
plane by the same number of cycles. A link that is not busy sends a keepalive
after 200 idle cycles, so a healthy plane never reaches its timeout.

The fabric injects the faults below on purpose. Each is reported to the model
in the cycle that the cell's first beat would reach the pins.

=================== ===================================================================
Fault               Effect on the link
=================== ===================================================================
Corrupted           One random bit of the cell inverted, so its CRC fails
Lost                The cell never reaches the link, which stays idle for its eight
                    cycles
Dead link           No beat and no keepalive until the link is revived
Held back           The cell leaves later than the rest of its round
Link junk           Stray beats without ``plane_sop``, a cell of an invalid type, a
                    keepalive with a bad CRC, and three beats cut off by a new
                    ``plane_sop``
Idle beats          Beats of a cell spread out by random idle cycles
=================== ===================================================================

1.3 Reference model
-------------------

The model keeps, for each source, the cells created in stripe order and not yet
delivered. For every ``out_valid`` it checks that the cell is awaited (no
duplicate, nothing earlier than the last cell delivered), that ``out_data``
equals the cell sent and that ``out_source`` equals the header's source. The cells
of the source passed over by this one must each be allowed to be lost, and the
model then decides from the table below whether ``out_lost`` must be set. While
``out_valid`` is low, ``out_data``, ``out_source`` and ``out_lost`` must be zero,
and no output may be unknown after reset has acted.

============================================ ================================= ==============================
Cell passed over                             Flag                              Source of the rule
============================================ ================================= ==============================
Corrupted or lost on the link                On the next cell delivered        Specification 6.3, 6.10
Held back past the resequencing timeout      On the next cell delivered        Specification 6.8
Dropped with a full buffer or outside the    On the next cell delivered        Specification 3.1, 5.6, 6.6
window (long stall)
Before the position at which the source      On the first cell after the       Specification 3.3, 6.6
synchronized, or in the round in which a     synchronization, which must
late count of four synchronizes it again     carry it
Lost on a dead link while the source's       On the next cell delivered        Specification 6.7
failure-loss mark of the plane stands
Lost on a dead link after that mark may      Not required                      Specification 6.7
have cleared
First cells on a rejoining plane that        On the next cell, or on a cell    Specification 6.6, 6.7
arrive after the merge passed them           after their late drop
Lost on the link while its plane rejoins     On a later cell, at the latest    Interface 1.3, specification
for the source                               the source's next cell from that  6.7
                                             plane
Queued on a plane that is then disabled      Not required                      Specification 6.2, 6.3
Any other cell                               Never lost: an error              Specification 13
============================================ ================================= ==============================

The model follows the failure-loss mark of each source and failed plane from the
estimated failure on. A cell of the plane stored before the failure clears
nothing when it comes out, because it tells nothing of the cells sent after it,
and a resynchronization clears nothing either. The mark has surely cleared once a
cell of the source from that plane that went onto its link after the plane
recovered has come out, because the slice's rejoin report of that cell is served
before the merge can read it.

The other clear is the source's failover proof point. Every good cell of the
source that reaches its link once the plane's failover timer has run out
(estimate plus 8 cycles) is stored after the failover broadcast, and the model
takes the earliest such stripe position as the point. Positions are compared by
round modulo 1024 and then plane, as the merge compares them. A cell that may
still be lost, or passed before it arrives on a rejoining plane, counts only
towards the earliest possible point, as does a cell that reaches its link up to
40 cycles before the timer runs out. Once the timer has run out, the mark has
surely cleared when a cell of the source at or past the point comes out, and may
have cleared at or past the earliest possible point.

The merge keeps one point for each source. If a cell of the source that went
onto its link after an earlier failover had not come out by the time the timer
runs out, the merge's point may have gone stale, and the plane is then proved by
whichever report after the timer the merge serves first. The model then takes the
latest of the first cells on each plane after the timer as the point. Where the
point may have gone stale a second time, the older planes wait for that cell as
well.

The mark may also have cleared after a cell of the plane was passed over before
it arrived (its late drop). While the mark may stand, ``out_lost`` is allowed on a
cell whose gap from the previous cell of the source passes over the plane before
the point, because skips and rejoin gaps of a plane in the mask are flagged
whether or not the source still stripes onto it. The mark clears one edge after
the pick that reaches the point, so the source's pick in the next cycle may still
flag any skip of the plane. A cell lost on the dead link must be flagged until
the earliest possible point has been reached. The late drop of a first cell on a
rejoining plane may flag one cell more. ``out_lost`` in any other place where
nothing was lost is an error. Where two rounds of every source have drained since
the last rejoin, the bench tells the model that no flag owed to a rejoin is left.

A plane rejoins for every source when it recovers. After a core reset it rejoins
for a source that may have left it: the plane was failed, its failure-loss mark
may have stood, or it was still rejoining. The first cell that the source sends
on a rejoining plane allows one ``out_lost`` with nothing lost, because the merge
may have passed the plane while it rejoined and then flags the source's next slot
on it (specification, section 6.7). The flag of a cell lost on the link of a
rejoining plane may be deferred. It must come on a later cell of the source, at
the latest on the source's next cell from that plane, and a cell from that plane
without it is an error.

A pick that passes over four or more cells still in flight is followed by their
late drops, which may unsynchronize the source. Until those cells have surely
arrived, the model takes a flagged cell of that source as a synchronization.
Where a run unsynchronizes a source on purpose, the bench tells the model, and
the first cell of the source after that must carry the flag, with any number
of cells passed over.

A core reset makes every cell not yet delivered one that may be lost, and every
source unsynchronized. The first cell that each source delivers after it must
carry ``out_lost``, must have reached its link no earlier than 16 cycles before
the reset, and may pass over at most 16 cells sent after the reset. A flag owed
to a rejoining plane must come before the first cell of the source delivered
after the late cells have surely arrived. At the end of a run every cell owed must
have come out.

The model keeps its per-source cell queues in an array sized by the 6-bit
source field rather than by ``SOURCES``, because Verilator writes a queue held
in an array whose size is not a power of two through an empty temporary, which
keeps only the newest record. The bench therefore runs at any ``SOURCES`` from
48 to 64. At time zero it writes two records and a field into the queue of the
last source and fails the run unless all three are kept.

1.4 Margins
-----------

The margins that the model allows for latencies inside the design are given
below. They are counted in ``clk_core`` cycles from the pins.

========================================================= ========
Margin                                                    Cycles
========================================================= ========
Cells this close to a core reset edge may be lost          16
From the reset pin falling to ``out_valid`` held low       6
From the reset pin rising to the earliest ``out_valid``    4
First beat to a head-ready bit that the merge surely sees  32
Largest skew between planes (specification, section 4)     56
Rejoining plane: cells sent this soon after the first one  64
Around the estimated failure of a plane                    8
Failover timer beyond PLANE_TIMEOUT                        64
Limit write acknowledged to the new limit applied          400
========================================================= ========

The bench estimates the cycle in which a plane is declared failed as the last
good beat on its link plus PLANE_TIMEOUT, and the sources take the plane out of
service 16 cycles after it.

1.5 Traffic manager and register port
-------------------------------------

The traffic-manager model counts the cells that it holds, frees one place in
each cycle that it raises ``credit_return`` and never returns a credit for a
place that is empty. Every cell received must leave its occupancy at or below
the credit limit. While a new limit is being applied the larger of the old and
the new limit is the bound. Where a run stalls the returns with traffic waiting,
the occupancy must reach the limit exactly and CREDIT_STATUS must read zero, and
once every cell is returned CREDIT_STATUS must equal the limit.

The source that fills the traffic manager must be synchronized. A source with no
cell delivered since the last core reset synchronizes on whichever of its cells
is reported first, and the cells of that round on lower planes are dropped as
late without a flag (specification, section 6.6). Such a source first sends one
round with credits returned, and the fill starts once that round has drained.

The register host holds ``reg_req`` and its data until ``reg_ack``, then drops
the request for one ``clk_reg`` cycle. It checks the port rules below, counting
``clk_reg`` edges from the raising of ``reg_req``, so that the first edge that
samples the request is edge 1.

==================================================== ===================================
Rule                                                 Check
==================================================== ===================================
Register-domain access (0x0000 to 0x0003)            ``reg_ack`` sampled at edge 3
Core-domain read                                     ``reg_ack`` sampled at edge 6 to 20
Unused address, write to a read-only register        Either of the above
``reg_ack``                                          One cycle, only with ``reg_req``
``reg_rdata``                                        Zero on a write acknowledge, held
                                                     between acknowledges
Register reset                                       No ``reg_ack`` from the fourth edge
                                                     that sees the pin low
==================================================== ===================================

1.6 Running
-----------

Verilator builds the bench with ``--binary --timing`` from the RTL, the memory
models in ``macros/``, the clock-gate model ``sim/ICGx1_ASAP7_75t_R.v`` and the
bench files, in the order of section 1.1. Each run is one plusargs entry, started
from the project's root with ``+period_ns=1`` last, for example
``resequencer_tb +test=workload +period_ns=1``. The same files and runs also go
through the team's four-state simulator, single-threaded, where a mismatch ends
the run with a nonzero exit. A run passes when its last line is ``BENCH PASS``.
Any mismatch prints ``BENCH FAIL`` with the cycle and the cause, and the run ends
with an error. Every run has a watchdog at about one and a half times its length
and stops after 60 errors.

2. Runs
=======

The twelve runs are listed below. Each starts with both resets asserted
together, waits for the settings to be applied, and checks every output cell and
the traffic manager's occupancy throughout. Each run prints ``FIGURE cycles``,
and the workload prints ``FIGURE output_gbps``.

================= ========================================================= ========================================
Run               Traffic and events                                        Checks beyond the model
================= ========================================================= ========================================
``workload``      Every source, all eight planes at full rate, random skew  Output of at least 500 Gb/s over 3,600
                  of 0 to 32 cycles on each plane, a credit returned every  cycles after at least 1,200 of warm-up,
                  cycle                                                     DROP_COUNT unchanged, LOSS_COUNT of a
                                                                            source
``zero_skew``     As ``workload``, with no skew                             At least 500 Gb/s over 2,000 cycles, no
                                                                            cell lost
``equal_skew``    As ``workload``, each plane 4 cycles later than the one   At least 500 Gb/s over 2,000 cycles, no
                  before                                                    cell lost
``single_source`` One source at full rate on eight planes, then on six      No more than 16 cells behind after
                  with two random planes disabled, then every source on     1,500 cycles, LOSS_COUNT
                  those six planes
``crc_errors``    One source at full rate with a CRC error at each plane    Flag on the very next cell, one drop a
                  position, then cells of types 2 to 15 on every plane      plane, LOSS_COUNT, drops equal to the bad
                  headed as that source's next round, then every source     cells sent, with partial cells and stray
                  with random lost and corrupted cells, idle beats and      beats not counted, no invalid cell
                  link junk, then every source losing every other cell      delivered, LOSS_COUNT of every source
                  for 20 rounds, eight sources at a time                    read back exactly after passing 64
``races``         16 cells of one source, started in rounds 512 to 912,     Both descriptor words on every plane
                  queued on every plane, then 256 rounds over all sources   with the 16 cells held and after they
                  with credits held, which puts 256 cells on every plane    drain, no drop for 256 cells a plane,
                  whatever ``SOURCES`` is, and one more, then, with planes  word 1 of the last source's record on
                  0 and 1 only, a one-cell queue whose next cell arrives at every plane with the buffer full (head
                  24 offsets around its dequeue, over every write-phase     address ``SOURCES`` - 1, its tail
                  alignment, while 66 cells of another source wait on plane address and depth), exactly one drop a
                  1 with RESEQ_TIMEOUT 0 for their plane 0 cells, which     plane for the 257th, flag on the next
                  are sent after the sweep, so that the swept queue takes   round, word 1 of the swept queue's
                  addresses of 66 and more                                  descriptor after each trial (depth 1,
                                                                            equal head and tail addresses of 66 or
                                                                            more), the held source's tail address
                                                                            65 after two of its rounds are released
``failures``      PLANE_TIMEOUT 800 and one source at full rate while       At least one flag for each round lost on
                  plane 3 dies and recovers, then plane 5 dying during a    the dead link before the failure,
                  credit stall under every source, then plane 0 dying       PLANE_STATUS failed bits, also with
                  under every source with credits flowing, then every       PLANE_TIMEOUT 8 (bit 3 alone) applied to
                  plane dying and staying dead for 65,636 cycles, with      the dead links and after 65,636 dead
                  PLANE_TIMEOUT 8 applied while the links are dead, then    cycles, no flag in the third round that
                  every plane but 6 recovering for three rounds of every    passes plane 6 after every source sat
                  source on the other seven, then plane 6 recovering,       idle past its failover timer, LOSS_COUNT,
                  then plane 3, lagging by 30 cycles, rejoining under a     flags of source 9 around the stale and
                  source at one cell every 100 cycles, one at a round every the later proof point (below)
                  16 cycles and one idle until after the rejoin, then four
                  late drops of one source while plane 7 rejoins for it,
                  so that it resynchronizes with cells of plane 7 behind
                  the new position, then the proof point of source 9 left
                  stale by a second failover (planes 5 and 2), then plane 0 No cell of sources 7 and 38 lost when
                  failing and recovering before its failover time while     plane 0 lags after its short failure
                  sources 7 and 38 are idle, with their next round on
                  plane 0 32 cycles ahead of the other planes and a later
                  round on plane 0 40 cycles behind them
``core_reset``    RESEQ_TIMEOUT 8, then a core reset in traffic with        PLANE_STATUS read raised in the first
                  sources at random rounds, with a read in the first        cycle, at most 12 more cells with 20
                  ``clk_reg`` cycle and a round in the first ``clk_core``   held and then all 12, CREDIT_STATUS
                  cycle after the release, then a core reset with 20 of 32  equal to the limit after each reset
                  cells held, then four resets with picks in flight at
                  offsets of 3 to 30 cycles
``long_stall``    One source at full rate and a 4,800-cycle credit stall,   Descriptor queue-valid bit in the stall,
                  then two backward round jumps inside the synchronization  resynchronized within 2,800 cycles of
                  hold, one beside the first rounds of a source unused      the end, every gap flagged
                  since the reset (section 6.4)
``credits``       Credits returned in 40% of cycles, then limit 8, then the Occupancy reaching exactly 8, limit 32
                  limit cut from 32 to 8 with 20 cells held, then a         after the register reset and after both
                  register reset in traffic, then both resets together      resets
                  with limit 8
``timeout``       RESEQ_TIMEOUT 4 with the cell of each plane held back     One late drop a plane and one flag each,
                  200 cycles, then RESEQ_TIMEOUT 2 with a gap of one source LOSS_COUNT of both sources in two
                  followed at once by its next plane and a forced skip of   trials, a late drop on each of planes 0
                  a partner source, over 16 offsets, then RESEQ_TIMEOUT 1   to 3, a flag on the first cell after the
                  with the cells of planes 0 to 3 of one source held back   resynchronization and none on a round
                  240 cycles and 24 full-rate rounds after them, then       after it, ``SOURCES`` drops on plane 1
                  plane 1 disabled while it holds a cell of every source    and none on the other planes, no flag
                                                                            for the disabled plane
``reg_reset``     Register map, then a register reset in traffic with       Defaults, field widths, read-only and
                  limit 16, then a register reset at each of 8 edges of a   unused addresses, values after each
                  settings write and of a core-domain read, then a core     reset, a read of either the old count or
                  reset at each of 8 edges of a read and of a write         zero, the settings applied afterwards
================= ========================================================= ========================================

In ``failures`` the merge keeps flagging skips of planes 5 and 0 after the cells
stored on them before the failure have left, until it reaches the source's first
cell stored after the failover time or the source has sent a cell on the plane
after its recovery. The model allows these flags and no others (section 1.3).

The last part of ``failures`` leaves a proof point stale. Plane 5 fails while
source 9 is idle. Once its failover timer has run out, a round of the source (R0)
is stored while the traffic manager holds every credit, so its reports give the
point. Plane 2 then dies under the next round (R1), whose cell there is lost, and
its timer runs out before the merge reaches R0. Two more rounds (R2, R3) follow
without planes 2 and 5, and credits then flow again. The bench records
``out_lost`` for each cell of the source and checks the flags below.

============================================= =================================
Cell                                          ``out_lost``
============================================= =================================
First cell after plane 5 in R0, R1, R2 and R3 Low: the stale point clears the
                                              mark of plane 5
First cell after plane 2 in R1                High: the stale point leaves the
                                              mark of plane 2
First cell after plane 2 in R3                Low: the later point, in R2,
                                              clears the mark of plane 2
============================================= =================================

The first cell after plane 2 in R2 is not checked, because the later point is the
first report of R2 that the merge serves, which depends on the order of the
slices' reports. The model allows its flag either way.

In ``core_reset`` no plane fails, so no plane rejoins after the resets and every
source delivers each round whole after its first, flagged cell.

Together the runs take about 212,000 ``clk_core`` cycles at ``SOURCES`` of 48, of
which 65,636 are the dead links of ``failures``. The sign-off command's bench
check simulated them on the RTL in 47 seconds in all at commit f576ed9, on a
shared machine, with ``failures`` alone taking 21.6 seconds. The same check took
48 seconds at commit 85f36f6, before the runs were extended as section 6
describes. The command notes any total above 40 seconds, because its netlist and
mutant checks repeat every run. With the stale-point part of ``failures``, the
twelve runs took 46 seconds in all in Verilator, four at a time on a 15-core
machine, with ``failures`` alone taking 20.9 seconds.

Nine of the checks were each seen to fail on a copy of the RTL changed by hand,
as listed below. Each copy was built outside the sources and run with the bench.

======================================= ================================= =============================
Change in the copy                      Check that failed                 Run
======================================= ================================= =============================
Bit 6 of source 15's loss counter       LOSS_COUNT[15] read as 9 after 73 ``crc_errors``
held at 0                               flags
Type bit 3 ignored in plane 5's data    A cell of type 8 came out as data ``crc_errors``
cell test
Bit 28 of plane 2's descriptor word     Last arrival round with its top   ``races``
held at 0                               bit set
Bit 3 of plane 1's applied              Plane 1 left failed with          ``failures``
PLANE_TIMEOUT held at 0                 PLANE_TIMEOUT 8
Bit 6 of the tail address in the        Tail address 3 for head address   ``races``
slice's dequeue record held at 0        67 in the swept queue's record
A pick at the proof point of source 9   Flags after plane 5 in R0 to R3   ``failures``
clears no failure-loss mark             and after plane 2 in R3
A stale point proves every plane        No flag after the cell of R1 lost ``failures``
                                        on plane 2
A stale point proves no plane           Flags after plane 5 in R0 to R2   ``failures``
No later point kept                     Flag after plane 2 in R3          ``failures``
======================================= ================================= =============================

3. Coverage of the design review
================================

The design review's failing cases and the runs that show each are listed below.
Cases S1 to S5 come from the second review.

===== ====================================================================== ==============================
Case  Shown by                                                               Run
===== ====================================================================== ==============================
R1    Output at least 500 Gb/s and no drop at zero, equal and random skew    ``workload``, ``zero_skew``,
                                                                             ``equal_skew``
R2    Arrivals around the dequeue of a one-cell queue, 16 back-to-back       ``races``
      cells, 256 cells a plane accepted and the 257th dropped
R3    CRC error at each plane position, flag on the very next cell           ``crc_errors``
R4    One source at full rate on eight and on six planes without falling     ``single_source``
      behind
R5    More than 256 cells through every plane, full buffer                   ``races``, every run
R6    Every plane failed and restored, traffic delivered afterwards          ``failures``
R7    Core reset with sources at random rounds, and a long credit stall      ``core_reset``, ``long_stall``
R8    Occupancy check with a core reset at full load and with limit 8        ``core_reset``, ``credits``
R9    Failure with cells buffered and during a credit stall, and rejoin of   ``failures``
      a lagging and of an idle source
R12   Gap, next plane at once and a forced skip of another source            ``timeout``
R13   Reset of each domain at each edge of a transfer                        ``reg_reset``
S1    Source at one cell every 100 cycles through a rejoin of plane 3        ``failures``
S2    4,800-cycle stall resynchronized with every gap flagged                ``long_stall``
S3    PLANE_TIMEOUT 800, plane 3 dies, every skipped round flagged           ``failures``
S4    Core reset with 20 of 32 credits held                                  ``core_reset``
S5    Core resets with picks in flight, credits exact afterwards             ``core_reset``
===== ====================================================================== ==============================

Cases R10, R11 and R14 to R16 concern the floorplan, timing and power, and the
bench does not show them.

4. Checks outside the sign-off command
======================================

The sign-off command runs the bench on the RTL and on the netlists, with
coverage and mutants. The rest of the verification targets fall to the
project's own checks, listed below with their state.

====================================== =============================================================== ==========================
Check                                  Target                                                          State
====================================== =============================================================== ==========================
Four-state simulation                  No control output unknown after reset (section 4.1)             ``make four-state``, in CI
Grant-to-output latency                The same count, at most seven, on every plane (section 4.1)     ``make latency``, in CI
Floorplan and placement check          Utilization, keep-outs, pin sides, macro orientation, chains,   ``plane_slice-check`` and
                                       routing layers, channel width                                   ``resequencer-check``, in CI
Flat timing                            Both routed levels with extracted parasitics, every mode at SS  ``resequencer-flat-timing``
                                       and FF, no negative slack (run 07)                              and ``-fault``
Layout figures and static drop         At most 32% SLVT at each level, 54% utilization of the slice,   ``make check-layout`` and
                                       10 um channels (at most 12), drop within 0.5% (slice) and 2.0%  ``check-layout-faults``
                                       (top) of 0.7 V
Scan shift simulation                  Every chain of both routed netlists shifts a pattern end to     ``make scan-shift`` and
                                       end, with its length and polarity and nothing unknown after     ``scan-shift-fault``; the
                                       the flush                                                       slice's in CI
Protocol models                        Order, no duplicate, no lost cell without the flag, no          ``make model``, outside CI
                                       deadlock (Egress cell resequencer: protocol models)
Code coverage                          90% of lines and of branches over the twelve runs (section 5)   ``make coverage``, in CI
Rejoin weak points                     Three directed rejoin cases end with the outcome of the         ``make weak-points`` and
                                       specification at the outputs (section 4.2)                      ``weak-points-fault``, in CI
Failure, rejoin and resync runs        Twelve directed runs of plane failure, rejoin, core reset and   ``make failover-runs`` and
                                       round jumps, each of which must pass (section 4.3)              ``failover-lint``, in CI,
                                                                                                       ``failover-before`` outside
====================================== =============================================================== ==========================

4.1 Latency and four-state checks
---------------------------------

Two of these checks are short simulations in the four-state simulator, run by
``make latency`` and ``make four-state``. Each bench drives the design through
its pins and ends with a nonzero exit on a miss or when the run does not reach
its closing line. Each run takes about a second. The latency check writes its
log to ``build/checks-latency/rtl``. ``make latency-netlist`` runs the same bench
on the routed netlists of both levels and writes to
``build/checks-latency/netlist``, and ``make latency-table`` puts both results
into the table of the document Grant-to-output latency of each plane. The
four-state check writes to ``build/checks/``.

The latency bench ``latency_tb`` applies both resets together and reads
PLANE_STATUS through the register port until bit 16 is set. It then sends 12
rounds of four sources (0, 13, 30 and ``SOURCES`` - 1) on every plane, with a skew
of 0 to 7 cycles between planes, and returns each credit in the cycle after its
cell. Every cell carries its plane number below the header. Unlike the main
testbench, this bench also reads the pins of the slices, which keep their names
in the routed netlist. A pick is taken from the request pins of each slice
(``req_valid``, ``req_source`` and ``req_round``) and from ``adv_valid``, which is
raised for every pick, with or without a read. The bench takes the cycle in which
a slice's ``req_valid`` shows a pick, with its source and requested round, and
the cycle in which the cell of that source, round and plane is on ``out_valid``.
Their difference is the grant-to-output latency of specification section 7. The
run fails on a cell without a pick, a pick without its cell, a plane with no
pick measured, two latencies on one plane, planes that differ, or a latency
above 7 cycles. On the RTL it also checks in every cycle that the pins show the
merge's slot register of the same cycle (``slot_valid_pipe[0]``,
``slot_plane_pipe[0]`` and ``slot_source_pipe[0]`` in ``u_merge``), so that no
stage can hide between the pick and the pins.

The four-state bench ``four_state_tb`` holds both resets for six ``clk_reg``
cycles with every input known and the links idle, and releases them together. At
each falling edge of ``clk_core`` for the next 200 cycles it checks that no bit of
``out_valid``, ``out_lost``, ``out_source``, ``out_data``, ``reg_ack``,
``reg_rdata`` or ``scan_out`` (tied to zero in the RTL) is X or Z. It covers the
outputs at rest after reset, not under traffic. A register behind a clock gate
whose enable is unknown before reset is still clocked by the unknown edges in
simulation, so the check does not show a missing reset on such a register.

Both checks take the RTL from the folder named by ``CHECKS_RTL`` (``rtl`` by
default), so that a changed copy can be run without touching the sources.
``make latency-fault`` runs the latency bench on two such copies. In the first,
plane 3's crossbar grant is taken one stage early, and the run failed with no
pick measured on plane 3. In the second, the requests leave the merge one cycle
late, and the run failed because the slices' pins differed from the slot
register from cycle 205 on. The same target makes the table fail on a log in
which plane 3 alone is one cycle late (5 and 6 cycles). ``make
latency-netlist-fault`` repeats the netlist run on a copy of the top netlist in
which the last flip-flop of plane 3's grant is bypassed. The four-state check
failed on copies in which ``reg_rdata`` or ``out_source`` was left without a
reset.

The results at commit f576ed9 are listed below.

=================== ===================================================================
Check               Result
=================== ===================================================================
``make latency``    5 cycles on every plane, over 376 picks (44 on planes 0 and 1, 48
                    on each other plane). The eight cells of round 0 on planes 0 and 1
                    did not come out, being ahead of the position at which their
                    sources first synchronized.
``make four-state`` No output unknown in the 200 cycles after reset
=================== ===================================================================

4.2 Rejoin weak points
----------------------

The bench ``rejoin_tb`` builds three rejoin cases at the top level with the
fabric, traffic manager, register host and reference models of the main
testbench. Each run is chosen by a define. Probes on the merge and slice 3 tell
whether the case occurred, which picks passed plane 3 while it rejoined and what
cleared a source's failure-loss mark of plane 3. The checks are made at the
outputs: flags, delivery, order, LOSS_COUNT and the time a round takes. After a
pick that passes a rejoining plane 3, or a forced rejoin slot there, a cell of
the source must carry ``out_lost`` no later than its next cell from plane 3
(interface, section 1.3).

In each run plane 3 fails while the sources that are not under test sit idle.
Such a source keeps its failure-loss mark of the plane past the failover time
(PLANE_TIMEOUT plus 64 cycles), with the failover proof armed and no proof point
recorded, until the merge reaches its first cell stored after that time
(specification, section 6.7). Each run checks these marks once the timer has run
out, and checks that the mark of the source under test has cleared once that
cell has been picked. From then on the reference model allows no flag for a pass
of plane 3 that only the failure would explain.

=================== ===================================================================
Run                 Case and checks
=================== ===================================================================
``late_report``     Plane 3 fails and recovers while source 40 is idle. The source
                    stripes 30 rounds onto plane 3 alone, late cells unsynchronize
                    it, and the take lands on plane 4 while fresh sources fill slice
                    3's write cycles. The rejoin report comes with the source's first
                    store on plane 3, before the take, so a report served after the
                    sync guard cannot arise. That report is at the merge's round, so
                    it clears the rejoin and failure-loss marks of plane 3, and the
                    take disarms the proof. The run is reached when the take leaves
                    slice 3's queue behind after the report. Those cells are purged
                    without a flag, no rejoin report of plane 3 follows the take,
                    from the take on the source has exactly one flag (the take's) and
                    no forced slot, and plane 3 is never passed while it rejoins.
``stale_report``    Plane 3 fails and recovers while source 40 is unsynchronized with
                    cells stored on it, the source takes plane 3 out of service, and
                    the take lands on plane 4 before the failover time. Slice 3
                    stores nothing of the source after the recovery, so a rejoin
                    report without a new cell cannot arise. The run is reached when
                    the take leaves cells from before the failure behind on slice 3
                    and the mark of plane 3 stands until a pick reaches the failover
                    proof point. Each skip of plane 3 in a round stored more than 16
                    cycles before the failover time must carry ``out_lost``, and no
                    cell of a round sent more than 16 cycles after it may. The mark
                    must be cleared by that pick, not by the slices' queues emptying,
                    while every idle source keeps its own. Rounds without plane 3
                    must then leave unflagged, with no forced slot, within 86 cycles
                    of their send, no rejoin report may come, and the return to plane
                    3 must carry exactly one flag, at its first cell there at the
                    latest.
``late_head``       Plane 3 fails and recovers while every source is idle. In each of
                    20 trials one source sends at full rate, first on seven planes
                    and then on all eight, with plane 3's cell 6 to 14 cycles behind
                    its round and credits returned in 84% of cycles. In the last four
                    trials the first cell on plane 3 is lost on its link. The run is
                    reached when slice 3 purges a late head through an advance of its
                    source and at least one trial passes plane 3 while it rejoins.
                    Each trial source must still hold its mark of plane 3 at its
                    start, and the mark must be gone by its end. No trial may have a
                    forced slot, every pass of the rejoining plane must be flagged by
                    the source's next cell from plane 3, and a trial must carry
                    exactly one flag if plane 3 was passed or its first cell lost,
                    and none otherwise.
=================== ===================================================================

``make weak-points-fault`` runs two of the cases on copies of the merge, each
with a piece of the rules removed, and each run must fail. The results are
listed below.

=================================================== ================ ==================================
Change in the copy                                  Run              Failure
=================================================== ================ ==================================
``rejoin_passed`` held at zero, so a rejoin report  ``late_head``    The next cell from plane 3 leaves
owes no flag for a plane passed while rejoining                      without ``out_lost``, the trial
                                                                     has no flag, and the reference
                                                                     model finds the cells lost on
                                                                     plane 3 unflagged
A pick at the failover proof point no longer        ``stale_report`` Rounds 23 to 27, sent after the
clears the failure-loss mark                                         failover time, carry ``out_lost``
=================================================== ================ ==================================

Each check that the runs gained with the failover proof was also seen to fail on
a copy of the merge changed by hand. With the skip of a marked plane no longer
flagged, ``stale_report`` failed on the unflagged skips of plane 3 in rounds 16
to 18. With the proof never armed, ``late_report`` and ``late_head`` failed on
the marks after the failover time, and ``late_head`` also on five flags in its
first trial. Only seed 1 is run.

4.3 Failure, rejoin and resync runs
-----------------------------------

The bench ``failover_tb`` drives the design with the fabric, traffic manager and
register host of the main testbench and a scoreboard of its own, which checks
order, duplicates and data of every cell and the flag of each named cell. Each
run is chosen by a define and builds one fault's input. PLANE_TIMEOUT is 300 and
RESEQ_TIMEOUT its default unless a run says otherwise, and a source takes a
failed plane out of service 20 cycles after it is declared failed. ``make
failover-runs`` runs all seventeen on the RTL and fails if any of them fails, and
``make failover-lint`` builds the bench in Verilator.

======================= ===================================================================
Run                     Input and expected outcome
======================= ===================================================================
``fault1``              Source 14 resumes plane 4 after its recovery, and its first cell
                        there (966, 4) is dropped for a bad CRC. (966, 5) or, at the
                        latest, (967, 4) carries ``out_lost``, and LOSS_COUNT counts the
                        gap.
``fault2``              With PLANE_TIMEOUT 400 and no credits, round 497 of source 19 is
                        stored, then plane 2 dies and (498, 2) is lost with the link.
                        Round 497 leaves whole, and (498, 3) carries ``out_lost``.
``fault3``              Round 61 of source 5 is stored before plane 6 fails and leaves
                        after its recovery, (61, 6) on a rejoin slot. Rounds 62 to 65
                        over seven planes leave within 150 cycles each, with no flag but
                        one on round 62 for the failure.
``fault4``              A core reset while source 39 has plane 1 out of service and the
                        link still silent. After the reset only the first cell is
                        flagged, and rounds 255 to 258 leave within 150 cycles each.
``fault5``              Plane 7 lags by 34 cycles and source 19 jumps back 82 rounds while
                        (267, 7) is on its link. The old cell is never delivered after a
                        newer one, and every new round after the first three leaves
                        whole, unflagged, within 150 cycles.
``fault5b``             Plane 7 lags by 34 cycles. Six sources in turn, each at its own
                        phase, send three whole rounds and a fourth 300 cycles later,
                        jump back by 64 rounds, send 2 to 6 rounds with a 12-cycle pause
                        after each, jump back by 386 rounds and send 40 more. Every cell
                        from the second round after the second jump on leaves, in order,
                        and a flag there needs a lost cell before it, except on the
                        first cell out after the jump.
``fault6``              PLANE_TIMEOUT 800, one source at 78% load with 0 to 8 cycles of
                        fabric delay, and plane 7 failing for 12,000 cycles. Once the
                        cells sent before the failover time have left, at most one more
                        cell carries ``out_lost``.
``fault7``              Plane 5 disabled and failing for 3,000 cycles under every source
                        at half load. No flag beyond each source's synchronization, and
                        LOSS_COUNT reads 1 for each.
``open_round``          Source 23 sends (703, 0) to (703, 2), then plane 3 dies and is
                        declared failed. (703, 3) is lost with the link 150 cycles after
                        the declaration, the source leaves plane 3 and sends the rest of
                        round 703 and round 704 after the failover timer has run out.
                        (703, 4) carries ``out_lost``, and LOSS_COUNT counts the gap.
``resume_gap``          Plane 2 fails, source 33 leaves it and it recovers. Plane 5 then
                        dies under rounds 403 and 404, whose plane 5 cells are lost, and
                        the source resumes plane 2 at round 405 while credits hold the
                        merge at round 403. (403, 6) and (404, 6) carry ``out_lost``,
                        and at most one more flag falls from (403, 3) to (405, 2).
``resume_behind``       Plane 6 fails and recovers, and source 41 resumes it at round 129
                        while the other planes lag by 48 cycles, so that the merge is
                        some rounds behind. Skips of plane 6 in rounds 123 and 124, sent
                        before the failover time, may be flagged. From round 125 on
                        nothing is lost, and at most one cell carries ``out_lost``.
``second_failure``      Source 9 resumes plane 4 at round 513 and its first cell there is
                        dropped for a bad CRC. Plane 4 then fails again and recovers
                        before the source leaves it, and the source sends rounds 514 and
                        515 on all eight planes. Exactly one cell from (513, 5) to (514,
                        4) carries ``out_lost``, and LOSS_COUNT counts the gap.
``reset_hidden_head``   With CREDIT_LIMIT 0, sources 0 to 39 fill every slice. Sources 40
                        to 43, never seen before, send their first two rounds into the
                        full slices, where all are dropped, and three rounds 3,000 cycles
                        after the credits return. Each delivers every cell of the three
                        rounds, the first with ``out_lost``.
``reset_gap``           After power-up sources 11 to 16 each send a round with the cell of
                        plane 1 to 6 dropped for a bad CRC, then four more rounds. The
                        cell after the gap carries ``out_lost`` and leaves within 160
                        cycles of the send of the next cell on that plane.
``owed_late_drop``      PLANE_TIMEOUT 400, fixed delays of 17, 35, 5, 4, 8, 38, 0 and 35
                        cycles, and the 48 sources starting in turn, one whole round
                        every 8 cycles, so that every slice owes a late drop and a rejoin
                        report for each. Every link then goes silent. Every cell stored
                        before the failure leaves in order, a cell after a skipped one
                        carries ``out_lost``, and LOSS_COUNT matches the flags.
``proof_timer_edge``    Plane 7 fails and source 39's proof point for it is (429, 5).
                        Plane 5 fails, (430, 5) is lost with its link inside
                        PLANE_TIMEOUT, and credits are timed so that the pick of (429,
                        5) falls at the edge at which plane 5's failover timer runs out.
                        (430, 6) carries ``out_lost``.
``forward_jump``        Four sources at half load with fixed delays of 0 to 40 cycles.
                        Source 8 jumps 320 rounds ahead and source 27 509 rounds, each
                        with cells sent before the jump arriving on lagging planes after
                        the synchronization. No cell sent before a jump leaves after one
                        sent after it, and every cell of the new sequence leaves.
======================= ===================================================================

``make failover-before`` runs the twelve on the RTL of commit 386cc22, taken
from the repository's history, the last before the mend of the loss-flag rules.
It fails unless ``fault5b``, ``fault6``, ``open_round``, ``resume_gap``,
``resume_behind`` and ``second_failure`` each reach their case there and fail.
It needs that history and stays out of CI.

``make failover-rules-before`` runs the last five on the RTL of commit 6ca7b98,
the last before the mend of the hidden head after a reset, the owed late drop,
the proof at a timer's edge and the forward round jump. It fails unless each of
them reaches its case there and fails, and it also stays out of CI.

5. Code coverage
================

Line and branch coverage of the RTL is taken over the twelve runs, at the
bench's default seed as the sign-off command runs them, by ``make coverage``
(``tests/coverage.mk``). The four-state simulator writes its coverage file
without points, so Verilator builds the bench a second time with
``--coverage-line``, which also places a point on each arm of every branch.
``verilator_coverage`` merges the runs, and ``tests/coverage_summary.py``
writes the figures of each module and the totals to
``build/coverage/summary.txt`` and the points never reached to
``build/coverage/uncovered.txt``. The two measures are defined below.

========== ===========================================================================
Measure    Counted
========== ===========================================================================
Line       A source line inside a procedural block, covered when every block that
           holds it has run
Branch     One arm of an ``if``, ``else if`` or ``?:``, or one ``case`` item
========== ===========================================================================

All instances and parameter sets of a module count as one. Verilator places no
point on a continuous assignment other than its ``?:`` arms, so the skip rule
and the pick, which are mostly such assignments, are measured far better by the
mutants of section 6. The memory wrappers, the clock gate and the package hold
no point at all. The target fails when either total is below 90%, when a run
does not end with ``BENCH PASS``, and when the data or the exclusion list cannot
be read or an exclusion matches no point. It failed on a single ``zero_skew``
run (91.6% of lines, 87.6% of branches), on a run that did not pass, on merged
data cut short, on an exclusion of a line that holds no point and on one whose
quoted text no longer matches its line.

The code left out is listed below. Each entry of
``tests/coverage_exclusions.txt`` gives its reason and quotes the text of its
first line, so that an edit which moves the code fails the target.

============================= ====================================================
Code                          Reason
============================= ====================================================
CRC matrix functions          Constant functions, run once at elaboration
Loss counter saturation       Needs 2\ :sup:`32` flagged cells of one source
Launch wait of the register   The read handshake is idle again before the port
port                          can decode the next request, because ``clk_core``
                              is ten times faster than ``clk_reg``
============================= ====================================================

The figures before and after the runs were extended are listed below, with the
same exclusions. The RTL gained two blocks in between, so the totals differ.

====================================== ============= =============
Runs                                   Lines         Branches
====================================== ============= =============
Runs of commit e2050db                 395 of 397    316 of 319
Extended runs                          408 of 408    324 of 324
====================================== ============= =============

The three points that the earlier bench missed were the saturation of the
liveness count, a late count of four and the broadcast that unsynchronizes a
source. Run ``failures`` now keeps every link dead past the longest count, and
run ``timeout`` makes four cells arrive after forced skips have passed them.
The latency and four-state benches reach no point that the twelve runs miss,
so they are not merged.

6. Mutants
==========

The sign-off command's mutant check draws 30 mutants over all modules of the
top and 20 more in its control logic, and needs 26 and 14 of them caught. The
draw follows the text of each expression, so the RTL of commit 9af645c, which
reports queues left behind by a synchronization and holds a taken source
briefly, gave a new draw. The runs were extended for the survivors of each draw
that change behaviour at the pins, with the results below. Each count comes
from the command's run with ``--only lock,design,bench,mutants`` at the commit
given. The RTL did not change between the last two runs, and the extended runs
were run from the work tree on top of commit f576ed9.

============================ ================== ================== ==================
Draw                         Earlier RTL,       RTL of 9af645c     RTL of 9af645c,
                             extended runs                         extended runs
============================ ================== ================== ==================
All modules (26 needed)      25 of 30           27 of 30           27 of 30
Control logic (14 needed)    16 of 20           17 of 20           19 of 20
Commit of the run            c852610            85f36f6            f576ed9
============================ ================== ================== ==================

The new draw over all modules set one mutant aside by the command's rule for
RAM pins (an address bit of slice 7's cell buffer, inverted at every access) and
drew another in its place. The mutants that the extended runs catch, and the
check that fails on each, are listed below.

======================================== ================================================= ============
Mutant                                   Check that fails                                  Run
======================================== ================================================= ============
Slice 6 never loads the head address of  Word 1 of the last source's record on plane 6     ``races``
its enqueue record (control draw)        reads head address 0 with the buffer full, not 47
The merge never takes source 44 as       A cell of source 44 in the third round past dead  ``failures``
drained (control draw)                   plane 6 carries ``out_lost``, although the mark
                                         of plane 6 cleared while the source sat idle
======================================== ================================================= ============

The mutants of the earlier draw that its extension of the runs caught are
listed below. All but the first are in the new draw as well, and are still
caught.

======================================== ================================================= ============
Mutant of the earlier draw               Check that fails                                  Run
======================================== ================================================= ============
Slice 1's late-purge search names source Source 6 is unsynchronized by late drops of       ``timeout``
6 when only source 7 is owed             source 7, and its next cell carries a flag
                                         with nothing lost
Planes passed before the effective plane A skip of dead plane 0 by source 43 is not        ``failures``
leave out plane 0 (source 43)            flagged
Liveness count wraps instead of          PLANE_STATUS shows plane 2 (and in the control    ``failures``
saturating (slices 2 and 1)              draw plane 1) recovered on a dead link
A late drop of source 11 unsynchronizes  Cells of source 11 never come out after plane 1    ``timeout``
it (control draw)                        is disabled
======================================== ================================================= ============

The survivors of the new draw are listed below with the reason that no run
catches them. None of them changes what the interface document lets a check
see.

======================================== =============================================================
Survivor                                 Reason
======================================== =============================================================
Slice 3's event register loads its valid The merge samples each event before a later load could reach
bit in every cycle                       it, so the top's outputs never change
In-flight expiry compare, bit 4, source  Also matches source 54, which does not exist at 48 sources
38
Register-file read clock of slice 3      A descriptor read returns the record one cycle fresher, and the
inverted                                 order of a read and an update is free
Slice 3 reads a purge candidate in the   A request that hits asks for the round that the slice expects,
cycle after a request of the same source because the request and the advance of a pick reach the slices
(control draw)                           together and a taken source is not picked until its
                                         synchronization has reached every slice. Such a head is never a
                                         purge candidate. A request that misses removes nothing, so the
                                         purge only reads one cycle earlier.
======================================== =============================================================

The earlier draw's survivor in which slice 3's purge takes a lower candidate
while it reads a head is not in the new draw. It changes the top's outputs only
if a lower candidate appears in the very cycle of the read and the source read
then meets a synchronization, a request, or an advance of a head ahead of the
window in the removal cycle. A copy of the RTL that prints each of these events
showed none of them on slice 3 in any of the twelve runs. A head ahead of the
window needs a cell 320 rounds ahead of the expected round, far beyond the skew
of section 4 of the specification. A request of a candidate head needs a pick of
a head that its slice has stopped reporting ready, and a synchronization of a
source with a candidate head needs a take that lands in the one cycle of the
removal, so no run builds this race from the pins.

6.1 Slice
---------

The slice's mutants sit in ``dut.u_slice_0``, and three survivors of its draw
over all modules were in the rejoin reports that slice 0 owes the merge. No run
rejoined plane 0, so slice 0 never owed such a report. Run ``failures`` now
repeats its resynchronization while a plane rejoins on plane 0, for sources 17,
22 and 25 in turn, after the case on plane 7. Each source leaves a queue behind
in slice 0. Source 17 is the upper input of a leaf of the owed-report search,
and the later sources' reports wait behind any owed bit that fails to clear.
The mutant check was run with ``--only lock,design,bench,mutants`` on commit
f576ed9 with this testbench, and gave the counts below.

============================ ============ ============
Draw                         Before       After
============================ ============ ============
All modules (26 needed)      24 of 30     27 of 30
Control logic (14 needed)    18 of 20     18 of 20
============================ ============ ============

The mutants now caught are listed below, with the failure seen in ``failures``.

========================================= ===================================================
Mutant                                    Failure
========================================= ===================================================
Source 25's rejoin bit is never cleared   Cells of source 25 never come out after its
by its report                             resynchronization (304 still owed after 1,000
                                          cycles)
Source 22's rejoin bit clears in every    Cell (0, 770) of source 22 is passed without a
cycle in which it is not reported         flag
The owed search always names source 16    Cell (0, 952) of source 17 is passed without a
for the pair of sources 16 and 17         flag
========================================= ===================================================

The three survivors below change nothing at the slice's pins.

========================================= =============================================================
Survivor                                  Reason
========================================= =============================================================
Purge source resets to 1 instead of 0     The purge register takes the first candidate at the edge that
                                          leaves the select state. Until then it drives only the source
                                          select in cycles with no write and no request, and nothing in
                                          such a cycle uses the selected state, because the cell buffer,
                                          the link RAM, the snapshot and the purge read are all enabled
                                          by a write, a request or a purge read.
Staging clock gate not opened by reset    The staged cell keeps its old contents through a reset.
                                          Every use of it is qualified by the staged-valid bit, which
                                          is reset, and in normal operation the register already holds
                                          a dropped cell with that bit low.
Link word bit 3 stuck at 1                Bits 5 to 0 of the link word carry the cell's source, which
                                          only the assertion ``link_word_names_source`` reads. The slice
                                          uses bits 23 to 6 (next address and round), and the mutant
                                          check simulates without assertions.
========================================= =============================================================

The three plane-0 cases add about 6,200 cycles to ``failures``. The sign-off
command's bench check passed, with a note that the twelve runs took 41 s against
the 40 s it asks for. All twelve runs also passed in the team's simulator at
seed 1. The two survivors of the control draw were not pursued, because that bar
is met.

6.2 Another draw
----------------

The sign-off command draws other mutants with ``--seed``, for a review. With
``--seed 2``, on the RTL and bench of commit 69187b9 (run 16, section 5), the
bench caught 23 of 30 mutants of all modules at the top and 24 of 30 at the
slice, under the 26 needed. Checks for these survivors were then added to four
of the twelve runs, since the sign-off command allows no thirteenth. Each
sets up the situation that a survivor changes and compares the pins with the
model or with a figure of the specification.

=========== ==================================================================
Run         Added case
=========== ==================================================================
credits     Limit 1 with plane 7 alone and two rounds of every source waiting,
            so that each pick must serve the next source in turn after the
            last one served; source 27 alone on planes 0 and 7, back on plane
            0 while its read there is still in flight
timeout     Four late drops, then one cell of plane 0 stored inside the resync
            hold, for sources 15 and 37; planes 1 and 7 disabled, so that a
            source read at plane 6 must wrap to plane 0 of its next round
races       The descriptor of the source whose cells filled the credits, read
            on every plane after the full buffer; an address of slice 0 freed
            between another source's queued cells, which the next cell must
            take
failures    Sources 35 and 20 leave queues behind on planes 6 and 0, planes 0,
            1, 2 and 6 are then disabled with a round queued, and the four
            late purges must unsynchronize each source; source 15 jumps 400
            rounds while the recovered plane 0 stays out of its service, with
            no rejoin report and no loss allowed
=========== ==================================================================

The sign-off command's mutant check, run with ``--only design,bench,mutants``
on the bench of commit c06364b (run 17, section 3), gave the counts below.

================================== ============== ============== ============== ==============
Draw                               Top, before    Top, after     Slice, before  Slice, after
================================== ============== ============== ============== ==============
All modules, ``--seed 2``          23 of 30       27 of 30       24 of 30       27 of 30
Control logic, ``--seed 2``        16 of 20       18 of 20       16 of 20       17 of 20
All modules, own draw              27 of 30       27 of 30       27 of 30       27 of 30
Control logic, own draw            19 of 20       19 of 20       18 of 20       18 of 20
================================== ============== ============== ============== ==============

Ten survivors are now caught, each in the run named by the sign-off command's
list of mutants:

============== ============================================== =========== ===========================================
Level          Mutant                                         Run         Failure
============== ============================================== =========== ===========================================
Top            Bit 6 of ``open_high`` inverted in source 9's  timeout     A cell of source 9 is lost
               search for its effective plane
Top            Bit 42 of the arbiter's ``after_last``         credits     Source 44 comes out after source 42,
               inverted                                                   while source 43 was next in turn
Top            In-flight bit of source 27 on plane 0 stuck    credits     A cell of source 27 is lost
               at 0
Top            Slice 2's descriptor write enable held by      races       DESCRIPTOR[2][6] reads depth 0,
               ``enqueue``                                                expected 6
Top, control   Source 15's late drops on a rejoin never       timeout     The first cell after the
               counted                                                    resynchronization has no ``out_lost``
Top, control   Slice 6's ``left_behind`` never cleared        failures    The next round's first cell has no
                                                                          ``out_lost``
Slice          A node of the search for queued cells of       timeout     Source 37's lone cell never comes out
               unsynchronized sources stuck at 0
Slice          ``left_behind`` never cleared (source 20)      failures    The next round's first cell has no
                                                                          ``out_lost``
Slice          ``purge_candidate`` of source 15 stuck at 1    failures    ``out_lost`` with no cell lost
               in ``rejoin_owed``
Slice, control A node of the free-address search stuck at 0   races       Head address 20, expected 18
============== ============================================== =========== ===========================================

The survivors below are left. The reasons come from reading the RTL and from
the runs tried, and none is proved: the sign-off command's proof did not
decide them.

============== ============================================== =============================================================
Level          Survivor                                       Reason
============== ============================================== =============================================================
Both           Slice 1's reset of ``tail_round`` of source    Every use of a queue's tail is qualified by a queue that is
               15 never taken (top); a reset bit of source    not empty, and the first enqueue after a reset writes it.
               21's ``tail_address`` inverted (slice)
Slice          The link RAM's enable held on                  Every removal uses the link word read in the cycle before,
                                                              so the extra reads are never used.
Slice          A reset bit of ``request_source`` inverted     The request source is used only with the request-valid bit,
                                                              which is reset and loaded with it.
Slice, control ``expected_round`` loaded on the               Every use is qualified by the synchronized bit, which the
               unsynchronize broadcast (sources 14 and 6)     same broadcast clears, and the next synchronization loads
                                                              the value again.
Top            ``!slot_forced`` stuck at 1 in the output      A forced slot cannot carry the rejoin flag, because the
               stage's ``benign_gap``                         merge's skip of a rejoining plane with no ready head is
                                                              registered from the sample that the pick uses.
Both           Slice 2's ``!head_behind`` inverted in the     Seen only for a head 320 or more rounds ahead, outside the
               purge read (top); the advance's source         specification's assumptions, or for a head behind the
               compare inverted in ``advance_hits`` (slice,   window whose purges find no free cycle. A source picked
               control)                                       almost every cycle with plane 2 disabled left a free cycle
                                                              in 22 of 24 rounds, and the outputs matched.
Top, control   Slice 5's purge compare inverted in            Needs a synchronization of the purged source to land in the
               ``sync_hits``                                  one cycle of the purge read or removal. No run aims at it.
Top, control   Source 34's sync guard never set               Seen only if a rejoin report came out more than one write
                                                              cycle later than it does. In a traced rejoin on plane 5 the
                                                              report was served 9 cycles after the take, and the landing
                                                              cell's head-ready reached the pick after 15.
============== ============================================== =============================================================

The added cases lengthen four runs by about 12,300 cycles in all (``failures``
from 90,195 to 96,235 cycles), and the twelve runs took 32.5 to 37.4 s in the
sign-off runs of run 17, against 46 s in run 16 on a machine under another
load. Line and branch coverage are unchanged, and gate-level simulation of
every run passes on both netlists of both levels.

Some of the new cases rest on timing inside the design. The lone cells of
``timeout`` must be stored after the fourth late drop is served (about 8
cycles of margin) and before the resync hold runs out (about 5 to 20 cycles);
with less, the first would fail and the second would stop testing the search.
The late-purge case of ``failures`` needs the four purge reports, at least
about 8 cycles, to come after the source's last pick, about 4 cycles. The
cases name sources 15, 20, 27, 34, 35 and 37 and address 18, and stay valid
for ``SOURCES`` from 48 to 64.

6.3 Draw after the rejoin change
--------------------------------

The RTL change of run 18 changed the text of three modules, so the sign-off
command drew anew in them. Its whole runs on commit 808d8c7 gave the counts
below.

============================ ============ ============
Draw                         Slice        Top
============================ ============ ============
All modules (26 needed)      26 of 30     27 of 30
Control logic (14 needed)    18 of 20     18 of 20
============================ ============ ============

The top's survivors over all modules are the three of section 6, and its
control draw keeps the purge-read survivor of that section. The new survivors
are listed below. Their reasons are read from the RTL. No run was traced for
them.

============== ============================================== =============================================================
Level, draw    Survivor                                       Reason
============== ============================================== =============================================================
Slice, all     The late-kind compare of the head-ready hold   The hold then covers other events of source 39 and misses
               inverted for source 39                         its late drops. The first only delays a ready head of source
                                                              39 on plane 0 by up to eight cycles, which no check of order,
                                                              content or flags sees. The second needs a late head racing a
                                                              pick on slice 0, which only the directed run ``late_head``
                                                              builds, on slice 3.
Top, control   Slice 0 never counts source 0 as               Slice 0 then sends no resynchronization request for a queued
               unsynchronized with a queued cell              cell of source 0. That is seen only if source 0 becomes
                                                              unsynchronized with a cell queued on plane 0 and sends
                                                              nothing more, which no run sets up for source 0.
============== ============================================== =============================================================

After the failure and rejoin change the slice's draw over all modules caught
25 of 30. A store under row 3 now reports the rejoin itself, so a lost owed
report shows only on a plane that lags before that store. Run ``failures``
therefore ends with a round jump of source 22 whose first cell reaches slice 0
alone, stored outside the window while plane 0 still rejoins, and plane 0 lags
by 40 cycles in the next round. With source 22's owed rejoin bit cleared in
every cycle in which it is not reported, the merge passes that late cell and
the model reports it lost.

6.4 Draw after the mended proof rules
-------------------------------------

On the RTL of run 21 the slice's draw caught 22 of 30 mutants over all
modules and 12 of 20 in control logic. Two survivors clear source 7's or source
38's first-store bit on slice 0 without a rejoin report, which shows only when no
failover broadcast follows the failure, because the epoch report then stands in
for the lost one. Run ``failures`` therefore ends with plane 0 failing and
recovering 50 cycles after it is declared failed, while sources 7 and 38 are
idle. Their next round reaches plane 0 32 cycles before the other planes, and
after the model's rejoin window a round reaches plane 0 40 cycles late. With
either mutant, plane 0 stays rejoining, the merge passes the late cell and the
model reports it lost. The case adds about 1,400 cycles to ``failures``.

============================ ============ ============
Slice draw                   Before       After
============================ ============ ============
All modules (26 needed)      22 of 30     23 of 30
Control logic (14 needed)    12 of 20     13 of 20
============================ ============ ============

The counts come from the sign-off command's run with ``--only
lock,design,bench,mutants,coverage``, whose bench check noted 67 s for the
twelve runs while the coverage check ran beside it. All twelve runs also passed
in the simulator at seed 1. Both bars are still missed. The slice's
survivors that change nothing at its pins are listed below.

========================================= =============================================================
Survivor                                  Reason
========================================= =============================================================
Purge source, staging clock gate and      As in section 6.1
link word bit 3
``advance_valid`` stuck at 1 for source   The merge drives ``adv_source`` from the pick register, which
41                                        holds zero in a cycle without a pick, so the source number
                                          reaches the slice only with ``adv_valid`` high
Source 41's head-ready register not reset The register follows queue and synchronized state that the
                                          reset clears, one edge later, and the merge takes no pick of an
                                          unsynchronized source after a core reset
========================================= =============================================================

Run ``long_stall`` now ends with two backward round jumps, each made inside
the synchronization hold of its source. The source first jumps 400 rounds ahead
and is resynchronized on that round, and its next rounds jump 100 rounds back
while plane 7 lags by 20 cycles. Slices 0 to 6 then keep the first cells of the
new sequence as heads until the merge has drained the round before the jump, the
merge lands on one of them, and every later cell must come out. Source 6 sends
the new sequence at full rate. Source 16 sends it at one round every 16 cycles,
and source 40, unused since the reset, starts its rounds at round 400 while the
heads of source 16 are kept, so its synchronization may pass over at most 16
cells (section 1.3). The stalled source of the run is moved off these three
sources. The mutants now caught are listed below, with the failure seen in
``long_stall``.

========================================= =============================================================
Mutant                                    Failure
========================================= =============================================================
Source 6 never keeps a head (its settle   Cell (5, 404) of the new sequence is lost after the landing,
term stuck at 1)                          with seq 38 the next cell out
Select bit 16 stuck at 1 in the kept-head The synchronization of source 40 passes over 84 cells sent
select                                    after the reset. In a traced run its first request named
                                          round 0, the head round of its empty queue, and the merge
                                          landed there
========================================= =============================================================

The cases rest on timing inside the design. Each jump leaves at the same write
phase, after a pause of 128 cycles in which the holds of the source's first
synchronization run out, because the merge ignores a jump ahead inside its
resync hold. Over the eight write phases the RTL passed at every one, the
mutant of source 6 failed at four and that of source 16 at seven, phase 3 of the
run among them. The cases add about 1,600 cycles to ``long_stall`` (8,336 to
9,935 cycles), and its watchdog rises from 13,000 to 15,000 cycles. The
sign-off command's runs with ``--only lock,design,bench,mutants,coverage``
before and after the cases gave the counts below.

============================ ============ ============
Slice draw                   Before       After
============================ ============ ============
All modules (26 needed)      23 of 30     25 of 30
Control logic (14 needed)    14 of 20     14 of 20
============================ ============ ============

The bench check noted 78 s for the twelve runs on a loaded machine, and all
twelve passed in Verilator on the RTL. The bar over all modules is still missed
by one. Its purge source, staging clock gate and link word survivors are
unchanged (section 6.1). The settle mask of source 2 held open and the
hidden-head survivor of source 9 are not caught. The first keeps a head of
source 2 only in the three cycles after a synchronization. Single jumps of
source 2 like those above, at zero skew and with plane 7 lagging by 20 and 40
cycles and the new sequence sent 0 to 40 cycles after the jump ahead, gave the
same landing and the same check results with and without it. Read from the RTL,
no head then lies 65 or more rounds behind the new position at the landing, and
a request nearer than that is ignored inside the resync hold. The second is
caught by the hidden-head case of ``credits`` (below), run a second time with
source 9 in place of source 4. The control draw keeps its six survivors: the
settle strobe taken on every synchronization, source 5's leave compare, source
43's left queue, the owed-source compare of the failure bit and the two of
source 41 in the table above.

The landing after a backward jump remains an open weakness. A check that a
double backward jump lands on the oldest cell of the new sequence failed on the
RTL without a mutant, which landed up to 14 cells later. A single jump shows it
too. With zero skew and the new sequence of source 2 sent 16 cycles after its
round 400 ahead, the merge landed on cell (7, 404), 15 cells after the first cell
of the new sequence, and with 8 cycles 23 cells after it. Slice 7 still held the
round before the jump when the new cells arrived, so it linked them behind that
round with the jump mark, and its report named its newest cell, where a kept
head would have named the oldest. Specification section 6.6 lets a
synchronization land on whichever cell is reported first and drop the cells of
that round on lower planes, but these cells span two and three rounds. The model
lets a synchronization pass over any cell, so no run checks the landing.

The top's draw over all modules caught 24 of 30 mutants on the same RTL. Two
cases were added for its survivors, as listed below. Both come at the end of
their run.

=============== ==========================================================================
Run             Added case
=============== ==========================================================================
``crc_errors``  Four late drops unsynchronize source 26. Its next cell of plane 0 is
                queued inside the merge's resync hold, and the source then jumps back 100
                rounds, so that its first cell after the jump reaches plane 0 behind the
                queued cell and is not after the tail. That cell must come out with
                ``out_lost``, ahead of the rest of its round.
``credits``     Planes 6 and 7 only, with every credit held. Source 4 queues round R0,
                loses its cell of R1 on the dead plane 6, and stores R2 on plane 6 behind
                its old cell once the plane has recovered. Credits are then given one or
                two at a time by raising CREDIT_LIMIT. After source 5 has been read on
                plane 6, both sources wait on plane 7 and source 4 is next in turn, so
                the next credit must carry its cell of R1.
=============== ==========================================================================

The mutants that these cases catch, and the check that fails on each, are listed
below. Both were seen failing in a run of the mutated bench.

======================================= ================================================== ==============
Mutant                                  Failure                                            Run
======================================= ================================================== ==============
Slice 0's ``jump_cell`` stuck at 0 in   The first cell after the jump never comes out.     ``crc_errors``
``placeable``                           The slice drops it, and the merge lands on plane 1
Slice 6's compare of ``remove_source``  The next credit carries source 5's cell. The       ``credits``
with source 4 in ``old_queued``, bit 2  removal that reads the fresh mark leaves source
stuck at 0                              4's old-queue bit set, so the head of R2 is shown
                                        a round early and the merge spends the credit on
                                        a read of plane 6 that finds no cell
======================================= ================================================== ==============

The second case rests on the round-robin reading of section 7. At the pick that
it checks, both sources wait on plane 7, so the write-phase block holds both or
neither. The four survivors left are listed below. Their reasons come from
reading the RTL, and none is proved.

======================================= =============================================================
Survivor                                Reason
======================================= =============================================================
Clock of the merge's second proof point The register loads a report's position, which the serve
of source 40 inverted                   registers hold through the whole cycle, so it takes the same
                                        value half a cycle early. It is read only when the stale point
                                        is reached, which comes at least one edge later, or in the
                                        same cycle, where the point it loads is left invalid.
In-flight expiry compare, bit 4, source Also matches source 54. The expiring source comes from the pick,
38                                      which never names a source of 48 or more, so no input reaches it.
Slice 3's event register loads in every The merge reads each event in the cycle after the write edge,
cycle                                   whose load is unchanged. The slice's hold of a late drop's head
                                        then ends seven cycles early, but the merge has served the drop
                                        one edge before it can pick from that head. A load in another
                                        cycle can hold a head back for a cycle, which changes only when
                                        it is read.
Register-file read clock of slice 3     As in section 6
inverted
======================================= =============================================================

The cases add 840 cycles to ``crc_errors`` (19,045 to 19,885) and 3,580 to
``credits`` (9,575 to 13,155, the hidden-head case run for source 4 and then
for source 9), whose watchdog was raised from 14,500 to 19,500 cycles. The run
for source 9 catches the slice's hidden-head survivor of section 6.4 above:
with ``head_hidden`` of source 9 stuck at 0, the owed report leaves the head
of R2 shown, and the next credit does not carry the cell of R1.

The sign-off command's run with ``--only lock,design,bench,mutants,coverage``
from the work tree gave the counts below. Its bench check noted 100 s for the
twelve runs while the coverage check ran beside it. Line coverage rose from
99.47% to 99.65% and branch coverage from 98.36% to 98.59%.

============================ ============ ============
Top draw                     Before       After
============================ ============ ============
All modules (26 needed)      24 of 30     26 of 30
Control logic (14 needed)    14 of 20     14 of 20
============================ ============ ============

The six survivors of the control draw (slices 0, 1, 3 and 5) were not pursued,
because that bar is met. The runs were not repeated in the team's simulator.

The kept-head cases first stood at the start of ``long_stall``, where the
phase figures above were measured. There they hid a control mutant of the top
that the stall had caught (slice 1's selected hold bit stuck at 1, for which
the source was not resynchronized within 2,800 cycles of the stall): with the
cases ahead of it, no stalled source, start round or skew tried caught it, and
without them nearly all did. The cases therefore follow the stall. At that
place the mutants of sources 6 and 16 were seen failing again at phase 3, the
top's control mutant fails as before, and ``long_stall`` takes 9,955 cycles.
The phase sweep was not repeated there.

With every case of this section, the sign-off command's runs with ``--only
lock,design,bench,mutants,coverage`` (run 23, bench of the commit that moved
the cases) give the counts below, and every bar is met.

============================ ============ ============
Draw                         Slice        Top
============================ ============ ============
All modules (26 needed)      26 of 30     26 of 30
Control logic (14 needed)    14 of 20     14 of 20
============================ ============ ============

The slice's survivors over all modules are the purge source, the staging clock
gate, the link word bit (section 6.1) and the settle mask of source 2 (above);
the top's are the four of the table above. The bench checks noted 90 s
(slice) and 75 s (top) for the twelve runs, each with the coverage check
running beside it.

6.5 Draws after the failure-rule mends
--------------------------------------

The mends of run 24 changed the RTL of both levels, and with it both draws.
The slice's whole sign-off run on the bench of 7efd4fb caught 24 of 30
mutants over all modules. Two survivors inverted the settle check of the slice's
position bit for sources 6 and 44, which no case reached, because no source
jumped its rounds forward. ``long_stall`` therefore ends with forward jumps of
sources 6 and 44: 320 and 509 rounds with plane 7 lagging, 510 rounds with plane
5 lagging and the cells of planes 6 and 7 lost, and 320 rounds for source 6 with
plane 0 lagging and the new round's plane-0 cell lost. In each case a cell sent
before the jump reaches its slice inside the hold of the synchronization on the
new sequence. The cell must not leave after the new sequence, and the first new
cell must carry ``out_lost``. The 510-round case depends on its lag. With 8 cycles
more, the old tail lies exactly 512 rounds behind the new position and the present
RTL takes the old cell's request, which the README lists.

The top's draw on the bench before these cases caught 25 of 30 and 11 of 20.
``timeout`` now runs its lone-cells-in-hold case once more for source 0 alone, the first
source of slice 0's search. It also gains a backward jump of source 12 whose
plane-5 cell from before the jump reaches slice 5 inside the hold, 99 rounds
ahead with the queue empty. These cases catch slice 0's search without source
0 and slice 5 without a synchronization hold.

============================== ============ ============ ===========
Draw                           Before       After        Needed
============================== ============ ============ ===========
Slice, all modules             24 of 30     26 of 30     26
Slice, control logic           15 of 20     15 of 20     14
Top, all modules               25 of 30     25 of 30     26
Top, control logic             11 of 20     13 of 20     14
============================== ============ ============ ===========

The counts come from the sign-off command's runs with ``--only
lock,design,bench,mutants,coverage`` on commits 9aef8e9 (slice) and f7c2b13
(top). Both top bars are still missed. The top's survivors over all modules are
the four of section 6.4 and slice 6's ``late_displaced`` stuck at 0, under which a
late arrival displaced by an owed late drop is not owed again. Its late drop
is then never served. The merge counts one late drop fewer and leaves a rejoin
mark to the next report, and the reference model allows both outcomes. No case
was found that shows it. Seven control survivors remain: slice 0's first-store
bit kept after a loaded report (two), slice 7's rejoin report taken as loaded
when a late drop displaces it (two), slice 5's event register loading in every
write cycle, one term of slice 0's old-sequence select, and the merge's proof
left armed after a reach of an unstale point for source 32. The plane-0 case was
written for the old-sequence survivor, but it catches the rule disabled for
every source on slice 0, not that one term.

6.6 Cases for the survivors of the top's draw
---------------------------------------------

Four cases were added for the top's survivors of section 6.5, each at the end
of its run. The forward jump of ``long_stall`` with plane 0 lagging is run a
second time for source 18, because slice 0 selects the old-sequence bit of
each source by a term of its own, and the case for source 6 does not reach the
term of source 18. The other three cases are listed below.

============ ===========================================================================
Run          Added case
============ ===========================================================================
``timeout``  Every source but 24 (the fill source) and 45 waits at plane 6 with its
             cell of plane 6 and its next cell of plane 0 queued behind withheld
             credits, and plane 6 is then disabled. The picks of plane 0 pass plane 6,
             so slice 6 owes a late drop of each of these sources and reports one in
             each write cycle. Source 45 has its cells of planes 2, 3, 4 and 6 held
             back until forced skips have passed them and its last pick has passed
             plane 6. Its late cell of plane 6 reaches slice 6 while the drops are
             owed, and is displaced by them. Its four late drops must unsynchronize
             it, and its next round must come out flagged.
``failures`` Plane 0 fails and recovers while source 30 is idle, and the source's
             first cell on plane 0 after that lags 48 cycles and is dropped as late.
             The next cell of plane 0 is then the first stored and ends the rejoin in
             slice 0. Two rounds later the source's cell of plane 0 is corrupted with
             RESEQ_TIMEOUT 0, and every cell must still come out.
``failures`` Source 32 reaches the proof point of a failover of plane 5 while the
             plane is failed. Behind withheld credits, plane 5 recovers and the
             source's next round (R1) goes onto it, so slice 5 reports the source's
             first cell there with the proof bit. Plane 2 then fails and its timer
             runs out with R1 queued, and R2 follows with planes 0 and 1 lagging by
             24 cycles. The first cell after plane 2 in R2 must leave without
             ``out_lost``.
============ ===========================================================================

The held cell of plane 6 in ``timeout`` reaches its link after PLANE_ENABLE has
changed, which section 4 of the specification rules out. It is a fault injected
on purpose, and the slice and the merge treat its late drop as any other.

The last case rests on specification section 6.7. The reach of the first point
disarms the source, so the merge does not take the proof bit of plane 5's report,
and at the second timer the source has no point. Its point is then the earliest
report of R2, on plane 0, which the merge reaches two picks before it skips plane
2. The model allows the flag there (section 1.3), because cells of R1 went onto
their links after the first failover and had not come out when the second timer
ran out, so the run checks the cell itself.

The mutants that these cases catch are listed below. Each was seen failing in a
build of the mutated bench from the sign-off command's files with this
testbench, at seed 1, without random reset values and with
``+verilator+rand+reset+1`` and ``+2``.

========================================= ==================================================== ================
Mutant                                    Failure                                              Run
========================================= ==================================================== ================
Slice 6's ``late_displaced`` stuck at 0   The first cell of source 45 after its late drops     ``timeout``
                                          has no ``out_lost``
Slice 0's old-sequence select, term of    Cell (0, 702) of source 18, sent before the jump,    ``long_stall``
source 18, stuck at 0 (control)           leaves after the new sequence
Slice 0 clears source 30's first-store    Source 30 stalls at the corrupted cell, with 15      ``failures``
bit in every write cycle that selects it  cells still owed after 1,000 cycles
(control)
The merge's proof left armed after a      The first cell after plane 2 in R2 leaves with       ``failures``
reach of source 32's point (control)      ``out_lost``
========================================= ==================================================== ================

With these cases the top's draw catches 26 of 30 over all modules and 16 of 20
in control logic in the sign-off command's whole run of run 25, against 26 and
14 needed, and the slice's draw catches 26 of 30 and 15 of 20. The top's
survivors left are listed below. Their reasons come from reading the RTL, and
none is proved.

========================================= =============================================================
Survivor                                  Reason
========================================= =============================================================
Slice 3's event register loads in every   As in section 6.4
cycle, the in-flight expiry compare of
source 38, the clock of source 40's
second proof point and slice 3's
register-file read clock
Slice 5's event register loads a report   With nothing to report, the search for unsynchronized sources
in every write cycle (control)            names source 63, and the merge has no event bit for a source of
                                          48 or more. The search register holds its reset value 0 only
                                          until the first edge after a reset, before the slice's first
                                          write edge.
Slice 0 keeps source 35's first-store     A later store of the source as the head of an empty queue
bit after a loaded report (control)       reports a rejoin again. At the merge's position it finds no mark
                                          to clear, and ahead of it the skips that it causes are flagged
                                          as the gap read that they replace would have been.
Slice 7 takes a rejoin report displaced   Both end the hiding of a head early while plane 7 rejoins. The
by a late drop as loaded, and clears      merge's rejoin mark still stands, and a read that finds no cell
source 28's failure bit whenever the      on a rejoining plane sets the same rejoin-passed mark as the
source is selected (control)              skip that it replaces, so the flags come out the same.
========================================= =============================================================

The cases add 2,160 cycles to ``timeout`` (18,395 to 20,555), 640 to
``long_stall`` (12,725 to 13,365) and 5,210 to ``failures`` (100,735 to
105,945), so the twelve runs take 230,720 cycles instead of 222,710. Run four at a
time in Verilator on the mutated bench without a mutant, they took 53.0 and 54.8 s
in all before the cases and 56.9 and 55.6 s after. All twelve passed at seed 1
without random reset values and with ``+verilator+rand+reset+1`` and ``+2``. The
nine mutants that ``timeout``, ``long_stall`` and ``failures`` caught before are
still caught there, checked with ``+verilator+rand+reset+1``. The runs were not
repeated in the team's simulator.

7. Readings of the specification
================================

Where the documents leave a rule open, the bench takes the reading below.

- A register-domain access is acknowledged in the second cycle after the edge
  that samples ``reg_req``, so the host samples ``reg_ack`` at edge 3. The 6 to
  20 cycles of a core-domain read count from the raising of ``reg_req``.
- The fields of a descriptor are checked only for a synchronized source whose
  queue has been written since the last core reset. Head round and head and
  tail addresses are checked only while the queue holds cells, because a dequeue
  of the last cell leaves them undefined. Cells stored into buffers that are all
  free take addresses 0 upwards.
- Every type other than 0 and 1 is invalid, so the bench sends all fourteen, with
  a valid CRC and the header of a cell that the merge would take next.
- DROP_COUNT counts the cells listed in the interface document, section 2.1, and
  not a partial cell cut off by a new ``plane_sop``.
- Two events of one source in the same round: only the first served takes
  effect (interface document, section 2.2). A later request that moves the source
  again, so that a cell already stored comes out of order or is lost, is an error.
- Round-robin picking starts at the source after the last one picked, so
  with every source ready the sources come out in turn. The turn check of
  ``credits`` takes this reading.
- The wait timer runs only while another plane holds a ready head of the source
  (specification 6.8), so a source idle for longer than RESEQ_TIMEOUT delivers
  its next round without a flag.
- A source stops striping onto a failed plane 16 cycles after the failure is
  declared, and resumes on a recovered plane at its first round boundary at
  least 64 cycles after the recovery.
- PLANE_ENABLE changes only while the sources are idle. A plane enabled again
  while the merge's position of a source lies on it gives that source a gap, and
  so a flag, for a round that never used the plane. The specification does not
  say what a source should do then, so the one-cell queue sweep of ``races`` and
  the disabled plane of ``timeout`` run last.
- A plane disabled while it holds cells loses them without a flag, because a
  skip of a disabled plane is never a loss. Its slice purges each of them once
  the merge has passed the plane, and reports each as a late drop.
- A core-domain read interrupted by a core reset returns either the value before
  the reset or the value after it, never a mix.
- A core reset can take the cells of several planes in a row from one source.
  The merge passes each of them only when RESEQ_TIMEOUT runs out, and the wait
  timer starts again at each pick (specification 6.8), so ``core_reset``
  programs 8 ticks. Seven planes in a row then cost at most 896 cycles, inside
  its drains of 1,500 cycles, and every owed cell must still come out.

8. Not covered
==============

The drop of a cell whose source field is ``SOURCES`` or more is shown only while
``SOURCES`` is below 64, as it is at 48. Scan mode and
``test_mode`` are held low. The write-phase alignment of the dequeue sweep, the
meeting of a gap and a forced skip, and the phase of a reset within a register
transfer are swept rather than observed, because none of them is visible at the
pins. Descriptor fields are compared for three sources in ``races`` and
otherwise only for the queue-valid bit.
Throughput is measured at 1.0 GHz alone, and only the workload's figure is
reported to the sign-off command. The 100 us credit stall of case R7 is shortened
to the 4,800 cycles of case S2 to keep all runs near 40 seconds. Each run uses
one seed, so the skews and offsets that it draws are the same from run to run
of one simulator, and differ between simulators.
