.. ==========================================================================
.. 20_failure_rules.rst  Failure and rejoin rules mended, both levels again
.. ==========================================================================

===================================================================
Run 20: failure and rejoin rules mended, both levels laid out again
===================================================================

Seven faults of the merge's and the slices' failure, rejoin and
resynchronization rules were shown by directed runs, and the rules were
changed in the RTL and the specification (commit 31e255d). In the same
layout the descriptor data lost its two-cycle exception, the slice's port
budgets were derived from the worst of the eight placements, and the slice's
outputs drive 31 fF (commit 10b87ac). Both levels were laid out once from
these files. This record gives the runs of the faults, the layouts and what
was signed off.

1. Directed runs of the faults
==============================

``tests/failover_tb.sv`` holds one run for each fault, two for the round
jump. ``make failover-before`` runs them on the RTL before the change
(commit d6b8aeb) and passes only if each fails there, which each did for its
own fault. On the changed RTL:

======= ============================================ =========== ====================================
Run     Fault                                        Before      After
======= ============================================ =========== ====================================
fault1  First cell lost on a rejoining plane         FAIL        PASS
fault2  Stored cell clears the failure-loss mark      FAIL        PASS
fault3  Stored cell clears the rejoin mark            FAIL        PASS
fault4  Core reset forgets planes left by a source    FAIL        PASS
fault5  Round jump back by 82                         FAIL        PASS
fault5b Round jump back by 64, then by 386            FAIL        FAIL, 6 errors (listed miss)
fault6  Source at 78% load through a failure          FAIL        FAIL, 516 flags (listed miss)
fault7  Disabled plane fails                          FAIL        PASS
======= ============================================ =========== ====================================

fault6 flagged 942 cells with nothing lost before the change, from 1,365 to
9,336 cycles after the failure, and 516 after it, until 5,485 cycles: the
failure-loss mark now clears once every plane has been seen without a ready
head of the source after the failover time, and a source that keeps a cell
queued on every plane meets that test only when its traffic thins out. The
merge cannot tell which queued cells were sent before the failover time. In
fault5b the merge can take a resynchronization request from a cell in the
middle of the new sequence and then ignore the requests of the next rounds
for its hold, while the slices purge those rounds' heads as outside the
window; at the run's default phase five rounds are lost, and at one other
phase the source stalls (a sweep of eight phases, 0 to 56). Both runs stay
in as listed misses: ``make failover-runs`` fails if any other run fails or
a listed run passes.

The reference model and the three weak-point runs were changed for the new
rules (commit defd012); the twelve bench runs, the weak-point runs and their
fault check pass.

2. Layouts
==========

The top grew by 7,143 synthesized cells (40,924 to 48,067) and 1,168
registers, nearly all in the merge's new masks and their logic. Its first
layouts at the stock density failed in routing at the elbow, where the
crossbar's 512-bit data from both sides of the band meets the merge:

================================= ==================== ======================================
Top placement density, M2 setting Global route         Detailed route
================================= ==================== ======================================
0.3, 0.25                         overflow, 212% peak  not run
0.3, 0.2                          overflow, 208% peak  not run
0.4, 0.25                         overflow, 156% peak  not run
0.4, 0.2                          overflow, 158% peak  not run
0.5, 0.2                          passes, 77 tracks    43 violations left at the elbow
0.5, 0.25                         passes               5 to 20 violations, ended by hand
0.6, 0.25                         passes               clean
================================= ==================== ======================================

Overflow above lies between x = 280 and 320 um and y = 200 and 280 um, the
mouth of the channel between slices 2 and 3 under the band's inner corner.
At lower densities the placer spread the merge's logic east into that
corner. The layout keeps 0.6 (``flow/resequencer/settings.tcl``).

=================================== ================== ==================
Figure (the layout flow's reports)  Run 19             Run 20
=================================== ================== ==================
Slice cells, synthesized            19,894             22,245
Slice cells, routed                 25,710             29,453
Slice hold repair cells             2,663              3,175
Slice utilization                   53.26%             55.68%
Slice setup / hold WNS, own view    --                 +10.7 / +13.8 ps
Top cells, synthesized              40,924             48,067
Top cells, routed                   66,425             76,287
Top setup repair cells              16,490             19,258
Top hold repair cells               5,250              5,303
Top SLVT share                      17.58%             20.11%
Top cell area                       8,446.0 um2        9,600.8 um2
Top setup WNS, layout constraints   -1.2 ps            -22.0 ps
Top hold WNS, layout constraints    +22.4 ps           +20.1 ps
=================================== ================== ==================

The top's endpoints below zero in the layout's own view are two scan
outputs in func mode (-22.0 ps at ``scan_out[4]``), which the sign-off modes
time differently (run 19, section 2), and ten plane-link inputs of slices 0,
1 and 3 (down to -12.2 ps), timed in that view from the top's mean clock
arrival, which rose with the larger tree.

3. Sign-off command
===================

``signoff run signoff/plane_slice.toml -j 6 --record`` on commit defd012
first gave **SIGNOFF FAIL plane_slice**: 27 passed, mutants failed with
25 of 30 caught (83.3% against 85%). Survivor 17 inverts the clear of the
slice's owed rejoin report; a bench case in ``failures`` (commit 0c99a4d)
catches it, failing on that mutant in both simulators. The run again, ``-j 4
--record`` on 0c99a4d, gave **SIGNOFF PASS plane_slice: 28 passed**
(printout in ``runs/signoff/plane_slice.txt``): setup +5.7 ps, hold
+11.8 ps, power 40.8 mW, mutants 26 of 30 and 17 of 20 in control (survivors
2, 13, 15 and 29, and 103 to 105 in control).

On the top, ``--only slack,electrical -j 3`` gave SIGNOFF PARTIAL with slack
42 of 42 (setup +14.2 ps, hold +19.1 ps) and electrical 13 of 13 in 91
minutes, and ``--only lock,design,bench,mutants,coverage -j 4`` (the CI list)
gave SIGNOFF PARTIAL with every check passing: bench 16 of 16, coverage 3 of
3, mutants 26 of 30 and 17 of 20 in control. The top's whole run
(``-j 8 --record``) was started at 05:09 and had printed the checks below
when this record was written; it had not ended, so it gave no verdict and
wrote no figures to ``runs/signoff.csv``.

============ ================================================================
Check        Result in the whole run, until it was left running
============ ================================================================
lock         pass, 2 of 2
size         pass, 2 of 2
structure    pass, 7 of 7
design       pass, 14 of 14
equiv        pass, 6 of 6
bench        pass, 16 of 16
coverage     pass, 3 of 3
rtl          pass, 6 of 6
gatesim      pass, 24 of 24
mutants      pass, 2 of 2
crossings    pass, 12 of 12
============ ================================================================

Placement, the constraint audit (sdc, clocks, constrained, exceptions),
macros, grid, routing, power, ir, drc, lvs, corners and goals had
not printed, so they are unchecked on this top; slack, electrical and
parasitics had not printed either, and passed in the partial run above. The printouts are in
``runs/signoff/resequencer_partial.txt``.

4. Flat timing and port budgets
===============================

``make resequencer-flat-timing`` on the routed databases:

============ ============ ============ ==========================================
View         Setup WNS    Hold WNS     Ends below zero
============ ============ ============ ==========================================
func, SS     +5.0 ps      +29.9 ps     none
func, FF     +228.9 ps    -3.1 ps      ``credit_return`` to the credit counter
shift, SS    -10.7 ps     +29.9 ps     ``scan_out[4]`` and ``scan_out[6]``
shift, FF    +156.2 ps    -3.1 ps      ``credit_return`` to the credit counter
============ ============ ============ ==========================================

The scan outputs end slice 7's chains at the top's south edge, 320 um below
the slice; the layout's own view had them at -22.0 and -16.8 ps in func mode
and its routed repair did not close them. ``credit_return`` has +27.8 ps of
hold against the top's own registers (``make notes-clocks``) and loses it
against the flat view's mean clock arrival over both levels. No ECO was made.

The port budgets' report (``build/resequencer/flat/port_budgets.rst``) fails:
the top's outside delay exceeds the slice's budgets at the merge outputs of
slices 0 and 3 to 7 (worst -77.8 ps at slice 0, ``rd_data[49]``), at the
descriptor data of slice 3 (-20.1 ps), and in shift mode at ``desc_addr`` of
slice 5 (-239.4 ps) and ``scan_in`` of slice 6 (-100.0 ps). The budgets were
derived from the layouts of d6b8aeb, before the merge grew; the integration
notes, section 3.2, give every interface's least margin.

5. Own checks
=============

======================= =====================================================
Check                   Result
======================= =====================================================
Flat timing             fails (section 4)
Scan shift              8 slice and 12 top chains pass
Latency                 5 cycles on every plane, on the RTL and both netlists
                        (``doc/latency_table.rst`` written again)
Four-state              no unknown output after reset
Weak points             3 of 3 pass
Directed fault runs     6 of 8 pass, 2 listed misses (section 1)
Coverage                481 of 485 lines, 376 of 378 branches
Utilization             55.68%, above 54% within one point (miss)
Channels                all 8 channels within the limits
SLVT share              slice 7.93%, top 20.11%
Own drop                slice 0.51% on VDD at the placement of slice 2
                        (listed miss, unchanged); top 1.59% on VDD within 2.0%
======================= =====================================================

The checks ran as separate make invocations on the layouts of 56b19ac.
``make check-layout`` fails on the slice's utilization and on its own drop.

6. Not run
==========

The top's whole sign-off run did not end within the session (section 3),
so the top is not signed off on this layout. No ECO was made for the flat
timing misses (section 4), and the slice was not closed again against budgets
derived from this top (section 4). The protocol models were not brought up to
the changed rules or run. The release (handoff and release runs) was not
made.
