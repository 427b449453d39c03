.. ==========================================================================
.. 16_replaced_machine.rst  Rebuild on a replaced machine, whole top run
.. ==========================================================================

=====================================================================
Run 16: the rebuild on a replaced machine and the top's whole run
=====================================================================

The top's whole sign-off run of run 15 was ended by a machine stop, and the
machine that followed had an empty build folder. Both levels were built
again from the committed files, and both whole sign-off runs ran on them.

1. Rebuild from the committed files
===================================

``build/`` was linked to an empty folder, and ``make plane_slice-final`` and
``make resequencer-final`` ran at the fixed thread counts. The slice went from synthesis to routed GDS
in under two minutes, and the top's stages took about five minutes of work
by their databases' times: floorplan and placement from 18:47 to 18:48, and
the clock tree to GDS from 18:57 to 19:01, after the stop described below.

The build from an empty folder found two faults in the make rules, both
fixed in the rules alone:

* ``make resequencer-final`` stopped at the top's clock tree stage, whose
  content stamp reads the slice's fast timing view, which no rule had yet
  built (``make signoff`` builds it earlier, which is why run 12's clean
  clone did not meet this). The stamp's rule now lists both of the slice's
  timing views that it reads (commit 69187b9). The stamp's content did not
  change.
* The first whole top run on the rebuilt files stopped its drop check at
  the typical corner, for want of the slice's typical timing view, which
  ``make resequencer-final`` does not need for the layout. That run was
  stopped after 10 minutes and started again once the view was built; the
  target now builds the slice's views at every corner (commit aa90a9f).

The rebuilt files equal those that run 15 judged, by SHA-256:

========================================= ==================
File                                      SHA-256, first 8
========================================= ==================
``build/plane_slice/final/6_final.def``   2d36330c
``build/plane_slice/final/6_final.gds``   bdd414e3
``build/resequencer/final/6_final.gds``   3103979e
========================================= ==================

2. Slice
========

The slice's whole run (``signoff run signoff/plane_slice.toml -j 6``) gave
SIGNOFF PASS, 29 checks passed and record 16 of 16, with the figures of runs
12, 14 and 15: setup +12.5 ps, hold +13.2 ps, 39.3 mW at TT. Its release run
(``signoff run signoff/plane_slice.toml --release -j 4 --out
build/signoff/plane_slice-release``), which holds every release bar and
allows no open item, also gave SIGNOFF PASS with 29 checks passed, in 27
minutes beside the top's run. Its printout is in
``runs/signoff/plane_slice_release.txt``.

3. Own checks
=============

The own checks ran again on the rebuilt layouts (``make
resequencer-flat-timing scan-shift check-layout``, then ``make latency
latency-netlist latency-table four-state coverage``, since check-layout
fails on its listed miss and stops make). The figures read equal run 15's,
section 3: flat timing setup +29.0 ps (func, SS) and +50.9 ps (shift, SS),
hold +13.5 ps (FF), the port budgets pass, the 8 slice and 12 top chains
shift with their lengths and polarities, utilization 53.30%, SLVT 1.47% and
21.18%, the top's own drop 1.66% on VDD within 2.0%, and the slice's own
drop 3.54 mV (0.51%) on VDD in slice 2's placement against 3.50 mV, the
listed miss. Coverage reads 428 of 428 lines and 349 of 349 branches, every
plane's latency is 5 cycles on the RTL and both netlists, and the four-state
run shows no unknown output after reset.

``make handoff`` built the 18 views from the rebuilt files and read each
back, and ``make handoff-fault`` failed as expected on every bad input. The
CI script, run with an empty home folder in a clean clone of commit f7a04a3,
passed in 17 minutes.

4. The top's whole run
======================

The top's whole run (``signoff run signoff/resequencer.toml --record -j 8``)
started at 19:28 on the rebuilt files, after the slice's whole run had given
SIGNOFF PASS. The checks,
as the run printed them, with figures read from its reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, ``ir/NET.log`` and
``ir/NET.voltage.csv``):

============ ======== =====================================================================
Check        Verdict  Figure or note
============ ======== =====================================================================
slack        Pass     42 of 42; setup +34.7 ps (func, SS), +100.6 ps (shift, SS); hold
                      +21.8 ps (func and shift, FF); as in run 15
electrical   Pass     13 of 13: 0 ports meet logic with no buffer or pad between; worst
                      slew 0.283 ns against 0.32 ns, worst load 11.2 fF against 23.04 fF
drc          Pass     3 of 3, after 5,356 s; 649 of the die's 3,245 windows; no marker in
                      a judged rule, 608,820 in the 14 rules that stock blocks break too
ir           Pass     VDD 1.21% (8.46 mV) at (286.3, 317.3) um; VSS 1.63% (11.43 mV) at
                      (289.6, 318.1) um; as in run 15
lvs          Pass     7 of 7
mutants      Pass     2 of 2; survivors 13, 16 and 19 of the draw of all modules and 107
                      of the control draw
others       Pass     lock, size, structure, design, equiv, bench, coverage, placement,
                      rtl, gatesim, crossings, power, parasitics, corners, grid and macros
sdc, clocks, Pass     21, 16, 19 and 3 items, after 12,521 s: the constraint audit of both
constrained,          modes ended within the patience of 6. Port skew of clk_core 38.5 ps
exceptions            at SS against 50 ps in func
routing      Pass     6 of 6, after 13,155 s: 0 violations, 0 opens of 70,343 signal nets,
                      0 shorts
levels       Pass     1 of 1: it read ``build/signoff/plane_slice-release/report.json``,
                      the slice's release run on the same files, which says PASS
goals        Pass     3 of 3: 512 Gb/s; die area 314,280 um2 within 313,900 to 314,300
power        Pass     339.7 mW at TT, 314.5 mW of it the eight slices at 39.32 mW each and
                      25.2 mW the top's own (estimates: typical-only SRAM models)
record       N/A      16 figures written to ``runs/signoff.csv``, not compared
============ ======== =====================================================================

The run ended at 23:08 after 219 minutes with **SIGNOFF PASS resequencer: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record**. It is the
top's first whole run to pass. Its printout is in
``runs/signoff/resequencer.txt``; its figures replaced run 14's top rows in
``runs/signoff.csv``.

The levels check took the newer of the slice's two reports, that of the
release run; both runs judged the same files and gave SIGNOFF PASS. The top's
release run (``--release``) was not run; it would take as long as this one.

The worst drop nodes lie in a small spot: the 291 nodes of VSS above 1.5%
all lie within x = 283.4 to 290.9 um and y = 316.4 to 319.1 um, among the
output buffers at the notch's west edge just below the north row, and the
five worst nodes of VDD lie at y = 317.25 um between x = 285.9 and 286.6 um.

5. Reviews with other draws
===========================

The sign-off command's ``--seed`` draws other sampled windows and mutants,
for a review; these runs are no sign-off.

* ``signoff run signoff/resequencer.toml --only drc --seed 2 -j 4 --out
  build/signoff/resequencer-drc-seed2``, beside the whole run: PASS, 3 of 3
  items, after 6,687 s. The deck ran on another draw of 649 of the 3,245
  windows and found no marker in a judged rule (605,952 in the stock
  rules). How far the two draws overlap was not read; at most 1,298 of the
  3,245 windows have been checked.
* ``signoff run signoff/resequencer.toml --only mutants --seed 2 -j 8`` and
  the same for the slice with ``-j 4``, each with its own ``--out``, after the
  whole runs: both **FAIL**. The top's bench caught 23 of another draw of 30
  mutants of all modules (76.7%, one more proved equivalent) against the bar
  of 85%, the slice's bench 24 of 30 (80%). The survivors of the draw of all
  modules:

  - top: ``merge_pick`` (an inverted bit of ``open_high``), ``source_state``
    (slice 1's reset of ``tail_round`` stuck off), ``purge_control``
    (``!head_behind`` inverted in ``purge_read``), ``round_robin_arbiter``
    (bit 42 of ``after_last`` inverted), ``inflight_mask`` (``inflight[216]``
    stuck at 0), ``descriptor_access`` (``enqueue`` stuck at 1 in the write
    enable), ``output_stage`` (``!slot_forced`` stuck at 1 in ``benign_gap``);
  - slice: ``find_first`` (a ``found`` node stuck at 0), ``link_ram`` (the
    macro's enable stuck at 1), ``source_state`` (a reset constant bit of
    ``tail_address``), ``plane_slice`` (the clear of ``left_behind`` stuck
    off; ``purge_candidate`` stuck at 1 in ``rejoin_owed``; a reset bit of
    ``request_source``).

  The control draws left 4 survivors at each level. The bench's mutant
  score on the sign-off's own draw (27 of 30 at each level) therefore does
  not hold for other draws; these survivors need better tests, which were
  not written in this run. The list is in ``mutants/mutants.csv`` of each
  run's folder, which is not kept.
