.. ==========================================================================
.. 23_rebuild_and_mutant_cases.rst  Rebuild, top sign-off, mutant cases
.. ==========================================================================

=====================================================================
Run 23: rebuild of run 22, the top's whole run, new bench cases
=====================================================================

Both levels were built again from the committed files (commit 3612846) on a
machine with an empty build folder, on 8 threads. No RTL, constraint or flow
file changed, and the layouts came out as in run 22. The top's whole sign-off
run was made on them, and the bench gained five cases that catch survivors of
both mutant draws.

1. Rebuild
==========

Every figure that the flow prints equals run 22's.

================================ ================== ==================
Figure                           Run 22             Run 23
================================ ================== ==================
Slice cells, synthesized         25,795             25,795
Slice cells, routed              32,231             32,231
Slice utilization, SLVT share    57.64%, 11.84%     57.64%, 11.84%
Slice setup / hold, own view     -5.1 / +8.8 ps     -5.1 / +8.8 ps
Top cells, routed                83,200             83,200
Top utilization, SLVT share      52.31%, 18.37%     52.31%, 18.37%
Top setup / hold, own view       -12.8 / +20.1 ps   -12.8 / +20.1 ps
Top detailed-route violations    0                  0
================================ ================== ==================

Flat timing (``make resequencer-flat-timing``) gave the same slacks: setup
0.0 ps at func SS (a lockup latch borrowing to the edge), +187.8 ps at func FF,
+19.9 ps at shift SS and +202.1 ps at shift FF; hold +25.0 ps at SS and
+8.8 ps at FF. The port budgets hold in func mode and miss in shift mode at
``desc_addr`` (-176.4 ps), ``scan_in`` (-43.5 ps) and ``scan_out``
(-19.4 ps), as in run 22.

The CI targets ahead of the mutant checks passed on the rebuild: the slice's
floorplan check and equivalence proof, the top's placement and floorplan
check, latency with its fault, four-state, the weak points with their fault
and lint, the failover runs and their lint, the scan shift of the routed slice
with its fault, and the early constraint checks of both levels.

2. Bench cases
==============

Five cases were added (verification, section 6.4). ``long_stall`` starts with
a backward round jump inside the synchronization hold, on sources 6 and 16,
whose first cells the slices keep as heads. ``crc_errors`` ends with a backward
jump behind a queued cell of plane 0. ``credits`` ends with a head on plane 6
that must stay hidden after a failure, on sources 4 and 9.

============================ ============ ============
Draw, all modules            Run 22       Run 23
============================ ============ ============
Slice (26 needed)            23 of 30     26 of 30
Top (26 needed)              24 of 30     26 of 30
============================ ============ ============

The counts are from ``signoff run CONFIG --only
lock,design,bench,mutants,coverage`` on the bench of commit d63074f. Control
logic stays at 14 of 20 on both levels. The slice's survivors over all modules
are the purge source's reset value, the staging clock gate's reset term, the
link word's source bit (none of which changes an output, read from the RTL)
and the settle mask of source 2, which no case tried reaches.

The kept-head cases follow the stall of ``long_stall``: ahead of it they hid a
control mutant of the top that the stall catches, and the top's control draw
fell to 13 of 20 until they were moved. ``make coverage`` gives 99.6% of lines
and 99.3% of branches on this bench (99.3% and 98.8% in run 22).

While the cases were built, a single backward jump was seen to land up to 23
cells after the first cell of the new sequence (verification, section 6.4),
in a run outside the bench.

3. Failure seeds
================

The twelve bench runs take seed 1. ``failures`` was also run at seeds 2 to 13
in Verilator, with its random start as the sign-off command uses it. Every seed
passes but seed 10, where after every plane had failed and all but plane 6 had
recovered, sources 34, 37, 41 and 45 lost their cells of planes 0 to 3 in the
first round without a flag, and three later cells of each were flagged with
nothing lost::

    BENCH FAIL cycle 76114 model: source 34 seq 76 (plane 0 round 1000) lost; next delivered is seq 80
    BENCH FAIL cycle 76631 model: source 34 seq 83 (plane 0 round 1001): out_lost with no cell lost
    BENCH FAIL failures: 28 errors

The simulator draws other random numbers from the same seed, so its runs are
other stimuli. There seed 12 showed the same fault on sources 27 to 30, and
seed 6 a pass over a rejoining plane flagged later than the reference model
allows (sources 0 to 14, with plane 5 failing during a credit stall); seed 1
passed. The cause was not traced.

4. Sign-off command
===================

``signoff run signoff/resequencer.toml -j 4 --record`` ran for about 4.6
hours on the layout of run 22 with the bench of commit 3612846, while other
runs shared the machine, and was stopped at the end of the session, before it
printed a verdict (``runs/signoff/resequencer_whole_partial.txt``). Every
check that finished passed, except mutants, which were drawn on that commit's
bench::

    PASS  slack        42 of 42 items passed, 15329 s
    PASS  electrical   13 of 13 items passed, 15312 s
    FAIL  mutants      1 of 2 items passed, 8621 s
            fail all: 80 % (at least 85), 24 of 30 caught

Slack passed with setup 0.0 ps at func SS, where a path borrows into a lockup
latch, and hold +19.2 ps at FF, as in run 22's partial run. Equivalence, the
RTL check, gate-level simulation, LVS, crossings, placement, power, the grid
and the macros passed as well. The DRC had checked 377 of its 649 windows when
it was stopped, and its verdict is not known. The checks still running or not
begun then (drc, ir, routing, clocks, sdc, constrained, exceptions, levels,
goals, faults and record) have no result. Because the run printed no verdict, it
wrote no figures into ``runs/signoff.csv``, whose top rows are still run
16's.

5. Not run or unchecked
=======================

``make model`` fails: its ``down`` configuration reached its 300 s limit in
three runs, once with other runs beside it and twice with the sign-off run
alone (266 s in an earlier run), and was not decided. The other configurations
passed (``make -k model``). No port budgets were derived from the
placements. The slice's whole run was not repeated: its layout is run 22's,
and only its mutant check changed with the bench.
