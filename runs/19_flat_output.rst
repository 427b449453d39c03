.. ==========================================================================
.. 19_flat_output.rst  Cell-output allowance and the top laid out again
.. ==========================================================================

=============================================================
Run 19: the cell-output allowance and the top laid out again
=============================================================

Run 18 left one miss of the own checks: flat timing at func SS read
-7.6 ps at the cell output ``out_data[351]``. This run adds an allowance for
it to the top's layout constraints, lays the top out again, and runs the
slice's whole sign-off, the top's slack and electrical checks and the own
checks on commit 8066f8c. The top's whole sign-off run was not started: the
machine had been replaced since run 18, which removed the build folder, and
the 3.6 hours that the run takes did not fit in the time left.

1. Cause and change
===================

The layout's constraints time the cell outputs (``out_valid``, ``out_data``,
``out_source``, ``out_lost``) against the functional mode's 400 ps outside
delay, with the top's own registers as the reference. Flat timing takes the
reference from the mean clock arrival over the slices' registers too, which
lies earlier than over the top's own registers, so a path with +65.5 ps in
the layout's view read -7.6 ps flat (run 18, section 5). The layout's
constraints (``constraints/resequencer_layout.sdc``, section "Cell outputs")
now give those outputs 480 ps of outside delay, 80 ps more, so that the
layout's repair treats them as the flat view does. The functional and shift
constraints that the sign-off command reads are unchanged, and so are the RTL,
the slice and its abstract. The slice's GDS is the same by SHA-256 as in run
18.

2. Top layout
=============

Both levels were built by make from an empty build folder on the replaced
machine at the pinned thread counts.

=================================== ================== ==================
Figure (the layout flow's reports)  Run 18 (808d8c7)   Run 19 (8066f8c)
=================================== ================== ==================
Top cells, routed                   68,428             66,425
Top setup repair cells              18,727             16,490
Top hold repair cells               5,309              5,250
Top SLVT share                      16.06%             17.58%
Top cell area                       8,390.4 um2        8,446.0 um2
Setup WNS, layout constraints       +5.0 ps            -1.2 ps
Hold WNS, layout constraints        +22.4 ps           +22.4 ps
=================================== ================== ==================

The one endpoint below zero in the layout's own view is ``scan_out[5]`` in
func mode, from slice 7's ``scan_out[1]``, which the layout's constraints hold
with 80 ps outside delay for the flat view (run 11, section 1). The functional
constraints put a false path on that output and the shift mode gives it
2,000 ps, so the miss is against the layout's own margin only; flat timing,
which times it through the slice's netlist, passes below.

3. Flat timing
==============

``make resequencer-flat-timing`` on the routed databases:

============ ============ ============ ===================================
View         Setup WNS    Hold WNS     Run 18
============ ============ ============ ===================================
func, SS     +9.4 ps      +35.0 ps     -7.6 ps at ``out_data[351]``
func, FF     +242.3 ps    +8.0 ps      pass
shift, SS    +40.4 ps     +35.0 ps     pass
shift, FF    +170.4 ps    +8.0 ps      pass
============ ============ ============ ===================================

The worst func SS path is now inside the top's merge
(``u_merge.u_inflight.inflight[284]`` to ``u_merge.req_round[1]``); no cell
output is among the ten worst top paths that the report lists. The port
budgets of the eight placements pass; the notes on budgets exceeded by the
outside delay are in the report (``build/resequencer/flat/port_budgets.rst``).

4. Sign-off command
===================

``signoff run signoff/plane_slice.toml -j 8 --record`` gave **SIGNOFF PASS
plane_slice: 28 passed** (printout in ``runs/signoff/plane_slice.txt``):
setup +31.2 ps, hold +12.0 ps, power 39.4 mW, the same figures as run 18 on
the same GDS. Its mutant check caught 26 of 30 and 18 of 20 in control
(survivors 2, 13, 15 and 28, and 103 and 104 in control).

``signoff run signoff/resequencer.toml --only slack,electrical -j 4`` on the
top gave ``SIGNOFF PARTIAL resequencer (not signed off): 2 passed``: slack 42
of 42 items, setup +21.1 ps and hold +21.9 ps; electrical 13 of 13. It took
36 minutes. The top's whole run was not made, so the top has no verdict on
this layout, and the top's rows of ``runs/signoff.csv`` are still those of
run 16's layout: a ``make signoff`` without ``--record`` will compare the new
top's figures with them, and the next whole top run needs ``--record``.

5. Own checks
=============

======================= =====================================================
Check                   Result
======================= =====================================================
Flat timing             pass in all four views (section 3)
Scan shift              8 slice and 12 top chains pass
Latency                 5 cycles on every plane, on the RTL and both netlists
                        (``doc/latency_table.rst`` written again)
Four-state              no unknown output after reset
Weak points             3 of 3 pass
Coverage                431 of 431 lines, 349 of 349 branches
Utilization, channels   53.26%, all 8 channels within the limits
SLVT share              slice 4.08%, top 17.58%
Own drop                slice 0.51% on VDD at the placement of slice 2
                        (listed miss, unchanged); top 1.59% on VDD within 2.0%
======================= =====================================================

``make check-layout`` therefore fails, on the slice's own drop alone, as in
runs 15 to 18. The checks ran as separate make invocations, not through
``make signoff``, because the top's whole run was left out.

6. Further partial checks of the top
====================================

After the above, ``signoff run signoff/resequencer.toml --only
lvs,drc,power,ir,routing -j 8`` ran on the same top with its own output
folder. Power (4 of 4), lvs (7 of 7), ir (2 of 2) and routing (6 of 6)
printed PASS; drc had not finished when this record was written and has no
result here. The printouts are in ``runs/signoff/resequencer_partial.txt``.
The constraint audit (sdc, clocks, constrained, exceptions), drc, the
functional checks (bench, mutants, gatesim, equiv, rtl) and goals have not
been run on this top, so the top is still not signed off.
