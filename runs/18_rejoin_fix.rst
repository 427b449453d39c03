.. ==========================================================================
.. 18_rejoin_fix.rst  Rejoin weak points simulated and fixed
.. ==========================================================================

==========================================================
Run 18: the rejoin weak points, the fix and new layouts
==========================================================

Run 09 left three weak points of the rejoin rules that no simulation had
reached. A directed bench now builds each of them at the top level. Two
failed on the RTL of commit 1273c6c, which was the reason for the RTL change
below. Both levels were then laid out again from the changed RTL and
``make signoff`` was started on them; the slice passed, and the top's run was
ended by a machine stop before its last checks.

1. Directed runs
================

The bench ``tests/rejoin_tb.sv`` (``make weak-points``, three runs of about
2 s each) uses the fabric, traffic manager, register host and reference
models of the main bench. Each run fails unless signals of the merge and of
slice 3 show that its situation occurred. ``make weak-points-fault`` removes
the late rejoin report's flag from a copy of the merge and shows the first
run failing on it.

================ ================================================ ================
Run              Situation, as the run reports it                 RTL of 1273c6c
================ ================================================ ================
``late_report``  take at plane 4 at cycle 1940, guard out at      Pass
                 1964, a rejoin report served at 1995 after two
                 skips of plane 3
``stale_report`` plane 3 failed at 854 and recovered at 870       Fail
                 while source 40 was unsynchronized, take at
                 plane 4 at 916, one rejoin report
``late_head``    20 late heads purged from slice 3 through an     Fail
                 advance of their source
================ ================================================ ================

The failures, as the bench printed them::

    BENCH FAIL cycle 2123 model: source 40 seq 223 (plane 4 round 30): out_lost with no cell lost
    BENCH FAIL cycle 9518 model: source 23 seq 137: a cell passed over on a rejoining plane was never flagged

In ``stale_report`` the take left behind cells that slice 3 had stored before
plane 3 failed. Its rejoin report cleared plane 3 from the source's rejoin
mask at 931, although the source had not resumed striping onto the plane.
The merge then waited at plane 3 in every round until the resequencing
timeout, and every forced slot flagged a cell with no cell lost. In
``late_head`` the merge passed (3, 9) as a rejoining plane without a ready
head. Cell (3, 10) then left on a rejoin slot at 9442 and cleared the mark,
and the late drop of (3, 9) was served at 9443 and only raised the late
count, so the lost cell was never flagged.

2. RTL change
=============

The changes are listed below. No flip-flop, port, memory or event code was
added.

=========== ===================================================================
Unit        Change
=========== ===================================================================
Merge       A rejoin report of a plane that is still in the source's
            failure-loss mask is ignored. The plane stays in the rejoin mask,
            and every skip of it is flagged while the mark stands.
Slice       ``head_ready`` of a source is held low while a late drop of it is
            owed or stands in the event register. The merge serves the drop
            three cycles after the write cycle, and the first pick that can
            see the next head comes eleven cycles after it.
=========== ===================================================================

The specification (sections 5.7, 6.6 and 6.7) and the interface document
(sections 1.3 and 4) give the new rules. A bit in the slice that marks
queues stored before the link's last failure was tried first for
``stale_report``. It removes the report that the run takes as the sign of
its situation, so that run reported its situation as not reached, and the
merge rule was kept instead.

Taken out alone, the merge rule makes ``stale_report`` fail again with the
same four lines, and the hold makes ``late_head`` fail at cycle 9518.

3. Bench fill at every seed
===========================

All twelve runs of the main bench at ``+seed`` 1 to 4 were run on the fixed
RTL in the simulator and in Verilator. ``failures`` failed at ``+seed=4`` in
Verilator, on the RTL before and after the change::

    BENCH FAIL cycle 94880 failures: traffic manager holds 30 cells with credits stalled, limit 32
    BENCH FAIL cycle 94955 failures: credits all held: CREDIT_STATUS reads 00000002, expected 0
    BENCH FAIL cycle 95775 model: source 35 seq 529: first cell after synchronization without out_lost

The cause was in the bench case added in run 17 (commit 1b45f52). At this
seed the run's drawn source made source 21 both a light source of the
lagging-plane case and the source that fills the credits, and it was left
with planes 6, 7 and 0 in its rejoin mask. The merge passed two of those
planes and flagged their late cells as specified, so only 30 of the 32 fill
cells took a credit. The two free credits let source 35 deliver two cells
before its planes were disabled, so it saw two late purges instead of four
and stayed synchronized, as section 6.6 of the specification requires. No
cell was lost without a flag. The fill now first sends the source's rounds
over its rejoining planes (commit a78a318). The checks and the case are
unchanged.

============================================ =============== ===============
Runs                                         Before          After
============================================ =============== ===============
``make weak-points``                         1 of 3 pass     3 of 3 pass
Twelve runs, ``+seed`` 1 to 4, simulator     48 of 48        48 of 48
Twelve runs, ``+seed`` 1 to 4, Verilator     47 of 48        48 of 48
``failures``, ``+seed`` 5 to 60, Verilator   54 of 56        56 of 56
``workload`` output                          512.0 Gb/s      512.0 Gb/s
============================================ =============== ===============

The "before" column of the last three rows is the bench before commit
a78a318, on the fixed RTL.

4. Layouts and sign-off
=======================

``make signoff SIGNOFF_RECORD=--record`` ran on commit 808d8c7 at the pinned
thread counts. Both levels were laid out from synthesis in the build folder,
the slice from 06:17 to its GDS at 06:18 and the top from 06:18 to 06:24 by
the files' times. The table compares them
with the layouts of runs 16 and 17.

=================================== ================== ==================
Figure                              Runs 16 and 17     Run 18
=================================== ================== ==================
Slice cells, synthesis              19,823             19,894
Slice cells, routed                 26,038             25,710
Slice hold buffers                  3,174              2,663
Slice setup, sign-off (SS)          +12.5 ps           +31.2 ps
Slice hold, sign-off (FF)           +13.2 ps           +12.0 ps
Slice power at TT                   39.3 mW            39.4 mW
Slice utilization (own check)       53.30%             53.26%
Top cells, routed                   64,747             68,428
Top setup repair cells              15,148             18,727
=================================== ================== ==================

The slice's whole run gave **SIGNOFF PASS plane_slice: 28 passed** (the
printout is in ``runs/signoff/plane_slice.txt``). Its mutant check caught 26
of 30 and 18 of 20 in control; survivor 28 inverts the compare of the new
hold for source 39, which no run of the bench reaches (verification plan,
section 6).

The top's whole run started after the slice's and had printed PASS for lock,
size, structure, design, equiv, bench (16 of 16), coverage, rtl, gatesim,
crossings, mutants (27 of 30, 18 of 20 in control; survivors 13, 16 and 19,
and 96 and 108 in control), electrical (13 of 13), parasitics, slack (42 of
42), corners, placement and ir when it was last read, about 1.5 hours in. The
machine was then replaced, which ended the run before drc, lvs, routing, the
constraint audit (sdc, clocks, constrained, exceptions), power, goals, levels
and record, and removed the build folder with its log and reports. This run
therefore gives no top verdict and no top figure of the sign-off command.

5. Own checks
=============

The own checks ran on the new layouts.

======================= =====================================================
Check                   Result
======================= =====================================================
Scan shift              8 slice and 12 top chains pass
Latency                 5 cycles on every plane, on the RTL and both netlists
Four-state              no unknown output after reset
Coverage                431 of 431 lines, 349 of 349 branches
Weak points             3 of 3 pass
Utilization, channels   53.26%, all 8 channels within the limits
SLVT share              slice 4.08%, top 16.06%
Own drop                slice 0.51% on VDD (listed miss, unchanged); top
                        1.58% on VDD within 2.0%
Flat timing             **fails**: func at SS, setup -7.6 ps at one endpoint
======================= =====================================================

The flat timing miss is at the top's cell output::

    rank    slack   launch  capture  startpoint -> endpoint
       1     -7.6    635.0    516.7  u_output_stage.out_data[351] -> out_data[351]
       2      0.7    637.2    516.7  u_output_stage.out_data[359] -> out_data[359]

The output stage's clock now arrives about 47 ps later than in run 15
(out_data[505] launched at 587.9 ps there), and the mean arrival about 21 ps
later. Flat timing takes the mean clock arrival over the slices' registers
too, about 55 ps earlier than over the top's own. The layout's constraints
keep an allowance for that on the slice chains' scan outputs, not on the
cell outputs, so the layout's repair did not see this path as short.
The other modes and corners pass (func FF, shift SS and FF).

6. Failed or unchecked
======================

The protocol models were not changed for the hold and were not run again.
The merge rule is exact only while the failure mark stands, and the rejoin
report can meet the same race as the late drop, which the hold does not
cover; both are listed in the README as weak points found by reasoning.
The flat timing miss of section 5 is taken up in run 19.
