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
``make resequencer-final`` ran at the fixed thread counts. The slice reached
routed GDS in about two minutes, the top in about fifteen (its stages from
18:47 to 19:01 by their databases' times).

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
fails on its listed miss and stops make). Every figure equals run 15's,
section 3: flat timing setup +29.0 ps (func, SS) and +50.9 ps (shift, SS),
hold +13.5 ps (FF), the port budgets pass, the 8 slice and 12 top chains
shift with their lengths and polarities, utilization 53.30%, SLVT 1.47% and
21.18%, the top's own drop 1.66% on VDD within 2.0%, and the slice's own
drop 3.54 mV (0.51%) on VDD in slice 2's placement against 3.50 mV, the
listed miss.

4. The top's whole run
======================

The top's whole run (``signoff run signoff/resequencer.toml --record -j 8``)
started at 19:28 on the rebuilt files, after the slice's whole run had given
SIGNOFF PASS, and is in progress as this record is written.
