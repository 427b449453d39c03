.. ==========================================================================
.. 06_top_route.rst  Clock trees, routing and sign-off of the top
.. ==========================================================================

====================================================
Run 06: clock trees, routing and sign-off of the top
====================================================

1. What was run
===============

The top was taken from placement to routed GDS by ``make resequencer-final``
(clock trees balanced against the slices' views, repair, global route, detailed
route, routed repair, fillers, extraction and the GDS with the eight slices
merged) at eight threads, on the slice views of run 05. Runs 06a to 06e are the
passes that failed and decided the fixes in section 3; run 06 is the layout of
commit ddeed26. The whole sign-off command then ran on it (section 2).

2. Results
==========

The stage figures come from each stage's report in ``build/resequencer``.

====================================== ============= ============= =============
Figure                                 Clock tree    Global route  Routed, final
====================================== ============= ============= =============
Standard cells                         --            59,585        61,412
SLVT share of cells                    --            12.1%         11.8%
Setup WNS at SS (flow)                 -0.0 ps       +15.0 ps      +34.5 ps
Hold WNS, SS and FF (flow)             +20.0 ps      +20.0 ps      +22.5 ps
Overflow / router violations           --            25 tracks     0
====================================== ============= ============= =============

The core clock's tree reaches the slices' clock pins at 150 to 250 ps and the
top's registers at up to 555 ps at SS, which balances the slices' own 217 to 232 ps
of insertion delay. The register clock's tree has 5.8 ps of skew. Signal wire
length is 1,582,723 um. The sign-off figures are in section 4.

3. Diagnosis and fixes
======================

- 06a: the first global route overflowed by 117,588 tracks. The congestion map
  (binned from the router's report) put it at the elbow, where the merge had been
  placed as a dense blob at a density of 0.6. Placement is now routability-driven
  at 0.4.
- 06b: the clock tree reached 1,218 ps of latency and 1,648 ps of slew at the
  loss counters, whose clock and repair buffers the legalizer kept out of the
  ninth slot's region and placed in a channel across slice 7. The region is now
  dropped after placement. The same run built no buffer tree for ``scan_en``
  (2.4 ns to the scan enables), which the fanout limit of the layout-only
  constraints now causes.
- 06c: repair at global route added 39,107 buffers in 34,671 nets against the
  crosstalk of wires into and over the slices, which no limit asks for, and
  overflowed again; with the tool's cures off it added 144. Lower global-route
  adjustments on the top (0.25 on M2, 0.15 on M3, 0.1 above) then left one
  crowded gcell edge.
- 06d: detailed routing stopped at 24,034 violations, nearly all at the slices'
  band-facing edges (y = 220 and 320 um). The slice abstract was one obstruction
  per layer, which covered the pins and the slice's M5 strap ends 23 nm past its
  edge, so that every wire to a pin was a short. The abstract now keeps the real
  shapes within 0.5 um of the edges, and an M6 strip along each pin edge keeps
  the router on M5 there until routing is done.
- 06e: what remained were 1,042 markers between the notch-edge pins and the
  notch, which the router treats as an obstruction; those pins now end 96 nm
  inside the outline, and the route closed with no marker.
- The flat timing of 06e (run 07, section 3) found the slice chains' scan outputs 173.7 ps
  short in shift mode and 2.1 ps of hold missing at slice 6's link registers at
  FF. The flow now times the chains at the shift mode's budget and repairs hold to
  20 ps.

4. Sign-off
===========

The whole sign-off command ran on the layout of commit ddeed26 with ``--record``
(excerpt in ``runs/signoff/resequencer.txt``). The checks below had reported
when this record was written.

=================================== ===============================================
Check                               Result
=================================== ===============================================
lock, size, design, bench           pass
gatesim                             pass, 24 runs on both netlists
equiv, rtl, structure, crossings    pass
placement, macros, grid, lvs, drc   pass
parasitics, corners, slack          pass in both modes at SS, TT and FF: setup
                                    +43.2 ps (func, SS), hold +21.9 ps (FF)
sdc, constrained, exceptions        not reported when this record was written
power                               pass (workload at TT)
mutants                             25 of 30 caught, against 26 (miss)
electrical                          6 ports meet logic with no buffer (miss)
routing, ir, clocks, levels, record  not reported when this record was written
=================================== ===============================================

The ports without a buffer are ``credit_return``, ``rst_reg_n`` and the lockup
latches at ``scan_out[0]`` to ``[3]``, which repair had left bare because each
stands next to its pin. Placement now buffers every port (commit 8ae23c7). The
routed top with the buffers met the flow's timing at +10.7 ps setup and
+22.5 ps hold with no router violation; a whole sign-off run of it is still to
come.
