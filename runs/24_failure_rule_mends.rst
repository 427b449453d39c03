.. ==========================================================================
.. 24_failure_rule_mends.rst  Layouts after the failure-rule mends
.. ==========================================================================

==================================================================
Run 24: layouts after the failure, rejoin and round-jump mends
==================================================================

The RTL changed for four faults of the failure, rejoin and round-jump rules
(commit ea4270e): a head hidden after a reset, an owed late drop, the failover
proof at a timer's edge, and a forward round jump. The slice was laid out four
times and signed off in a whole run. The top placed and passed its clock tree
on every try but one, but routed only once, with a slice that was later found
faulty. No top layout of the final RTL was finished. Everything ran on 8 threads
with an empty build folder at the start.

1. Slice
========

The first RTL of the forward-jump mend compared every source's old and new
expected rounds and every stored cell with the expected round, which cost three
10-bit subtractions a source. One comparison a source was enough (commit
7159245). Two faults of the layout then came from the phase input. The phase
reaches the slice late in the cycle and its match with the plane number drives
all 54 source selects, and it missed setup by 36.7 ps. The slice now takes that
match one cycle ahead, from the phase at its pins plus one (specification,
section 5.3).

============ ============= ============ ============== ================= ===============
Row          Synthesized   Routed       Utilization,   Setup / hold,     RTL
                                        SLVT           own view (ps)
============ ============= ============ ============== ================= ===============
24a          28,493        34,926       59.05%, 11.88% -9.2 / +5.4       ea4270e
24b          27,237        34,123       58.50%, 14.55% -36.7 / +5.3      before 7159245
24c          --            33,050       58.11%, 9.68%  +31.5 / +5.6      7159245
24           27,359        34,504       58.82%, 13.22% +24.3 / +6.5      7efd4fb
============ ============= ============ ============== ================= ===============

The whole sign-off run of 24c passed every check but two. Gate-level simulation
(of both the synthesized and the routed netlist) and the mutant check's bench on
the RTL as synthesis reads it failed ``long_stall``. In both, cells of a backward
jump inside the synchronization hold were dropped as the old sequence::

    fail synth/test=long_stall: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 8803
        model: source 6 seq 32 (plane 0 round 404) lost; next delivered is seq 33

The RTL bench passed. A probe in the synthesized slice showed the source's
position bit never set by an arriving cell. The in-step flag of the staged
cell was used in the per-source port connections ahead of its declaration.
Verilator and the simulator bound it to the later declaration. The synthesis
front end made an implicit one-bit net there instead, which nothing drives.
The declaration moved up (commit 7efd4fb). The fresh link flag, also used
ahead of its declaration, in a continuous assignment, was bound correctly,
because bit 25 of the link RAM's write data is driven in the netlist. The
simulator now reports no use ahead of a declaration in ``rtl/``.

``signoff run signoff/plane_slice.toml -j 4 --record`` on layout 24 (printout in
``runs/signoff/plane_slice.txt``)::

    PASS  slack        36 of 36 items passed, 1241 s
    PASS  gatesim      24 of 24 items passed, 2779 s
    PASS  drc          3 of 3 items passed, 2664 s
    FAIL  mutants      1 of 2 items passed, 3397 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL plane_slice (not signed off): 27 passed; failed: mutants

Setup slack is +32.0 ps and hold +5.1 ps. Two of the six survivors,
mutants 28 and 30, invert the settle check of the position bit for sources 6
and 44. No bench case made a forward round jump, so the bench could not see
them (section 4).

2. Top
======

The top synthesized to 61,300 cells (59,222 in run 22). The merge gained
the resume-ahead loss term, the resume-ahead skip term and the proof
registers' combined update for each of the 48 sources.

======= ============================================= ====================== =========================
Row     Change                                        Global route           Outcome
======= ============================================= ====================== =========================
24t     none, slice 24c                               995 tracks over        routed clean; own view
                                                                             -56.4 / +20.1 ps
24u     none, slice 24                                failed (GRT-0116),     --
                                                      tightest 164% at the
                                                      notch's corner
24v     mouth blockage up to the notch's corner       passed, 2,796 over     setup -254.0 ps at global
                                                                             route (crossbar registers
                                                                             pushed away)
24w     12 um blockage in the band's inner corner     passed, 829 over       setup -409.0 ps at global
                                                                             route
24x     density 0.62                                  failed, 170% at the    --
                                                      notch's corner
24y     half density above the mouth blockage         failed, 168% at the    --
                                                      mouth
24z     M2 adjustment 0.15 in place of 0.25           failed, 168% at the    --
                                                      notch's corner
======= ============================================= ====================== =========================

The placer's option to take its estimate from the global router gave a
placement identical to 24u's. None of the changes was kept. The flow stands as
in run 22.

On 24t, whose slice is the faulty 24c, the sign-off command's slack check
reached func SS before it was stopped. It found four merge paths from the pick
into ``req_round``, ``sync_source`` and the wait timers' zero flags below zero,
the worst at -5.6 ps. It found no failing ``scan_out`` path, because in func
mode the scan paths through the slices are false paths there. The layout
flow's own view constrains them, and they made its worst slack. Hold, the FF
corner and shift mode were not reached.

3. Checks on the RTL
====================

The seventeen failover runs, the three weak-point runs and the twelve bench runs
pass. ``failures`` passes at seeds 1 to 13 in Verilator and at seeds 6 and 12
in the simulator. ``long_stall``, ``credits``, ``timeout`` and ``core_reset``
pass at seeds 1 to 4 or 5. ``make failover-rules-before`` shows the five new
failover runs failing on the RTL of 6ca7b98.

The fault of the README's open items, which lost four sources' first-round
cells at ``failures`` seed 10, could not be shown again. On the RTL of 1ee09db
with the benches of a30e628, e682c83, 3612846 and 6ca7b98, seed 10 passed in
Verilator, with no random reset and with random resets 1 and 2. Seed 12 passed
in the simulator too. The run 23 record does not give its exact command, so
the fault is not confirmed as mended, only not seen again.

4. Mutant cases
===============

The bench gained forward round jumps in ``long_stall`` and two cases in
``timeout`` (verification, section 6.5). ``signoff run ... --only
lock,design,bench,mutants,coverage`` then gave the counts below. The slice's
draw passes, and the top's misses both bars.

============================== ============ ============ ===========
Draw                           Before       After        Needed
============================== ============ ============ ===========
Slice, all modules             24 of 30     26 of 30     26
Slice, control logic           15 of 20     15 of 20     14
Top, all modules               25 of 30     25 of 30     26
Top, control logic             11 of 20     13 of 20     14
============================== ============ ============ ===========

5. Not run or unchecked
=======================

No top layout of the final RTL exists. Run 22's top layout (RTL of 1ee09db,
flow of 7f14f9e) is the last finished one, and it predates these mends. The
top's whole sign-off run, flat timing, the port budgets, the latency table on
routed netlists, the layout checks and the top's scan shift were not run on any
layout of this run. The latency table of ``doc/latency_table.rst`` is still
run 22's, and so are the layout pictures in ``runs/images``. The RTL latency
check passes.

The protocol models were not brought to the mended rules. A draft followed an
earlier form of them (first-store reports ahead of the expected round without
the proof bit, and an old-sequence rule keyed on a forward move), which the RTL
no longer has, so it was not committed. ``make model`` and ``make
model-mutants`` were not run on the committed models.

The CI targets run here on the final RTL and bench passed: latency and its
fault, four-state, the weak points with their fault and lint, the failover runs
and their lint, the slice's floorplan check, equivalence and scan shift with its
fault, the top's placement check, the early constraint checks of both levels,
``make coverage`` (99.7% of lines, 99.1% of branches) and the slice's sign-off
bench with mutants. The top's sign-off bench fails on its mutant bars, so
``make ci`` fails.
