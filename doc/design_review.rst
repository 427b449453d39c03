.. ==========================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ==========================================================================

=============================================
Egress cell resequencer: design review
=============================================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each fault below was shown with a concrete failing
case, and the plan was fixed before the RTL was written. Rows R1 to R16 come from
the first review. Rows S1 to S5 come from a second review of the plan, in which
each case was worked through the plan by reading alone.

2. Findings
===========

The table below gives each finding, its severity, the fix taken and the test or
run that covers it. Run names are those of the top-level testbench
(verification plan, section 2).

==== ================================================== ======== ========================================================= ==============================================
ID   Failing case                                       Severity Fix                                                           Covered by
==== ================================================== ======== ========================================================= ==============================================
R1   With zero skew all slices finish a cell in the     Serious  Fixed write cycle for each slice (phase equal to the      Runs ``workload``, ``zero_skew``,
     same cycle and the merge grants nothing then, so            plane), staging register, at most one plane blocked a     ``equal_skew``; drop counters read zero
     the output falls to 448 Gb/s against 512 in.                cycle. Throughput goal 500 Gb/s with no drop.
R2   Dequeue cannot see that a queue empties, and       Serious  Head, tail and their rounds in flip-flops. The enqueue    Pipeline protocol model; run ``races``
     enqueue links behind a stale tail.                          decides head or link in the write cycle, with the         (arrivals at -6 to +6 cycles around the
                                                                 dequeue applied first.                                    dequeue of a one-cell queue, 16 cells of
                                                                                                                           one source, then a full buffer)
R3   ``out_lost`` lands on the wrong cell, because a    Serious  Lost-pending flags, forced-skip flag and loss counter     Run ``crc_errors``: a CRC error at each plane
     gap is known five cycles after the pick.                    at the output stage, where slots leave in pick order.     position, flag on the very next cell
R4   The head-ready round trip had no budget, and any   Serious  Window fixed at five cycles; head-ready registered at     Runs ``single_source`` (eight and six
     extra stage stalls a heavy source.                          the merge's band edge; extra stages only on read data.    planes); flat timing at first placement
R5   The kit's memory models do not match the           Serious  Own models written from the LEF and Liberty pins.         Every bench run; more than 256 cells a plane
     memories (single-port 64x64, OR on write).                                                                            in run ``races``
R6   Deadlock once every plane has been skipped and     Serious  Rejoin is data-driven: a rejoining plane is visited only  Run ``failures`` (all planes failed and
     every rejoin bit is set.                                    with a ready head, and its mark clears at the first cell. restored); message protocol model
R7   Rounds lose step after a core reset or a long      Serious  Synchronized flag per source; resynchronization from an   Run ``core_reset`` (random round offsets);
     stall.                                                      arriving cell; next cell flagged lost.                    run ``long_stall``
R8   Credits go wrong after a core reset, and a         Serious  Counter kept through a core reset, squashed picks give    Runs ``credits`` and ``core_reset`` with the
     programmed limit never applies.                             credits back, limit writes apply the difference, picks    traffic-manager model
                                                                 wait for the settings.
R9   A plane failure drops good buffered cells without  Serious  A failed plane is skipped only with no ready head. Skips  Run ``failures`` (failure with cells
     a flag, and rejoin counts losses for cells never            of it count as losses while the source's backlog drains   buffered and during a credit stall, rejoin
     sent.                                                       (S3). Rejoining gaps are not losses.                      of a lagging and an idle source)
R10  No channel west of the westernmost south slice,    Serious  Box 540 by 540 um with a 10 um channel west of every      Floorplan check in CI; global route of the
     so one plane's link pins sat on the die edge.               slot.                                                     link nets
R11  The merge-to-far-slice stage feeds the one-cycle   Serious  Pick logic in the band at the elbow, about 280 um from    Flat timing at first placement of both
     pick.                                                       every slice, stages budgeted at 400 um.                   levels
R12  A gap and a forced skip could meet at the single   Minor    Covered by R3: losses are counted at the output stage.    Run ``timeout`` (a gap, then the same source
     loss incrementer.                                                                                                     on the next plane with a forced skip)
R13  A reset of one side during a register transfer     Minor    Crossing data registers hold their value through the      Run ``reg_reset`` (a reset of each domain at
     can mix old and reset bits.                                 other side's reset.                                       every phase of a transfer)
R14  Cells and utilization were sized before hold       Minor    ``SOURCES`` set at first synthesis; outline sized from    Utilization check in CI on the placed slice;
     buffers and growth to routing.                              the routed area at RTL freeze; SRAM clocks on the         routed area recorded at RTL freeze
                                                                 register tree.
R15  The band's track arithmetic left out returns,      Minor    Bands recounted at 46% and 71%.                           Global-route congestion at the band cuts
     broadcast, scan and settings.
R16  The IR split holds only with pad-sized bumps       Minor    Bump pitch fixed at 50 um a rail, feed points under       IR analysis of the top with the bump list
     50 um apart on each rail.                                   each pad.
S1   A rejoining plane whose cells arrive after the     Serious  A late drop on a rejoining plane clears the source's      Run ``failures`` (rejoin with a source at one
     merge has passed them keeps its mark for ever, so           rejoin mark and flags its next cell, so the merge waits   cell every 100 cycles); message protocol model
     a lightly loaded source loses one cell in eight.            for that plane from the next round.
S2   A 10-bit round window of plus or minus 512 covers  Serious  Accepted window 0 to 319 and late window -64 to -1;       Run ``long_stall`` (a 4,800-cycle credit
     the whole modulus, so no cell is ever outside it            cells outside both resynchronize the source once it has   stall at full rate)
     and a long stall drops 8,192 cells unflagged.               drained, and four late drops in a row unsynchronize it.
S3   Only the first skip of a failed plane counted as   Serious  Every skip of a failed plane is a loss while the source   Run ``failures`` (plane timeout 800, one
     a loss, so a source at full rate got 99 holes               still has cells buffered behind it; the mark clears when  source at full rate, plane 3 dies)
     without ``out_lost``.                                       its backlog has drained.
S4   Two sections of the plan gave opposite rules for   Serious  The counter and the applied limit are kept through a      Run ``core_reset`` (limit 32, 20 cells held
     the credit counter after a core reset, and the one          core reset alone and set to the default only when both    by the traffic manager)
     that restarts it overfills the traffic manager.             resets are asserted together.
S5   The asynchronous assertion of the core reset       Serious  Two further flip-flops without asynchronous clear after   Run ``core_reset`` (reset at several offsets
     reaches synchronous logic at any point of the               each reset synchronizer; every synchronous reset and the  with picks in flight, credits exact
     cycle, so the credit refund and the output stage            credit refund come from the last one.                     afterwards); timing of the reset path
     can see it in different cycles.
==== ================================================== ======== ========================================================= ==============================================
