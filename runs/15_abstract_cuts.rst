.. ==========================================================================
.. 15_abstract_cuts.rst  Slice abstract with pin metal and via cuts
.. ==========================================================================

=====================================================================
Run 15: the slice abstract with the pins' metal and the edge via cuts
=====================================================================

The top was laid out again from commit 3d25353 on a new slice abstract, to
clear the drc miss of run 14 at its cause. The slice is the layout of run 10,
unchanged: its final DEF has the SHA-256 that the sign-off runs of runs 12 and
14 judged. Both whole sign-off runs started on commit a0bb3c0, whose layouts
equal those of 3d25353; the top's was ended by a machine stop before its last
checks (section 4) and was repeated in run 16.

1. Abstract
===========

1.1 Cause
---------

Run 14, section 4, found 18 drc markers behind slice pins in the merged top.
The slice's abstract cut every obstruction that touched a signal pin back
72 nm from the pin, which removed the pin's own M5 wire and via landing, and
the layout tool's abstract writes no via layer. The top's router therefore saw
free room behind each pin and put other nets' V4 cuts 24 nm from the slice's.
A trial that moved the touching obstructions into the pins' ports cleared the
M5 markers but left 24 V4 markers.

1.2 Change
----------

Both halves of the cause were removed together:

* ``abstract_pins.py`` now writes each obstruction that touches a signal pin
  on its layer into that pin's port (787 rectangles for 788 pin shapes), as
  the trial of run 14 did. The metal is the pin's own net, so the top may join
  it and other nets keep their spacing to it.
* ``abstract_cuts.py`` (new) adds every via cut of the slice's GDS that
  reaches within 1.0 um of an edge, twice the abstract's 0.5 um edge detail,
  as an obstruction on its via layer: 17,260 V1, 2,370 V2, 1,434 V3, 2,852
  V4 and 419 V5 cuts. It reads the GDS layer of each via layer from the
  kit's LEF/DEF layer map, and fails if the GDS and the abstract differ in
  size by more than 0.1 um or if no V4 cut is found.

The hand-off GDS check compared every LEF pin rectangle with a GDS pin shape
and failed on the 720 rectangles of the pins' own metal. A rectangle that is
no pin shape now passes only where it lies on the GDS's metal of its layer and
joins one of the pin's matched shapes, and every GDS pin shape must still be
matched. ``make handoff-fault`` shows it failing on a moved pin (two shapes:
the pin and its metal, now detached) and on moved pin metal alone (one shape).

1.3 Layout
----------

The top's stages from the floorplan on ran again on the new abstract, at the
fixed eight threads. The detailed router ended with 0 violations; it set
aside 10 markers among cells, supplies and blockages, the first a short on
M6, which the sign-off routing check judges. The layout's own timing after
the routed repair:

* every functional endpoint at +8.4 ps or more (``u_slice_4/link_data[43]``),
  hold +22.4 ps;
* the eight slice chains at the scan outputs at -33.4 ps. The layout times
  these paths at 1 GHz with 80 ps of outside delay, which sign-off does not:
  its functional mode leaves them to shift mode (the constraints, section on
  scan ports). Flat timing reads them at +50.9 ps in shift mode (section 3).

The top has 64,747 routed cells (67,169 in run 14): 43,127 from synthesis,
15,148 from setup repair, 4,405 hold buffers, 1,059 port buffers, 975 clock
tree cells, 29 tie cells and 4 scan lockups.

2. Dateless GDS
===============

A make run of the flat timing with ``PNR_THREADS=4`` on the command line laid
both levels out again at four threads, since the thread count is part of
every stage's content stamp. A whole top run started at 13:30 on those files
was stopped after its first checks. Both levels were then built again at the
fixed eight threads: the slice's DEF again had the SHA-256 that run 14
judged, and the top's timing summary was that of the first build. The slice's
GDS, however, differed from the one run 14 judged, by the dates that the GDS
writer stamps into the file, and the top's levels check needs the slice's
sign-off run on the same GDS.

``flow/common/gds_plain.py`` now rewrites each merged GDS without dates and
reads it back. The slice's GDS built twice from its DEF gave the same SHA-256
both times, and so did the top's. The slice's whole run was repeated on the
dateless GDS before the top's (section 4).

3. Own checks on the final layouts
==================================

============================ ==================================================== ========
Check                        Result                                               Verdict
============================ ==================================================== ========
Flat timing, func at SS      setup +29.0 ps, hold +33.6 ps, 0 ends missing        Pass
Flat timing, func at FF      setup +237.1 ps, hold +13.5 ps                       Pass
Flat timing, shift at SS     setup +50.9 ps, hold +33.6 ps                        Pass
Flat timing, shift at FF     setup +196.0 ps, hold +13.5 ps                       Pass
Port budgets, 8 placements   no negative flat slack through any slice port        Pass
Scan shift                   8 slice and 12 top chains, lengths as in run 11      Pass
Grant-to-output latency      5 cycles on every plane, RTL and both netlists       Pass
Four-state                   no unknown output after reset                        Pass
Coverage, all runs           lines 428 of 428, branches 349 of 349 (90% needed)   Pass
Utilization, channels, SLVT  53.30%; 8 channels within limits; SLVT 1.47% and     Pass
                             21.18%
Static drop, top             1.66% VDD, 1.39% VSS (estimate)                      Pass
Static drop, slice           0.51% VDD at slice 2's placement (estimate)          Miss,
                                                                                  listed
Hand-off views               18 views; every read-back and GDS check passes;      Pass
                             every failure demonstration fails as expected
============================ ==================================================== ========

The top's own drop check moved from 1.36% to 1.66% on VDD, with the worst
terminal now at a clock leaf buffer in the band at (161.5, 315.6) um; on VSS
it reads 1.39% at (192.0, 284.6) um. The own check draws the timer's static
power estimate and feeds the grid from the bumps, so it moves with the
placement; its margin to 2.0% is 0.34% here.

The port budget notes are of the same kind as in run 14, smaller: the plane
link of slice 6 exceeds its setup budget by 2.7 ps, and the merge outputs of
slices 1, 2 and 7 fall short of their hold budget by up to 31.1 ps, while the
flat slack through every slice port stays positive (integration notes,
section 3.2).

The ten worst paths of each level from the func sessions, with the launch and
capture clock latencies in ps (``build/resequencer/flat/flat_func_ss.rpt`` and
``flat_func_ff.rpt``):

::

    Worst setup paths at the top (func, SS)
    rank    slack   launch  capture  startpoint -> endpoint
       1     29.3    586.6    528.2  u_merge.slot_source_pipe[26] -> u_merge.skippable[354]
       2     46.3    593.4    528.8  u_merge.plane_enable[5][1] -> u_merge.loss_held[43]
       3     52.4     port    503.2  plane_data[299] -> u_slice_4/u_link_receiver.beat_data[43]
       4     53.0     port    497.3  plane_data[425] -> u_slice_6/u_link_receiver.beat_data[41]
       5     53.8    587.9    495.2  u_output_stage.out_data[505] -> out_data[505]
       6     55.0     port    503.3  plane_data[312] -> u_slice_4/u_link_receiver.beat_data[56]
       7     55.6     port    496.2  plane_data[440] -> u_slice_6/u_link_receiver.beat_data[56]
       8     55.8     port    493.3  plane_data[122] -> u_slice_1/u_link_receiver.beat_data[58]
       9     56.4     port    496.5  plane_data[434] -> u_slice_6/u_link_receiver.beat_data[50]
      10     56.8     port    495.7  plane_data[433] -> u_slice_6/u_link_receiver.beat_data[49]

    Worst setup paths inside one slice (func, SS)
       1-8   29.0    562 to 574  490 to 501  u_slice_N/u_liveness_timer.count[0] -> link_failed, N = 0 to 7
       9     35.0    570.4    495.0  u_slice_0/gen_source[17].u_source_state.queue_valid -> resync_round[2]
      10     35.0    570.4    495.1  u_slice_1/gen_source[17].u_source_state.queue_valid -> resync_round[2]

    Worst hold paths inside one slice (func, FF)
       1-8   13.5    316 to 328  362 to 375  u_slice_N/u_read_port.rd_data[55] -> rd_data[67]/SI, N = 0 to 7
       9     13.7    318.2    364.4  u_slice_0/u_read_port.rd_data[256] -> rd_data[257]/SI
      10     13.7    318.2    364.4  u_slice_1/u_read_port.rd_data[256] -> rd_data[257]/SI

    Worst hold paths at the top (func, FF)
       1     22.4    130.2    149.2  u_register_port.reg_rdata[19] -> reg_rdata[25]/SI (clk_reg)
       2     22.5    133.8    153.1  u_settings_crossing.bundle_plane_timeout[12] -> [9]/SI (clk_reg)
       3     22.6    321.0    363.6  u_merge.event_kind[8] -> u_merge.event_round[41]/SI
       4     22.6    130.7    150.3  u_register_port.reg_rdata[30] -> u_read_crossing.launch_address[4]/SI (clk_reg)
       5     22.6    316.8    359.8  u_merge.current_onward[88] -> u_merge.ready_matrix[203]/SI
       6     22.6    315.1    358.1  u_merge.skippable[204] -> u_merge.u_inflight.inflight[204]/SI
       7     22.6    312.6    355.3  u_merge.skippable[74] -> u_merge.ready_matrix[105]/SI
       8     22.7    317.1    360.5  u_merge.current_round[8][8] -> u_merge.synchronized[15]/SI
       9     22.7    314.6    357.2  u_merge.group_passed_held[0][5] -> group_passed_held[0][3]/SI
      10     22.7    315.6    358.4  u_merge.current_onward[168] -> current_onward[169]/SI

4. Whole sign-off runs
======================

The slice's whole run (``signoff run signoff/plane_slice.toml -j 8``) on the
dateless GDS gave SIGNOFF PASS with the figures of runs 12 and 14: setup
+12.5 ps, hold +13.2 ps, 39.3 mW; its record check passed 16 of 16.

The top's whole run (``signoff run signoff/resequencer.toml --record -j 8``)
started on commit a0bb3c0 once the slice's run had ended, and read the slice's
report of that run for its levels check. The checks, as the run printed them,
with figures read from its reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, ``ir/NET.log`` and ``ir/NET.voltage.csv``, ``drc/violations.txt``):

============ ======== =====================================================================
Check        Verdict  Figure or note
============ ======== =====================================================================
slack        Pass     42 of 42; setup +34.7 ps (func, SS), +100.6 ps (shift, SS); hold
                      +21.8 ps (FF); against +2.1, +129.9 and +21.9 ps in run 14
drc          Pass     3 of 3, after 6,607 s. The deck ran on 649 of the die's 3,245
                      windows, as in run 14. No marker in a judged rule; the 608,820
                      markers of the 14 rules that stock blocks break too are not judged.
                      Those markers lie along both band-facing slice edges over most of
                      their length (y = 219 to 221.5 um and 319 to 321.5 um), so the
                      sample covered the edges where run 14 found its 18 markers
ir           Pass     VDD 1.21% (8.46 mV) at (286.3, 317.3) um; VSS 1.63% (11.43 mV) at
                      (289.6, 318.1) um; against 1.21% and 1.80% in run 14. Both worst
                      nodes stay among the output buffers at the notch's west edge
lvs          Pass     7 of 7
mutants      Pass     2 of 2; survivors 13, 16 and 19 of the draw of all modules and 107
                      of the control draw, those of the verification plan, section 6
others       Pass     lock, size, structure, design, equiv, bench, coverage, rtl, gatesim,
                      crossings, placement, parasitics, corners, power, grid and macros
============ ======== =====================================================================

The constraint audit of func at SS, which the sdc, clocks, constrained and
exceptions checks share, ended after 87 minutes, within the patience of 6.
The audit of shift at SS was still running when the log was last read, at
18:10, 246 minutes after the start. The machine then stopped, which ended the
run and emptied the build folder: the checks routing, electrical, sdc,
clocks, constrained, exceptions, levels, goals and record were never printed,
and the run has no verdict and no report. The whole run was repeated on a
replaced machine from the committed files (run 16).
