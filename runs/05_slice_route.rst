.. ==========================================================================
.. 05_slice_route.rst  Clock tree, routing and sign-off of the slice
.. ==========================================================================

=====================================================
Run 05: clock tree, routing and sign-off of the slice
=====================================================

1. What was run
===============

The slice was taken from placement to routed GDS by the stages of
``make plane_slice-final`` (clock tree, global route, detailed route, routed
repair, fillers, extraction, GDS merge) at eight threads, with SS and FF loaded
for repair, and its views were written by ``make plane_slice-abstract``. The
whole sign-off command then ran on it with ``--record`` (``signoff run
signoff/plane_slice.toml``), on the layout of commit fba0399. Runs 05a to 05d
are the earlier passes that decided the fixes in section 3.

2. Results
==========

The stage figures come from each stage's report in ``build/plane_slice`` and
the sign-off figures from the run's ``report.json`` (recorded in
``runs/signoff.csv``).

====================================== ============= ============= ============= =============
Figure                                 Placement     Clock tree    Global route  Routed, final
====================================== ============= ============= ============= =============
Standard cells                         22,366        26,234        26,821        27,606
Utilization (cells, taps, macros)      55.8%         58.1%         58.4%         58.7%
Setup WNS at SS (flow)                 +51.2 ps      +34.9 ps      +31.1 ps      +35.4 ps
Hold WNS, SS and FF (flow)             +26.2 ps      +12.0 ps      +12.1 ps      +13.5 ps
Overflow / router violations           --            --            3 tracks      0
====================================== ============= ============= ============= =============

The clock tree has 216.6 to 232.4 ps of latency and 15.8 ps of skew at SS. The
sign-off run read the layout as below.

================================ ===========================================
Sign-off figure                  Value
================================ ===========================================
Setup slack, worst mode/corner   +35.2 ps
Hold slack, worst mode/corner    +12.3 ps
Power (workload, TT)             39.6 mW
Signal wire length               242,094 um
Cell area                        4,056.9 um2
Check that fails                 ir
================================ ===========================================

Every other check passed: gate simulation (24 runs), equivalence, the register
check, structure, crossings, placement, macros, grid, routing, DRC, LVS by the
metal trace, parasitics, corners, slack in both modes at every corner, clocks,
electrical, the constraint checks, coverage and the bench. The one miss is ir:
1.37% on VDD and 1.24% on VSS against 0.5%, both at the descriptor file's feed
point (4.18, 13.92) um. The worst standard cell drops 2.65 mV (0.38%). The
project's own drop check reads 12.35 mV (1.76%) at the same macro, with a static
power estimate.

3. Diagnosis and fixes
======================

- Run 05a, the first clock tree, missed setup by 18.0 ps on the 48 one-hot
  select registers, from ``plane_id`` and ``phase`` through the match, the
  source mux and the decode. The RTL now decodes each candidate first and lets
  the match drive only the last mux (commit ae115b3). Global route then met by
  +16.9 ps.
- Run 05a also clocked the cell buffers from a gated leaf: the SRAM clock pins,
  taken off the tree builder and hung on the nearest flip-flop's leaf, found a
  flip-flop behind a clock gate. The power workload on the final netlist then
  failed (``out_data differs from the cell sent``) and the equivalence checks
  flagged six macro clock inputs. Each SRAM now takes the leaf of a flip-flop
  that shared its clock net before the tree was built.
- Run 05b showed 18 scan-enable pins at 0.398 ns of slew and a shift-mode hold
  miss of 7.0 ps at FF from ``scan_in[1]``. The layout flow now reads
  ``constraints/plane_slice_layout.sdc`` after the functional constraints: it
  frees ``scan_en`` and ``test_mode``, gives the scan data the shift mode's
  zero hold budget and limits fanout to 24. Both checks passed from run 05c on.
- Gate simulation of the top with the slice's netlist failed at the first edge
  under random and all-ones start states, on the assertion that the
  descriptor address is held during a read. The reset synchronizer's plain
  flip-flops can read deasserted for two edges after power-up, so the
  assertion is now armed by the first reset (commit e21723e); the 24 runs then
  passed.
- Run 05d showed 75.2 ps of clock slew at TT on 17 of 5,172 clock pins, against
  60 ps, on the leaves that also carried an SRAM clock pin. Each SRAM now hangs
  on the input of that leaf's buffer, one level up (commit fba0399); the clock
  check then passed, and routed setup rose from +19.2 to +35.4 ps.
- The drop at the descriptor file is open. The register file is 8.36 um wide
  and one M5 strap pair crosses it, so its current enters through few vias. A
  denser M5 grid over the macros, tried for it, took M5 pin slots from the south
  edge and the floorplan refused it (``622 south slots for 722 pins``), so it was
  undone. Moving the register file off the pin edge, or M5 straps placed between
  its pins, is the next step.

4. Not checked here
===================

The flow's own timing report uses one extraction rule set for both corners,
as the kit has one. Hold in the slice was read alone; the flat timing across
both levels is in run 07.
