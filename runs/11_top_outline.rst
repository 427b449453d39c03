.. ==========================================================================
.. 11_top_outline.rst  The top at its frozen outline
.. ==========================================================================

==========================================
Run 11: the top at its frozen outline
==========================================

1. Floorplan
============

The top was laid out at the bounding box recorded at RTL freeze, 582 by 540 um,
with the notch as its upper-right quarter (x 291 to 582, y 270 to 540 um). The
floorplan now takes the slot pitch, the channels, the ninth slot, the band and
every pin row from the die size and the slice's abstract. A channel of 10 um
would put the slots at a pitch of 96.94 um, which is not a whole number of M5
pitches (48 nm), so that each slice would have its M5 pins at another offset
from the top's tracks. The channel is rounded up to 10.02 um and the pitch to
96.96 um. The channel check reads 10.048 um west of slices 0 and 6, where the
slice moved one pitch onto the tracks, and 10.020 um elsewhere. The bumps were
placed again over the wider die: 80 VDD and 102 VSS.

============================ ================= ==================
Top                          Run 06 (540 um)   Final (582 um)
============================ ================= ==================
Commit                       ddeed26           6947dda
Synthesized cells            38,964            41,191 (RTL of run 09)
Routed cells                 61,412            65,188
Flow setup, SS, registers    +34.5 ps          +12.6 ps
Flow hold, SS and FF         +22.5 ps          +22.6 ps
Router violations            0                 0
============================ ================= ==================

The flow's own report reads -16.6 ps at five scan outputs. Those paths carry
80 ps more outside delay in the layout's constraints than in the shift mode's
(section 4); flat timing in shift mode meets them by 51.9 ps.

2. Routing check
================

The whole sign-off routing check of run 06's top, run alone with
``--only routing`` (38 minutes), failed on 6,668 end-of-line keep-out markers,
all where a top wire met a slice pin (run 10, section 4). On the first layout at
the new outline, with the abstract's obstructions cut back from the pins, the
check passed every rule.

::

    rules      pass  0 violations
    opens      pass  0 of 70300 signal nets open
    shorts     pass  0 shorts

3. Static drop
==============

The sign-off drop check of the first layout at this outline (commit f576ed9,
``--only ir``) passed both nets against the 2.0% of the top.

::

    drop/VDD  pass  1.4474 % (at most 2), 10.1 mV at output22194 (286.551, 316.71)
    drop/VSS  pass  1.906 % (at most 2), 13.3 mV at output22270 (290.385, 316.98)

The worst node of both nets lies at the notch's inner corner, among the
output buffers that drive the 520 cell-output pins on the notch's west edge,
below the ninth slot. No bump stands in the notch, so the corner is fed from
bumps 29 um to its west and 55 um below it. The VSS margin is 0.09% of the
supply. The own check, which feeds the same bumps, reads 1.39% on VDD and 1.07%
on VSS. Neither the grid nor the bumps were changed at the corner in this
session; a denser M7 and M6 mesh along the notch's west edge is the next step
if a later placement moves the drop above 2.0%.

4. Flat timing and port budgets
===============================

``make resequencer-flat-timing`` on the final layouts of both levels, each mode
at SS and FF with each slice's SPEF, passed.

================= ============= ============
Session           Setup (ps)    Hold (ps)
================= ============= ============
func, SS          -0.0 (latch)  +33.6
func, FF          +200.2        +13.5
shift, SS         +51.9         +33.6
shift, FF         +204.6        +13.5
================= ============= ============

The setup figure of func at SS is a lockup latch's D pin, where the latch
borrows the time; the worst flip-flop endpoint meets by 12.6 ps. The first
final top missed shift setup flat by 22.3 ps at ``scan_out[9]``, from slice 7's
chain end. Flat timing counts the mean clock arrival over the slices' registers
too, about 55 ps earlier than over the top's own, which the layout's timing
used. The layout's constraints now keep 80 ps outside the slices' scan outputs
(commit 6947dda).

The port-budget table of the eight placements is written by
``flow/resequencer/port_budgets.py`` into ``build/resequencer/flat``. The flat
slack through every interface of every slice is positive in every session. The
outside delay exceeds the slice's budget in a few places while the flat slack
holds: the link of slice 5 by 14.8 ps in setup, and ``merge_out`` in hold on
slices 1, 2 and 7 by up to 27.7 ps and in setup on slice 3 by 19.2 ps, where a
slice output drives a top register whose clock arrives later than the slice's
mean. In shift mode the top's constraints give the slices' inputs more outside
delay than the slice's own shift constraints allow; the flat slack there is at
least 51.9 ps.

The ten worst paths of each level, from the func sessions, with the launch
and capture clock latencies, are given below.

::

    Worst setup paths inside one slice
    rank    slack   launch  capture  group        startpoint -> endpoint
       1     29.0    555.1    482.9  clk_core     u_slice_1/u_liveness_timer.count[0]$_SDFF_PP0_/QN -> u_slice_1/u_liveness_timer.link_failed$_SDFF_PP0_/D
       2     29.0    556.1    483.9  clk_core     u_slice_5/u_liveness_timer.count[0]$_SDFF_PP0_/QN -> u_slice_5/u_liveness_timer.link_failed$_SDFF_PP0_/D
       3     29.0    550.4    478.3  clk_core     u_slice_6/u_liveness_timer.count[0]$_SDFF_PP0_/QN -> u_slice_6/u_liveness_timer.link_failed$_SDFF_PP0_/D
       4     29.0    555.8    483.6  clk_core     u_slice_7/u_liveness_timer.count[0]$_SDFF_PP0_/QN -> u_slice_7/u_liveness_timer.link_failed$_SDFF_PP0_/D
       5     29.0    550.4    478.4  clk_core     u_slice_0/u_liveness_timer.count[0]$_SDFF_PP0_/QN -> u_slice_0/u_liveness_timer.link_failed$_SDFF_PP0_/D
       6     29.0    555.9    483.9  clk_core     u_slice_2/u_liveness_timer.count[0]$_SDFF_PP0_/QN -> u_slice_2/u_liveness_timer.link_failed$_SDFF_PP0_/D
       7     29.0    550.0    478.9  clk_core     u_slice_3/u_liveness_timer.count[0]$_SDFF_PP0_/QN -> u_slice_3/u_liveness_timer.link_failed$_SDFF_PP0_/D
       8     29.0    563.5    490.4  clk_core     u_slice_4/u_liveness_timer.count[0]$_SDFF_PP0_/QN -> u_slice_4/u_liveness_timer.link_failed$_SDFF_PP0_/D
       9     35.0    561.8    487.6  clk_core     u_slice_1/gen_source[17].u_source_state.queue_valid$_SDFF_PP0_/QN -> u_slice_1/resync_round[2]$_SDFF_PP0_/D
      10     35.0    557.1    483.0  clk_core     u_slice_0/gen_source[17].u_source_state.queue_valid$_SDFF_PP0_/QN -> u_slice_0/resync_round[2]$_SDFF_PP0_/D

    Worst setup paths at the top
    rank    slack   launch  capture  group        startpoint -> endpoint
       1      0.0    573.3    531.5  clk_core     u_loss_counters.gen_source[28].value[27]$_SDFF_PP0_/QN -> scan_lockup_2/D
       2     12.6    587.2    519.3  clk_core     u_merge.plane_enable[5][4]$_SDFFE_PP0P_/QN -> u_merge.group_passed_held[5][7]$_SDFF_PP0_/D
       3     17.7    590.0    519.2  clk_core     u_merge.u_inflight.inflight[203]$_SDFF_PP0_/QN -> u_merge.u_inflight.inflight[372]$_SDFF_PP0_/D
       4     18.0    590.0    520.4  clk_core     u_merge.u_inflight.inflight[203]$_SDFF_PP0_/QN -> u_merge.u_inflight.inflight[361]$_SDFF_PP0_/D
       5     18.3    581.6    518.0  clk_core     u_merge.u_inflight.inflight[296]$_SDFF_PP0_/QN -> u_merge.loss_held[37]$_SDFF_PP0_/D
       6     19.6    590.0    518.0  clk_core     u_merge.u_inflight.inflight[203]$_SDFF_PP0_/QN -> u_merge.u_inflight.inflight[294]$_SDFF_PP0_/D
       7     20.2     port    485.8  clk_core     plane_data[357] -> u_slice_5/u_link_receiver.beat_data[37]$_SDFF_PP0_/D
       8     20.3     port    486.2  clk_core     plane_data[377] -> u_slice_5/u_link_receiver.beat_data[57]$_SDFF_PP0_/D
       9     23.1    590.0    520.2  clk_core     u_merge.u_inflight.inflight[203]$_SDFF_PP0_/QN -> u_merge.u_inflight.inflight[364]$_SDFF_PP0_/D
      10     24.2    582.3    531.5  clk_core     u_merge.rejoin[197]$_SDFF_PP0_/QN -> scan_lockup_0/D

    Worst hold paths inside one slice
    rank    slack   launch  capture  group        startpoint -> endpoint
       1     13.5    316.1    362.9  clk_core     u_slice_0/u_read_port.rd_data[55]$_SDFF_PP0_/QN -> u_slice_0/u_read_port.rd_data[67]$_SDFF_PP0_/SI
       2     13.5    315.9    362.2  clk_core     u_slice_2/u_read_port.rd_data[55]$_SDFF_PP0_/QN -> u_slice_2/u_read_port.rd_data[67]$_SDFF_PP0_/SI
       3     13.5    314.1    360.2  clk_core     u_slice_7/u_read_port.rd_data[55]$_SDFF_PP0_/QN -> u_slice_7/u_read_port.rd_data[67]$_SDFF_PP0_/SI
       4     13.5    313.6    359.6  clk_core     u_slice_1/u_read_port.rd_data[55]$_SDFF_PP0_/QN -> u_slice_1/u_read_port.rd_data[67]$_SDFF_PP0_/SI
       5     13.5    310.9    356.5  clk_core     u_slice_3/u_read_port.rd_data[55]$_SDFF_PP0_/QN -> u_slice_3/u_read_port.rd_data[67]$_SDFF_PP0_/SI
       6     13.5    322.3    369.6  clk_core     u_slice_4/u_read_port.rd_data[55]$_SDFF_PP0_/QN -> u_slice_4/u_read_port.rd_data[67]$_SDFF_PP0_/SI
       7     13.5    322.3    369.5  clk_core     u_slice_5/u_read_port.rd_data[55]$_SDFF_PP0_/QN -> u_slice_5/u_read_port.rd_data[67]$_SDFF_PP0_/SI
       8     13.5    316.0    362.9  clk_core     u_slice_6/u_read_port.rd_data[55]$_SDFF_PP0_/QN -> u_slice_6/u_read_port.rd_data[67]$_SDFF_PP0_/SI
       9     13.7    312.2    358.0  clk_core     u_slice_0/u_read_port.rd_data[256]$_SDFF_PP0_/QN -> u_slice_0/u_read_port.rd_data[257]$_SDFF_PP0_/SI
      10     13.7    309.7    354.7  clk_core     u_slice_1/u_read_port.rd_data[256]$_SDFF_PP0_/QN -> u_slice_1/u_read_port.rd_data[257]$_SDFF_PP0_/SI

    Worst hold paths at the top
    rank    slack   launch  capture  group        startpoint -> endpoint
       1     22.6    308.9    351.1  clk_core     u_merge.event_round[78]$_DFF_P_/QN -> slice_timeout[29]$_SDFF_PP0_/SI
       2     22.6    309.8    352.3  clk_core     u_merge.gen_failover[3].remaining[9]$_SDFFE_PP0P_/QN -> u_merge.gen_failover[3].remaining[14]$_SDFFE_PP0P_/SI
       3     22.6    317.4    361.0  clk_core     u_merge.wait_timer[37][5]$_SDFF_PP0_/QN -> u_merge.wait_timer[37][4]$_SDFF_PP0_/SI
       4     22.6    314.5    357.4  clk_core     u_merge.current_round[28][4]$_SDFFE_PP0P_/QN -> u_merge.current_round[28][6]$_SDFFE_PP0P_/SI
       5     22.6    314.7    358.2  clk_core     u_merge.event_source[43]$_DFF_P_/QN -> u_merge.event_source[45]$_DFF_P_/SI
       6     22.6    309.2    351.6  clk_core     u_merge.current_round[33][6]$_SDFFE_PP0P_/QN -> u_merge.current_round[33][4]$_SDFFE_PP0P_/SI
       7     22.7    312.1    354.2  clk_core     u_merge.current_round[40][8]$_SDFFE_PP0P_/QN -> u_merge.current_round[41][2]$_SDFFE_PP0P_/SI
       8     22.7    309.7    352.0  clk_core     u_merge.synchronized[6]$_SDFFE_PP0P_/QN -> u_merge.late_count[6][0]$_SDFFE_PP0P_/SI
       9     22.7    153.5    176.1  clk_reg      u_read_crossing.launch_address[9]$_DFFE_PP_/QN -> u_read_crossing.launch_address[7]$_DFFE_PP_/SI
      10     22.7    313.0    355.5  clk_core     u_merge.current_onward[134]$_SDFFE_PP1P_/QN -> u_merge.current_onward[129]$_SDFFE_PP1P_/SI

5. Not run
==========

The whole sign-off run of the final top is part of the release run.
