.. ==========================================================================
.. 07_flat_timing.rst  Flat timing of both routed levels
.. ==========================================================================

==========================================
Run 07: flat timing of both routed levels
==========================================

1. What was run
===============

``make resequencer-flat-timing`` read the top's and the slice's final netlists
(``6_final.v`` of runs 06 and 05), linked them as one hierarchy, read the top's
SPEF and the slice's SPEF once for each slice instance by ``read_spef -path``,
and timed each mode at SS and at FF in a session of its own, with propagated
clocks and the committed constraints of the top. Both SPEF files come from the
flows' own extraction with the kit's rules. The verdict script fails on a missing
figure or any negative slack. ``make resequencer-flat-timing-fault`` showed it
failing on a report with a setup miss, a report without its hold line and a
session without the top's SPEF.

In the functional mode, two exceptions of the top's constraints name the slices'
pins as endpoints (the scan inputs, false, and the descriptor address, two
cycles). Read flat, those pins are hierarchical, so the script adds the same
exceptions through them.

2. Results
==========

The table gives the worst slack of each session.

======= ======== =========== ========== =====================
Mode    Corner   Setup WNS   Hold WNS   Ends missing
======= ======== =========== ========== =====================
func    SS       +34.5 ps    +35.3 ps   0
func    FF       +235.8 ps   +13.5 ps   0
shift   SS       +73.9 ps    +35.3 ps   0
shift   FF       +221.3 ps   +13.5 ps   0
======= ======== =========== ========== =====================

The worst stage across the slices' edges is the plane link of plane 5 at SS
(+59.5 ps setup) and of plane 6 at FF (+39.4 ps hold); the report of each session
lists every plane and stage.

3. Earlier pass
===============

On the layout of run 06e the same script found three faults, all fixed before
this run:

- the descriptor-address multicycle path read as single-cycle flat, -342.3 ps,
  until the script passed the exception through the hierarchical pins;
- the slice chains' scan outputs -173.7 ps in shift mode at SS, since the flow
  never timed them (the top now times them at the shift budget);
- hold at slice 6's link registers -2.1 ps at FF, against the slices' own views
  (the top now repairs hold to 20 ps).

4. Not checked here
===================

The slices' SRAM models have one typical view, which serves both corners with
the derates of the constraints. Crosstalk is not part of the extraction.
