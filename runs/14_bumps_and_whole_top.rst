.. ==========================================================================
.. 14_bumps_and_whole_top.rst  Bump grid from the outline, whole runs
.. ==========================================================================

===========================================================
Run 14: bump grid from the outline, and whole sign-off runs
===========================================================

The top was laid out again from commit 3d2cabb, with 30 ps more outside delay
on the plane inputs in the layout's constraints (run 13). The layout equals
run 13's trial layout: both final DEFs have the same MD5 sum. The slice is
the layout of run 10, unchanged since.

1. Bump grid
============

1.1 Cause
---------

The bump list was typed for the 80 um slice outline, where a VSS column stood
8.3 um west of the notch. At the frozen outline the notch's west edge lies at
x = 291 um. The VDD column at x = 286.7 um then fell inside the 8 um pad
clearance and was dropped above the notch's corner, and the nearest VSS column
stood at x = 261.7 um. The output stage along the notch's west edge was fed
from 54 um on VDD and 29 um on VSS, and the sign-off analysis of run 11 found
the worst node of both nets there: VDD 1.45% at (286.6, 316.7) um and VSS
1.91% at (290.4, 317.0) um.

1.2 Change
----------

``flow/checks/bumps.py`` now chooses both grids from the layout's outline and
straps. Of the origins on each rail's M8 and M9 straps, those qualify that
give each rail a column within 25 um west of the notch's west edge and VSS a
row within 10 um below the notch's south edge, with bumps of the two rails at
least 25 um apart. Of these, the pattern with the smallest coverage radius
(the longest distance from a point of the outline to a bump of its rail, on a
3 um sample grid) is taken. The pitch stays 50 um on each rail.

============ ==================== =========== ================== ======================
Pattern      First bump (um)      Bumps       Coverage radius    Nearest column west of
                                              (um)               the notch's west edge
============ ==================== =========== ================== ======================
Before, VDD  (36.7, 36.7)         80          71.8               54.3 um
Before, VSS  (11.7, 11.7)         102         36.5               29.3 um
After, VDD   (16.7, 36.7)         90          56.0               24.3 um
After, VSS   (21.7, 11.7)         102         35.4               19.3 um
============ ==================== =========== ================== ======================

The radii of the pattern before come from the script's own grid and radius
functions, called with the old origins. The commit message of the change
gives 76.1 and 40.7 um for them, from a first sampling that counted points on
the outline's edges; 71.8 and 36.5 um are the figures of the script's
sampling. The nearest bumps of the two rails are now
25.5 um apart, against 35.4 um before.

Three patterns were first compared with the project's own drop check on this
layout, which does not reproduce the sign-off analysis's VSS hot spot (it read
1.09% at the notch's corner where sign-off read 1.91%): the pattern before,
VSS anchored 9.3 um from the notch with VDD 25 um off in both axes, and both
rails paired 5 um apart next to the notch. All three read 1.37 to 1.38% on VDD
and 1.07 to 1.09% on VSS, so the own check could not rank them; the choice
rests on the coverage radius and on where sign-off placed the worst nodes.

The failure demonstration of ``make power-sources`` moved every strap 5 um
east. Since the bumps now follow the straps, that input no longer fails, and
the demonstration drops the VDD M9 straps west of x = 200 um instead, which
leaves the chosen bumps there on no strap.

2. Own checks on the final layouts
==================================

============================ ==================================================== ========
Check                        Result                                               Verdict
============================ ==================================================== ========
Flat timing, func at SS      setup +11.3 ps, hold +33.6 ps, 0 ends missing        Pass
Flat timing, func at FF      setup +227.1 ps, hold +13.5 ps                       Pass
Flat timing, shift at SS     setup +59.6 ps, hold +33.6 ps                        Pass
Flat timing, shift at FF     setup +207.9 ps, hold +13.5 ps                       Pass
Port budgets, 8 placements   no negative flat slack through any slice port        Pass
Scan shift                   8 slice and 12 top chains, lengths as in run 11      Pass
Grant-to-output latency      5 cycles on every plane, RTL and both netlists       Pass
Four-state                   no unknown output after reset                        Pass
Utilization, channels, SLVT  53.30%; 10.020 um channels; SLVT 1.47% and 14.34%    Pass
Static drop, top             1.36% VDD, 1.10% VSS (estimate)                      Pass
Static drop, slice           0.51% VDD at slice 2's placement (estimate)          Miss,
                                                                                  listed
============================ ==================================================== ========

The port budget notes of the flat timing are the same kind as in run 11: the
top spends more than the slice's budget outside some slices (least margins
-47.2 ps on merge_out setup, -31.2 ps on merge_out hold, -7.4 ps on link
setup), while the flat slack through every slice port stays positive.

The ten worst paths of each level from the func sessions, with the launch and
capture clock latencies in ps (``build/resequencer/flat/flat_func_ss.rpt`` and
``flat_func_ff.rpt``):

::

    Worst setup paths at the top (func, SS)
    rank    slack   launch  capture  startpoint -> endpoint
       1     11.3    590.7    535.5  u_merge.skippable[361] -> u_merge.loss_held[45]
       2     11.7    581.0    534.4  u_merge.u_inflight.inflight[296] -> u_merge.loss_held[37]
       3     20.4    592.2    532.1  u_merge.plane_enable[3][5] -> u_merge.gen_source[29].timer_zero
       4     21.9    593.1    532.6  u_merge.u_inflight.inflight[201] -> u_merge.u_inflight.inflight[361]
       5     23.4    593.1    534.6  u_merge.u_inflight.inflight[201] -> u_merge.u_inflight.inflight[298]
       6     24.0    573.5    543.8  u_loss_counters.gen_source[28].value[27] -> scan_lockup_2/D
       7     26.4    592.9    510.3  u_merge.blocked[5] -> u_merge.req_round[1]
       8     29.8     port    522.8  plane_data[276] -> u_slice_4/u_link_receiver.beat_data[20]
       9     30.9    581.0    534.3  u_merge.u_inflight.inflight[272] -> u_merge.loss_held[34]
      10     31.0    591.6    519.5  u_merge.plane_enable[3][0] -> u_merge.gen_source[31].timer_zero

    Worst setup paths inside one slice (func, SS)
       1-8   29.0    551 to 567  479 to 493  u_slice_N/u_liveness_timer.count[0] -> link_failed, N = 0 to 7
       9     35.0    558.0    483.8  u_slice_0/gen_source[17].u_source_state.queue_valid -> resync_round[2]
      10     35.0    563.3    489.2  u_slice_2/gen_source[17].u_source_state.queue_valid -> resync_round[2]

    Worst hold paths inside one slice (func, FF)
       1-8   13.5    313 to 325  358 to 373  u_slice_N/u_read_port.rd_data[55] -> rd_data[67]/SI, N = 0 to 7
       9     13.7    312.8    358.7  u_slice_0/u_read_port.rd_data[256] -> rd_data[257]/SI
      10     13.7    310.4    355.5  u_slice_1/u_read_port.rd_data[256] -> rd_data[257]/SI

    Worst hold paths at the top (func, FF)
       1     22.5    151.2    173.5  u_register_port.reseq_timeout[4] -> reseq_timeout[0]/SI (clk_reg)
       2     22.5    309.1    351.1  u_merge.current_round[34][9] -> current_round[34][3]/SI
       3     22.6    330.0    374.9  u_merge.skippable[273] -> u_merge.ready_matrix[82]/SI
       4     22.6    315.5    358.5  u_merge.current_round[1][7] -> current_round[1][0]/SI
       5     22.6    310.3    353.8  u_output_stage.out_data[321] -> out_data[330]/SI
       6     22.6    335.6    381.9  u_read_crossbar.cell_data[14] -> cell_data[252]/SI
       7     22.7    316.8    360.6  u_merge.event_source[43] -> event_source[45]/SI
       8     22.7    334.8    381.0  u_read_crossbar.cell_data[457] -> cell_data[410]/SI
       9     22.7    335.2    381.1  u_read_crossbar.cell_data[190] -> cell_data[482]/SI
      10     22.7    309.9    352.1  u_merge.skippable[76] -> u_merge.u_inflight.inflight[78]/SI

The slice's own drop check still misses by 0.04 mV (0.51% against 0.5%) in the
placement of slice 2. Its report shows the cause: slices 0, 1, 2, 6 and 7 get
656 VDD feed points from the top's M7 straps and read 0.50 to 0.51%, while
slices 3 to 5 get 697 and read 0.48%. 656 and 697 are 16 and 17 times 41
points: the 86.94 um slice holds 16 or 17 of the M7 straps of each net at
their 5.4 um pitch, and since the 96.96 um slot pitch is no multiple of 5.4 um
(it leaves 5.16 um over), the straps' phase moves from slot to slot. An M7
pitch that divides the slot pitch, such as 4.848 um (96.96/20), would give
every slot the same via pattern with at least 17 straps a net. That was tried
on a trial layout of the top (M7 pitch 4.848 um, offset 1.0 um, all else as
this run): every slice then gets 738 feed points on each net (18 times 41),
and the own check reads 3.51 mV (0.50%) on VDD and 2.96 mV on VSS at every
slice, still 0.01 mV over the budget on VDD, with the worst terminal again at
the descriptor file on the slice's west edge. The top read 1.45% on VDD and
1.13% on VSS there, against 1.36% and 1.10% on this run's layout, and the
layout's own timing fell from -9.0 ps to -21.3 ps (45 endpoints under its 30
ps input margin and the tighter scan-output constraint, merge paths at -10.8
ps). So the count of straps is not the whole cause: where the nearest M7 strap
of VDD falls against the descriptor file's feed matters as much. The trial was
not adopted, and the miss stays listed.

Two failure demonstrations of ``make check-layout-faults`` expected messages
from the earlier outline and failed on their message, not on their verdict:
the channel west of a slice moved 5 um reads 15.020 um at the 10.020 um
channel, not 15.000 um, and a missing top DEF now stops at the content stamp
(``No such file or directory``) before the check's own read. Both expected
messages were brought to the current layout and flow.

3. Whole sign-off runs
======================

The slice's whole run (``signoff run signoff/plane_slice.toml -j 8 --record``)
gave SIGNOFF PASS in 15.5 minutes, with the figures of the release run: setup
+12.5 ps, hold +13.2 ps, 39.3 mW. ``runs/signoff.csv`` did not change.

The top's whole run (``signoff run signoff/resequencer.toml -j 6 --record``)
ran on commit 5566706, whose layout is that of commit 3d2cabb with the new
bump list. It failed drc, the four checks that share the constraint audit
(which timed out) and record; every other check passed. The drc lines:

::

    FAIL  drc          3 of 5 items passed, 8302 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (193.56, 219.63) in resequencer, (193.56, 219.64) in resequencer; stock blocks have none
            fail rule/V4.S.1-2-3: 16 of 'Min. spacing between V4 : 33nm' at (192.22, 219.64) in resequencer, (193.56, 219.64) in resequencer, (312.27, 219.64) in resequencer and 13 more; stock blocks have none
            note: the deck ran on 649 of the die's 3245 windows; --seed draws others

The other checks, as the run printed them, with figures read from its
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, ``ir/NET.log`` and
``ir/NET.voltage.csv``):

============ ======== =====================================================================
Check        Verdict  Figure or note
============ ======== =====================================================================
18 others    Pass     lock, size, structure, design, equiv, bench, coverage, rtl, placement,
                      gatesim, mutants, grid, macros, crossings, power, electrical (13 of
                      13: no port meets logic without a buffer between, worst slew
                      0.281 ns against 0.32), parasitics, corners
slack        Pass     42 of 42; setup +2.1 ps (func, SS), +129.9 ps (shift, SS); hold
                      +21.9 ps (FF)
ir           Pass     VDD 1.21% (8.48 mV) at (286.4, 317.3) um; VSS 1.80% (12.58 mV) at
                      (290.3, 318.1) um; against 1.45% and 1.91% in run 11
lvs          Pass     7 of 7
drc          Fail     18 markers, section 4
audit        Error    sdc, exceptions, clocks and constrained: the constraint audit of func
                      at SS had not ended after 60 minutes (the default patience of 3);
                      the audit of shift at SS had taken 57 minutes
routing      Pass     6 of 6, after 14,287 s
levels       Pass     1 of 1: build/signoff/plane_slice/report.json says PASS
goals        Pass     3 of 3: 512 Gb/s; die area 314,280 um2 within 313,900 to 314,300
record       Fail     the pending row ``resequencer:record``, which the run had read at its
                      start and which was removed from the file while it ran; the figures
                      were written to ``runs/signoff.csv``
============ ======== =====================================================================

The run ended after 239 minutes with SIGNOFF FAIL. Power was 339.4 mW at TT,
314.5 mW of it the eight slices at 39.32 mW each.

The drc check draws a sample of the die's windows (649 of 3,245 here, 42 of
207 for the slice), so the 18 markers are those of the sample; the die holds five times as many
windows, and markers of the same kind are to be expected behind other pins
outside the sample.

Both worst drop nodes stay at the notch's west edge among the output
buffers. The new bumps took VDD from 1.45% to 1.21%, but VSS only from 1.91%
to 1.80%, although its nearest column moved from 29.3 to 19.3 um: most of
the VSS drop there lies in the grid below the mesh, not in the mesh. The next
step is a denser local grid (M5 to M7) over the output stage at the notch's
edge, which was not tried.

``signoff/resequencer.toml`` now sets ``patience = 6``, which doubles every
time-out, so that the audit can end.

4. The drc miss
===============

4.1 Cause
---------

All 18 markers lie 0.34 to 0.42 um inside a slice's band-facing edge, at
y = 219.6 um for the south row and y = 320.2 um for the north row, behind the
inner end of a signal pin. At (193.56, 219.64) um the slice ``u_slice_1``
(placed at (107.008, 0.008) um, flipped) has its pin ``rd_data[509]`` on M5
from the edge to 0.3 um inside, its own M5 wire on to 0.371 um and a V4 via
at 0.336 to 0.36 um. The top has a V4 via of another net (``net1449``, between two repair
buffers) at 0.384 to 0.408 um,
24 nm from the slice's, with its M5 landing 2 nm from the slice's M5.

The slice's abstract keeps the real shapes within 0.5 um of its edges as
obstructions. Since run 10, ``abstract_pins.py`` cut every obstruction that
touches a signal pin back 72 nm from the pin, to clear end-of-line keep-out
markers of wires that end on a pin. That cut removed the pin's own M5 wire and
via landing from the abstract, and the abstract carries no via layers, so
the top's router saw free room behind each pin and put other nets' vias there.
The router and the routing check read the slice by its abstract and report
nothing; only drc, on the merged GDS, sees the slice's metal.

4.2 Trial of a fix
------------------

A trial version of ``abstract_pins.py`` moved each obstruction that touches a
signal pin on its layer into that pin's port, instead of cutting it away: the
metal is the pin's own net, so the top may join it, and other nets keep their
spacing to it. It moved 787 obstructions into the ports of 788 pin shapes;
``rd_data[509]`` then had the port rectangles 0 to 0.3 um and 0 to 0.371 um
on M5. The top was laid out again on that abstract in a trial folder, with
every other input as in this run, and the sign-off command ran on it with
``--only drc,routing,slack -j 10``.

* slack passed 42 of 42: setup +33.7 ps (func, SS), +101.6 ps (shift, SS),
  hold +21.8 ps (FF).
* drc failed 3 of 4 items: no M5.S.2 marker, but 24 V4.S.1-2-3 markers at the
  same band-facing edges (at (290.72, 219.54), (301.08, 219.59) and
  (205.37, 219.73) um among them). Like the whole run's, the check ran on 649
  of the die's 3,245 windows, as its note says.
* routing had not ended when the trial was stopped, so whether the end-of-line
  keep-out markers of run 10 come back with the longer pins was not seen.

The M5 markers went, but the V4 markers stayed, 24 against 16 at the same band-facing edges.
The abstract carries no via layers at all, so no shape of the top's router
keeps its V4 cuts 33 nm from the slice's, and the longer pins now let the
top's own wire to a pin land a V4 at the pin's inner end, beside the slice's
via there. The trial change was therefore not committed. A fix must put the
slice's V4 cuts within the edge zone into the abstract as obstructions (or
keep the top's V4 out of that zone), and then needs the top laid out again
and its whole run; neither was done.
