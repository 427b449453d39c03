.. ==========================================================================
.. 12_release.rst  Release 1.0
.. ==========================================================================

==========================================
Run 12: release 1.0
==========================================

1. Released commit
==================

Release 1.0 is built from commit 054f01e. The commits after it and up to the
one tagged ``v1.0`` change records and documents only: the run records and
table, the layout pictures, the integration notes with their generated pin and
latency tables, the README, this record, the sign-off excerpts, the slice's
figures that this run wrote into ``runs/signoff.csv`` and the top's setup miss
in ``signoff/pending``. The sign-off command reads those last two files; no
other input of a build or of the command changed, so ``v1.0`` rebuilds the
same layouts.

2. What was run
===============

A clean clone of commit 054f01e, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_RECORD=--record``. It built both levels from the
committed files to GDS, ran the sign-off command whole on the slice and then on
the top, each writing its figures into ``runs/signoff.csv``, and then the
project's own checks in turn. ``make handoff`` and ``make handoff-fault`` ran
in the same clone once both levels were routed.

The slice and the top of this run equal those of the work tree on which runs
10 and 11 were measured: the slice's cell report and abstract are identical
byte for byte, as the flow repeats exactly at its fixed thread counts.

3. Verdicts
===========

The sign-off command's verdicts are given below. Excerpts of both runs are in
``runs/signoff``.

============== ================================================================
Level          Verdict
============== ================================================================
plane_slice    SIGNOFF PASS: 28 checks passed; frozen, antenna, rebuilt,
               levels, faults and record not applicable (the record was being
               written)
resequencer    Not reached when the release was landed. Of the checks that
               had reported, every one passed but slack (41 of 42 items):
               setup -3.96 ps in func at SS, from plane_data[377] to
               u_slice_5/link_data[57], one endpoint of 17,061
============== ================================================================

The main figures of each run are listed below.

============================ ================ ================
Figure                       plane_slice      resequencer
============================ ================ ================
Setup slack, worst           +12.5 ps         -4.0 ps
Hold slack, worst            +13.2 ps         +21.9 ps
Synthesized cells            19,823           41,191
Cell area                    3,919.1 um2      8,229 um2 (flow)
Die area                     19,127 um2       582 x 540 um box
Power, sign-off workload     39.3 mW          check passes
Bench output                 512 Gb/s         bench passes
============================ ================ ================

The project's own checks run after the two sign-off runs in ``make signoff``.
In the clean clone they had not all finished when the release was landed. The
same checks had run on the work tree on layouts identical to the release's (the
top's DEF and the slice's abstract compare equal byte for byte), with the
results below.

======================== ================================================= ==========================
Check                    Result                                            Where it ran
======================== ================================================= ==========================
Flat timing              passes: setup +12.6 ps at flip-flops (func, SS),  work tree, run 11
                         +51.9 ps (shift, SS); hold +13.5 ps (FF)
Scan shift               passes: 8 slice and 12 top chains                 work tree, 6947dda
Layout checks            utilization 53.30%, channels and SLVT pass; the   work tree, run 10
                         slice's own drop reads 0.51% (fails, listed)
Latency                  5 cycles on every plane, RTL and both netlists    work tree, 011973e
Four-state               no unknown output after reset                     CI run on 59add1e
Coverage                 100% of lines and branches, 3 exclusions          CI run on 59add1e
======================== ================================================= ==========================

The hand-off views were built and read back in the clean clone: 18 views,
each of the eight read-back checks passing, and ``make handoff-fault`` saw
every spoiled input fail. The manifest names commit 054f01e with
``runs/signoff.csv`` changed by the run.

Neither level was run with ``--release``, whose bars allow nothing open, because the top is not signed off.

4. Open items
=============

The items below stay open with the release. ``signoff/pending`` lists the
first; the others are margins and weaknesses.

- The own drop check of the slice, which feeds it through the vias of the
  top's straps, reads 0.51% on VDD at slice 2 against 0.5% (run 10). The
  sign-off command passes the slice's drop.
- The top's drop on VSS is 1.91% against 2.0%, at the notch's inner corner
  (run 11, section 3).
- The hold buffers of the slice's scan-shift paths (run 10, section 2).
- The weak points found by reasoning in run 09, and the mutant survivors
  argued equivalent in the verification plan, section 6.
