.. ==========================================================================
.. integration.rst  Hand-off notes for chip integration
.. ==========================================================================

==========================================
Egress cell resequencer: integration notes
==========================================

The resequencer top ``resequencer`` is an L-shaped hard block in a bounding box
of 582 by 540 um. The egress traffic manager takes the notch, the upper-right
quarter of the box (x 291 to 582 um, y 270 to 540 um), and meets the block
along the notch's two inner edges. The eight ``plane_slice`` partitions, each
86.94 by 220 um, are hardened once and placed in slots of the top, so the chip
sees a single block with its own supply mesh and bumps.

Every figure below is read from the final layouts of run 18, which laid out
both levels again from the changed RTL of commit 808d8c7, unless its source
says otherwise. The sign-off rows of the static drop and the power (section 6)
are still those of the earlier layouts and name the run that made each. Runs
are cited by their number in *Egress cell resequencer: runs*. The outline,
keep-out and pin tables are generated from the top's final DEF by
``make notch-pins``, and section 8 lists how every other figure is refreshed.

Run 20 laid both levels out again after the failure and rejoin rules of the
merge and the slices were changed, with the slice closed against the budgets of
section 3.2 and the descriptor data timed in one cycle. The notch pin table and
the clock figures of section 4.1 were read from those layouts. Run 22 laid both
levels out once more, after the slice gained the ``evt_proof`` output, and the
port margins of section 3.2 and the flat timing of section 4.1 were read from
its layouts. The top's other figures remain those of run 18 until the notes are
refreshed by the targets of section 8.

Run 24 laid the slice out again after the failure, rejoin and round-jump mends
(commit 7efd4fb). The slice's ports are unchanged, but ``evt_kind`` 0 with
``evt_proof`` high is now a proof report (interface, section 4), and the slice
takes its write phase one cycle ahead from ``phase``. Run 25 laid the top out
on that RTL, with the crossbar ORing its planes by row. The port margins of
section 3.2, the descriptor slack of section 3.3 and the clock figures and flat
timing of section 4.1 were read from the layouts of runs 24 and 25. The notch
pin table was read again from the top of run 25 and is unchanged.

1. Floorplan
============

1.1 Outline and layers
----------------------

The die area of the top is the L itself, drawn as a six-point polygon, and the
core is the same polygon.

.. include:: notch_pins.rst
   :start-after: .. section: notch corners
   :end-before: .. section: pin summary

The use of each metal layer is listed below. The slices are closed to the top
on M1 to M6 except within 0.5 um of their edges, where their abstract keeps the
real shapes (section 3.1).

=========== ========================================================= ==================================
Layer       Top                                                       Slice
=========== ========================================================= ==================================
M1, M2      Cell rails and local routing                              Cell rails and routing
M3          Pins of the register port, scan, clocks and resets        Routing
M4          Notch-edge output pins with M6, west plane-link pins      Plane-link pins, routing
M5          South plane-link pins, ``credit_return``, supply straps   Other signal pins, supply straps
M6          Notch-edge output pins with M4, supply straps             Supply pins and straps
M7          Highest signal layer, vertical, supply straps             Not used
M8, M9      Supply mesh, bumps on M9                                  Not used
=========== ========================================================= ==================================

The SRAMs of the slice block M1 to M4, so the slice routes over them on M5 and
M6 only.

1.2 Slots
---------

Six slices stand along the south edge and two along the north edge of the left
leg. A band between the two rows carries the crossbar and the read-path
registers (*Egress cell resequencer: specification*, section 10.1). The slots
are 86.94 um wide at a pitch of 96.96 um, which leaves a channel of 10.02 um
west of each slice. Slices of the south row are mirrored about the x axis, so
that every slice faces the band with its pin edge.

The placement of each slice is listed below from the top's final DEF. The
origin is the lower-left corner of the placed slice, and the channel widths
come from the channel check of ``make check-layout``, which asks for 10.0 um
within 0.048 um.

=========== ============= ============= =========== ====================
Slice       Origin x (um) Origin y (um) Orientation West channel (um)
=========== ============= ============= =========== ====================
u_slice_0   10.048        0.008         FS          10.048, to die edge
u_slice_1   107.008       0.008         FS          10.020
u_slice_2   203.968       0.008         FS          10.020
u_slice_3   300.928       0.008         FS          10.020
u_slice_4   397.888       0.008         FS          10.020
u_slice_5   494.848       0.008         FS          10.020
u_slice_6   10.048        319.968       N           10.048, to die edge
u_slice_7   107.008       319.968       N           10.020
=========== ============= ============= =========== ====================

The band is therefore 99.96 um tall across the left leg and 49.99 um tall under
the notch.

1.3 Keep-outs at the notch edges
--------------------------------

No cell, row, pin, route or supply wire of the block enters the notch. The
floorplan check of the placed top fails on any such shape, and the pin table
script fails on a pin or supply wire inside the notch. The router
takes the notch as an obstruction, so every pin on a notch edge ends a small
gap inside the outline, and the traffic manager's wires cross that gap to
reach the pin. The pin gaps are listed with the pin order (section 2.1).

Standard-cell rows under the notch stop four rows (1.08 um) short of its
south edge, so that the top rail of the last row does not lie on the edge and
the credit pin cuts no rail. Rows west of the notch run up to its west edge,
so their M1 and M2 rails end close to it and the traffic manager must keep its
own spacing to them.

.. include:: notch_pins.rst
   :start-after: .. section: keep-outs
   :end-before: .. section: pin order

1.4 Bump map
------------

The mesh is fed from bumps on M9, each on a crossing of an M8 and an M9 strap
of its own net. ``make power-sources`` chooses the pattern from the final
layout's outline and straps and writes it into the top's sign-off power
settings: each rail gets a column within 25 um west of the notch's west edge,
where the output stage draws the top's densest current, and VSS a row within
10 um below the notch's south edge, along the band; bumps of the two rails
stay at least 25 um apart; and of those patterns the one is taken whose
longest distance from a point of the outline to a bump of its rail (the
coverage radius) is smallest. Each bump centre keeps at least 8 um inside the
outline, so pads of up to 16 um stay within the block.

====== ================= ============ ======= ================ ==============================
Rail   First bump (um)   Pitch (um)   Bumps   Coverage radius  Nearest bump of the other rail
====== ================= ============ ======= ================ ==============================
VDD    (16.7, 36.7)      50 by 50     90      56.0 um          25.5 um
VSS    (21.7, 11.7)      50 by 50     102     35.4 um          25.5 um
====== ================= ============ ======= ================ ==============================

No bump stands in the notch. The VSS column at x = 271.7 um and the VDD
column at x = 266.7 um lie 19.3 and 24.3 um west of the notch's west edge, and
the VSS row at y = 261.7 um lies 8.3 um below its south edge. The first
pattern, typed for an earlier outline, had no VDD column within 54 um and no
VSS column within 29 um of the notch's west edge, where the sign-off analysis
found the worst drop of both nets (section 6.1).

2. Pins
=======

2.1 Notch-edge pin order
------------------------

The cell output leaves on the notch's west edge and ``credit_return`` enters on
its south edge, next to the elbow. Output pins alternate between M4 and M6 and
come straight from the output register. Every notch-edge pin is 0.5 um long.

.. include:: notch_pins.rst
   :start-after: .. section: pin summary
   :end-before: .. section: keep-outs

.. include:: notch_pins.rst
   :start-after: .. section: pin order

2.2 Other pins
--------------

The other interfaces are placed by edge as listed below, with the span of their
pin centres in the top's final DEF.

========================================= ===========================================================
Interface                                 Place
========================================= ===========================================================
Plane links of planes 0 to 5              South edge, at the mouth of the channel west of each slice,
                                          x 1.9 to 492.9 um, M5
Plane links of planes 6 and 7             West edge, within the band, y 294.9 to 313.1 um, M4
Register port, scan, clocks and resets    South edge, in the channel west of plane 3,
                                          x 291.9 to 299.9 um, M3
========================================= ===========================================================

3. Plane slice
==============

3.1 Views
---------

``make plane_slice-abstract`` writes the slice's LEF and a Liberty view for
each of SS, TT and FF from the routed slice and its extracted parasitics, each
corner in a session of its own with only that corner's cell views loaded. The
Liberty views are made from constraints without a driving cell. The top's
floorplan and placement read the SS view alone. Its clock tree, routing and
final stages load SS and FF together, each slice view under its own corner, so
that hold is repaired against the FF view. The top's own views are written in
the same way, one corner a session with the slice view of that corner. Flat
timing reads the slice's routed netlist and parasitics in one session for
each mode and corner, and no slice view.

The LEF closes every layer inside the slice and keeps the real shapes within
0.5 um of its edges, so that the pins can be reached from outside. Its 788
signal pins are each 0.3 um long, so that a wire that the top brings to a pin
ends inside it. The 66 plane-link pins are on M4 at the west edge, and the other
722 are on M5 at the edge that faces the band (the south edge in the slice's own
frame). The supply pins are on M6.

Every obstruction that the LEF keeps near the edges and that touches a signal
pin on its layer is written into that pin's port: it is the pin's own metal
(the copy of the pin and the wire and via landing behind it), so the top may
join it and other nets keep their spacing to it. The layout tool's abstract
writes no via layer; the cuts of V1 to V5 that reach within 1.0 um of an edge
are therefore added from the slice's GDS as obstructions on their via layers.
An earlier abstract cut the obstructions back 72 nm from every pin instead
(run 10, section 4); that hid the slice's own metal behind the pins, and the
top's router put other nets' V4 cuts 24 nm from the slice's (run 14,
section 4).

The Liberty views carry the slice's own clock insertion delay for a rising
clock with zero input slew, from 149.8 to 281.8 ps at SS and from 116.1 to
179.4 ps at FF.

The SRAMs have a single typical timing view, which serves every corner with a
derate of 10% (twice that of the cells). Every slice view at SS and FF, and
every figure timed through a slice, therefore rests on that typical model and
is an estimate at the SRAM pins.

3.2 Port budgets
----------------

Each port budget of the slice is the delay outside the slice, counted from the
mean clock arrival at the slice's registers. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 31 fF, which covers the largest
load that the top's wires put on a slice output (30.2 fF, at slice 2).
The delay of a slice's output driver into the top's wire counts inside the
slice, so the slice must be closed against that load.

The budgets can be derived from the top's own eight placements of the slice.
The top is laid out with the slice of the layout before, and its routed
netlist is timed flat with the routed slice, in both modes at SS and FF. For
each interface and check, the worst outside delay over the eight placements
and both corners is taken, the largest for setup and the smallest for hold. A
margin of 10 ps (``BUDGET_MARGIN``) is added to it for the maximum budget, or
taken from it for the minimum budget, and the result is rounded outward to
5 ps. The plane link, the descriptor address and the scan ports take a budget
of their own in each mode, and the other interfaces the worse of the two modes
in both. ``make resequencer-budgets`` prints the budgets that the flat reports
ask for, and ``make resequencer-budgets-write`` writes them into the slice's
functional and shift constraints, into the minimum delays of the scan data in
its layout additions and into its sign-off configuration, after which the
slice and then the top must be laid out again. ``BUDGET_SOURCE=placement``
takes the outside delays from the top after its clock trees, on estimated
wires, instead of the routed top.

On the layouts of run 21 the derived budgets asked 790 ps outside the slice at
the merge outputs and 680 ps at the merge inputs. Laid out against them, the
slice missed setup by 48.1 ps at 631 endpoints and hold by 13.3 ps, so they
were not adopted (run 21, section 3). No budgets were derived from the layouts
of runs 22 to 25. The slice keeps the budgets below. The top of run 25 meets
them in functional mode but at the merge outputs of two slices, and exceeds
them in shift mode at the descriptor address and the scan inputs. The flat
slack through those ports is given in section 4.1.

The tables below give the budgets that the slice is built with. They were
measured on the layouts built from commit d6b8aeb, with the descriptor data
timed in one cycle (section 3.3), and an earlier budget was kept where it
covered the new figure.

The outside delay of an input is its arrival at the slice pin, less the
launch edge and the slice's mean clock arrival. The outside delay of an output
is the delay from the slice pin to the capturing register, with its setup or
hold time, less the lateness of the capturing clock against the slice's mean
clock arrival. The net across the slice edge counts as outside in setup and as
inside in hold, and the clock reconvergence credit is left out, so both
figures are pessimistic.

The functional-mode budgets are given in the following table, with the worst
outside delay of the eight placements, the slice where it occurs in
parentheses, and the margin that remains.

================== ================================ ===== ==================== ============ =============
Interface          Ports                            Dir   Worst outside (ps),  Budget (ps), Margin (ps),
                                                          setup / hold         max / min    setup / hold
================== ================================ ===== ==================== ============ =============
Plane link         ``link_valid``, ``link_sop``,    in    635.4 (7) / 4.9 (2)  700 / -10    64.6 / 14.9
                   ``link_data``
Merge inputs       ``req_*``, ``adv_*``,            in    652.5 (5) /          665 / 20     12.5 / 46.3
                   ``sync_*``, ``phase``                  66.3 (2)
Merge outputs      ``head_ready``, ``rd_*``,        out   688.2 (6) /          700 / -45    11.8 / 11.7
                   ``evt_*``, ``link_failed``,            -33.3 (1)
                   ``drop``
Descriptor address ``desc_addr``                    in    -27.2 (5) /          650 / 20     677.2 / 75.7
                                                          95.7 (2)
Descriptor data    ``desc_data``                    out   620.4 (5) /          650 / 0      29.6 / 63.8
                                                          63.8 (7)
Other inputs       ``cfg_timeout``, ``rst_core_n``, in    447.6 (0) /          650 / 20     202.4 / 40.9
                   ``plane_id``                           60.9 (7)
================== ================================ ===== ==================== ============ =============

The descriptor address has two cycles at the top, and the added cycle counts
as a credit of 1,000 ps against its outside delay. In one cycle its outside
delay would be 972.8 ps. The slice closes the address in one cycle against its
650 ps budget, which is stricter than the top requires.

In shift mode the clock period is 5 ns, and the top's shift constraints give
its plane inputs and scan inputs 2,000 ps outside. The shift budgets of the
slice follow the same derivation, and differ from the functional ones on the
interfaces in the following table. The other interfaces keep their functional
budgets, which hold in shift mode with the same margins.

============ ============== ===== ======================= ============== =============
Interface    Ports          Dir   Worst outside (ps),     Budget (ps),   Margin (ps),
                                  setup / hold            max / min      setup / hold
============ ============== ===== ======================= ============== =============
Plane link   ``link_*``     in    2,135.4 (7) / 4.9 (2)   2,150 / -10    14.6 / 14.9
Descriptor   ``desc_addr``  in    972.8 (5) / 95.7 (2)    985 / 20       12.2 / 75.7
address
Scan input   ``scan_in``    in    3,483.3 (6) /           3,495 / 0      11.7 / 201.4
                                  201.4 (0)
Scan output  ``scan_out``   out   2,228.0 (7) / 98.4 (4)  2,240 / 0      12.0 / 98.4
============ ============== ===== ======================= ============== =============

Slices 1 to 7 take their scan inputs from the lockup latch at the end of the
previous slice's chain, which opens on the falling edge, so half a shift cycle
counts as outside. Slice 0 takes them from the top's scan input pins. The scan
outputs of slice 7 end their chains at the top's scan output pins on the south
edge, 320 um below the slice.

``make resequencer-flat-timing`` reports the least margin of each interface
over the eight slices in each mode, beside the flat timing reports, and fails
if any slice exceeds a budget in either mode, as well as on any negative flat
slack. On the layouts of commit d6b8aeb, from which the tables above were
measured, the flat slack through the slice ports was at least +49.4 ps in
setup (merge outputs of slice 7) and +7.2 ps in hold (plane link of slice 2,
at FF).

On the layouts of runs 24 and 25 the budgets hold at every interface in
functional mode but the merge outputs of slices 5 and 6, where the crossbar's
row paths spend up to 3.7 ps more than the budget, and miss in shift mode at
the descriptor address and the scan inputs too. The least margins over the
eight slices are given in the following table. The flat slack through the
slice ports stays positive, at least +41.2 ps in setup (scan outputs of slice
7, shift) and +8.1 ps in hold (plane link of slice 6).

================== ======= ==================== =====================================
Interface          Check   Least margin (ps)    Where
================== ======= ==================== =====================================
Plane link         setup   +61.3 (func),        slice 2, ``link_data[34]``, SS
                           +11.3 (shift)
Plane link         hold    +16.4                slice 6, ``link_data[45]``, FF
Merge inputs       setup   +13.3                slice 6, ``adv_round[2]``, SS
Merge inputs       hold    +39.3                slice 2, ``adv_round[4]``, FF
Merge outputs      setup   -3.7                 slice 6, ``rd_data[45]``, SS
Merge outputs      hold    +2.1                 slice 2, ``head_ready[26]``, SS
Descriptor address setup   +529.6 (func),       slice 5, ``desc_addr[3]``, SS
                           -135.4 (shift)
Descriptor data    setup   +45.7                slice 4, ``desc_data[28]``, SS
Scan input         setup   -60.3                slice 6, ``scan_in[1]``, SS, shift
Scan output        setup   +22.7                slice 7, ``scan_out[6]``, SS, shift
================== ======= ==================== =====================================

Other interfaces keep at least +27.0 ps. The margins come from ``make
resequencer-flat-timing`` on the layouts of runs 24 and 25.

3.3 Descriptor reads
--------------------

The top gives the descriptor address two cycles, because a read holds its
address until the result is taken, which an assertion in the read select
checks. The descriptor data is timed in one cycle at both levels. The slice's
``desc_data`` register and the top's capture register load on every edge, so
a record that is written during a read must reach the top whole within one
cycle. On the layouts of runs 24 and 25, the worst flat slack of the descriptor
data is +177.8 ps in setup and +78.4 ps in hold, over both modes and corners. ``scan_out`` ends on a lockup latch and is timed for setup in shift mode
only.

4. Clocks
=========

4.1 Insertion delay and port delays
-----------------------------------

The clock figures of the routed top are listed below, one session a corner,
with propagated clocks, the extracted parasitics and the functional
constraints. They were measured by ``make notes-clocks`` on the final database
of the top of run 25. Insertion delay counts from the clock pin of the top.
Port delays count from the clock edge at the clock pin to an output pin, or
from an input pin to its first register. The slack is taken against the port
budgets of *Egress cell resequencer: specification*, section 12, which count
from the mean clock arrival at the top's registers.

================================================ ===================== =====================
Figure (ps)                                      SS                    FF
================================================ ===================== =====================
``clk_core`` to the top's registers              544.3 to 671.4        338.1 to 427.9
``clk_core`` to the slices' clock pins           274.2 to 333.0        177.9 to 218.0
``clk_reg`` to its registers                     218.5 to 273.2        137.2 to 173.7
``clk_core`` to the output pins                  741.8 to 1,057.4      436.2 to 608.0
Output pins, setup and hold slack                +97.7 and +113.7      +329.1 and +70.4
``credit_return`` to its registers               250.9 to 291.6        119.2 to 130.2
``credit_return``, setup and hold slack          +148.7 and +166.1     +378.8 and +53.3
``clk_reg`` to ``reg_ack`` and ``reg_rdata``     664.4 to 1,008.1      385.8 to 532.8
``reg_ack`` and ``reg_rdata``, setup and hold    +4,227.5 and +412.7   +4,606.0 and +222.6
slack
Register-port inputs to registers                353.5 to 1,601.2      205.9 to 787.9
Register-port inputs, setup and hold slack       +3,298.8 and +312.9   +4,144.6 and +178.1
================================================ ===================== =====================

The slices' own trees add their insertion delay (section 3.1) behind their
clock pins. The latest output pin is ``out_data[188]`` at SS and
``out_data[232]`` at FF. Setup binds at SS and hold at FF. The latest
register of ``clk_core`` is the crossbar's data register, behind its clock
gate, where the tree builder gives the far slices' data the time they need.

Flat timing counts the capture edge from a mean clock arrival that it takes
over the slices' registers as well as the top's own, so it leaves the ports
less time than the budgets of the specification do. On the layouts of runs 24
and 25 it passes in every mode and corner: setup +28.5 ps at func SS,
+241.5 ps at func FF, +41.2 ps at shift SS and +189.1 ps at shift FF, and hold
+19.8 ps at SS and +7.0 ps at FF (run 25, section 5).

Two layout settings serve the flat ends that run 20 missed. The slice's lockup
latches, which launch the chains into the next slice on the falling edge, hang
on a clock buffer of their own fed two levels above their leaves, so slice 7's
last scan outputs leave earlier (run 20 read -10.7 ps at ``scan_out[4]``). The
top's layout constraints take the minimum input delay of ``credit_return``
30 ps below that of the functional constraints, because flat timing takes the
mean clock arrival at FF over the slices' registers too, 31 ps before the
top's own on run 20 (which read -3.1 ps there).

4.2 Clock-domain crossings
--------------------------

The top has two clock domains, ``clk_core`` and ``clk_reg``, and the slices run
on ``clk_core`` alone. Four single-bit levels cross in two-stage synchronizers:
the request and the acknowledge of each of the two four-phase handshakes, the
core's settings-applied status and the register domain's reset state. Every
other crossing carries data held stable from the request until the acknowledge
has been seen. The constraints bound each crossing to one core period and
check no hold across the domains. The crossing list beside the top's sign-off
configuration covers the functional mode.

5. Resets
=========

Each domain has its own reset pin, active low. A pin asserts its domain's reset
asynchronously at a two-stage synchronizer, and two further flip-flops make
both assertion and release take effect on a clock edge of the domain. The
slices enter and leave reset one cycle after the merge (*Egress cell
resequencer: specification*, section 2.2). The outcome of each reset, alone and
together, is listed below from *Egress cell resequencer: interface*, section
1.5.

=============================== ======================================== ========================================
Event                           Traffic manager                          Register host
=============================== ======================================== ========================================
``rst_core_n`` low alone        ``out_valid`` is held low and the other  Core-domain reads are not answered. A
                                outputs are zero. ``credit_return`` is   read that the core answered before its
                                still counted, and every pick in flight  reset took effect can still be
                                gives its credit back inside the block.  acknowledged, with the value from
                                                                         before it. Register-domain registers
                                                                         stay accessible.
``rst_core_n`` released         Cells resume once the register domain    Core-domain reads complete once the
                                has sent the settings again and the core settings are applied (PLANE_STATUS bit
                                has applied them. Every source is        16). Counters and status read their
                                unsynchronized, so its first cell leaves values after reset.
                                with ``out_lost`` high.
``rst_reg_n`` low alone         Traffic goes on with the settings last   Settings return to their defaults. The
                                applied.                                 reset takes effect at the third
                                                                         ``clk_reg`` edge after the fall. An
                                                                         access that completes at one of the
                                                                         two edges before is still acknowledged,
                                                                         and any other ends without ``reg_ack``
                                                                         and must be raised again.
``rst_reg_n`` released          The default settings are applied, which  ``reg_req`` is first sampled at the
                                may change the credit counter by the     fifth ``clk_reg`` edge after the
                                difference of the limits.                release.
Both low together               As each alone, and the credit counter    As each alone. Both pins are held low
                                and the applied limit are set to the     together for at least three ``clk_reg``
                                default limit of 32.                     cycles.
=============================== ======================================== ========================================

With both resets together the credit counter restarts at the full limit, so it
assumes that the traffic manager holds no cell. A traffic manager that keeps
cells across this reset and returns their credits afterwards will be sent more
cells than it has places, so it must be reset with the block or discard those
credits.

6. Power
========

6.1 Static drop
---------------

The static IR-drop limit of 2.5% per rail is shared out as 2.0% for the top and
0.5% for a slice, because the two drops add. The drops are listed below at TT
and 0.7 V. The sign-off rows are still those of the earlier layouts, with the
run that made each, until the sign-off analyses of run 18 have finished. The
project's own drop check (``make check-ir``) ran on both layouts of run 18. It
draws the timer's static power estimate for the cells and the SRAM estimates of
section 6.2, so its figures are estimates. It feeds each slice through the
top's vias in each of its placements, where the sign-off analysis feeds the
slice over its M6 supply pins. The sum adds the top's worst drop at a slice's
supply pins to that slice's own worst drop in its placement, which bounds the
drop at the slice's cells.

==================================== ================== ================== ======= ==================================
Figure                               VDD                VSS                Budget  Source
==================================== ================== ================== ======= ==================================
Slice, sign-off                      Passed (0.39%)     Passed (0.34%)     0.5%    Run 10, final layout; passed
                                                                                   again in runs 14 to 16
Top, sign-off                        1.21% (8.46 mV)    1.63% (11.43 mV)   2.0%    Runs 15 and 16, final layout
Slice, own check (estimate)          0.51% (3.54 mV),   0.50% (3.49 mV),   0.5%    Final layouts, worst placement,
                                     u_slice_2          u_slice_0 and 6            run 18
Top, own check (estimate)            1.58% (11.08 mV)   1.27% (8.86 mV)    2.0%    Final layout, run 18
Top at slice pins (estimate)         0.70% (4.91 mV),   0.67% (4.72 mV),   none    Final layout, worst slice,
                                     u_slice_2          u_slice_2                  run 18
Sum at the slices (estimate)         1.21% (8.45 mV),   1.14% (7.99 mV),   2.5%    Final layouts, worst slice,
                                     u_slice_2          u_slice_3                  run 18
==================================== ================== ================== ======= ==================================

The sign-off command prints no figure for a net that passes. The slice's
figures in parentheses are the worst nodes that run 10, section 3, reads from
the sign-off analysis's voltage files, 2.71 mV on VDD and 2.35 mV on VSS, both
at the descriptor register file. The top's worst nodes lie at the notch's west
edge, among the output buffers that drive the notch-edge pins, VDD at (286.3,
317.3) um and VSS at (289.6, 318.1) um (run 15, section 4). With the bump
pattern of section 1.4 the VSS node keeps 0.37% of the supply in hand (0.20%
on run 14's placement); on the first layout at this outline, with the earlier
pattern, it kept 0.09%.

The own check reads 0.51% on VDD for the slice in the placement of
``u_slice_2``, and 3.53 mV, also above the 3.50 mV budget, in the placements of
``u_slice_0``, ``u_slice_1``, ``u_slice_6`` and ``u_slice_7``. This is a listed
miss of the own check. The sign-off analysis passed the slice (run 10), and the
sum stays within 2.5% at every slice.

6.2 Power
---------

The power figures are listed below. The SRAMs have a typical view only, and
their power is the estimate given by the requirements, so every figure that
includes them is an estimate.

========================================== =============== ==============================================
Figure                                     Value           Source
========================================== =============== ==============================================
Slice, sign-off workload at TT (estimate)  39.3 mW         Runs 12, 14 and 16, sign-off power check of
                                                           the final layout
Top, sign-off workload at TT (estimate)    339.7 mW        Run 16, sign-off power check: eight slices
                                                           at 39.32 mW each and 25.2 mW of the top's own
Slice, static estimate at TT               34.5 mW         Own drop check, final layout, run 18
Top with eight slices, static estimate     331.0 mW        Own drop check, final layouts, run 18
SRAM 256x128, each of four a slice         3.0 mW          Specification, section 11
SRAM 256x32 (link RAM)                     1.0 mW          Specification, section 11
Register file 64x64 (descriptors)          1.5 mW          Specification, section 11
SRAMs of one slice                         14.5 mW         Specification, section 11
========================================== =============== ==============================================

7. Scan
=======

The design has full scan with 12 chains at the top. Chains 0 to 3 hold the
top's own flip-flops and chains 4 to 11 each run through chain ``k`` of all
eight slices in plane order, from ``u_slice_0`` to ``u_slice_7``. Each slice
chain ends on a lockup latch at the slice's scan output, and each of the top's
own chains ends on a lockup latch at its ``scan_out`` pin. The four
synchronizer flip-flops with an asynchronous clear are left out of the chains.
In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at
200 MHz.

The chains of the final netlists of run 18 are listed below, with the polarity
that the shift simulation (``make scan-shift``) found from ``scan_in`` to
``scan_out``. Every chain passed.

======== ========== ================================== ========== ============
Chain    Clock      Contents                           Length     Polarity
======== ========== ================================== ========== ============
0 to 2   clk_core   Top's core-domain flip-flops       2,585 each Inverted
3        clk_reg    Top's register-domain flip-flops   140        True
4 to 11  clk_core   Chain ``k`` of slices 0 to 7       5,224 for  True
                    (653 or 654 flip-flops a slice)    even k,
                                                       5,232 for
                                                       odd k
======== ========== ================================== ========== ============

On the slice netlist alone, the chains of 653 flip-flops are inverted and those
of 654 are true. The longest chain takes 5,232 shift cycles, 26.2 us a load at
200 MHz. The links of the slice chains run from slice 5 in the south row to
slice 6 in the north row, and the chains leave slice 7 at the band, 320 um
above their pins on the south edge. These links are timed in shift mode, whose
flat timing had a worst setup slack of +48.3 ps at SS and a worst hold slack of
+9.0 ps at FF (run 18).

8. Sources of the figures
=========================

The sources of the figures above, and the step that refreshes each, are listed
below.

========================================== ============================================ ==================================
Figures                                    Source                                       Refreshed by
========================================== ============================================ ==================================
Outline, notch corners, pins, keep-outs    Top's final DEF                              ``make notch-pins``, generated
                                                                                        into the pin table
Slot origins                               Top's final DEF                              Read by hand
Channel widths                             Top's final DEF                              ``make check-layout``
Clock insertion and port delays            Top's final database, SS and FF sessions     ``make notes-clocks``, reports in
                                                                                        ``build/handoff-notes``
Slice clock insertion, slice pins          Slice's LEF and Liberty views                ``make plane_slice-abstract``
Bump map                                   Top's sign-off power settings                ``make power-sources``
Slice port slack and margins               Flat timing of both levels                   ``make resequencer-flat-timing``,
                                                                                        table beside its reports
Static drop, own check                     Final layouts of both levels                 ``make check-ir``
Static drop and power, sign-off            Run records                                  Whole or partial sign-off runs
Scan chains                                Chain reports of both levels, shift run      ``make scan-shift``
========================================== ============================================ ==================================

The flat timing check stops before it writes the port budget table when any
flat path fails, as it did for run 18. The table is then written by
``flow/resequencer/port_budgets.py`` from the four flat reports, in the same
order as the check gives them.

``make notch-pins-fault`` shows the pin table script failing on a missing
DEF, an outline that is not an L, a pin that cannot be parsed, a pin inside
the notch and a pin list cut short, and passing on an excerpt of the real DEF.
``make notes-clocks-fault`` shows the clock report failing without its
database.
