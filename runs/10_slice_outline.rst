.. ==========================================================================
.. 10_slice_outline.rst  The slice at its frozen outline
.. ==========================================================================

==========================================
Run 10: the slice at its frozen outline
==========================================

1. Outline and utilization
==========================

The slice was laid out at the outline recorded at RTL freeze (run 08), 86.94 by
220 um, on the RTL of run 09. The own utilization check (``make check-layout``)
asks for 54% within one point of the routed core.

============================ =============== =============== ===============
Slice                        Run 05 (80 um)  First, 86.94 um Final, 86.94 um
============================ =============== =============== ===============
Commit                       fba0399         23d2c07         c91c205
Routed cells                 27,606          28,523          26,038
Cell area (um2)              4,057           4,158           3,919
Utilization of the core      58.73%          54.55%          53.30%
Flow setup, SS (ps)          +35.4           +25.4           +14.9
Flow hold, SS and FF (ps)    +13.5           +13.3           +13.5
Router violations            0               0               0
============================ =============== =============== ===============

2. Growth from placement to routing
===================================

The placed slice of run 05 had 22,366 cells and the routed one 27,606 (+23%).
The flow's cell report now counts the routed cells by the step that made them,
from the names that each step gives its cells.

===================== ================= ================= =================
Cells from            Run 05 (80 um)    First, 86.94 um   Final, 86.94 um
===================== ================= ================= =================
Synthesis             about 19,200      19,481            19,437
Hold repair           4,975             5,488             3,174
Setup repair          2,256             2,302             2,227
Port buffers          785               786               786
Clock tree            370               368               316
Tie cells             not counted       90                90
Scan lockup latches   8                 8                 8
===================== ================= ================= =================

The run 05 column was counted from that run's DEF by the same name patterns.
Hold repair was the largest share. Tracing each hold buffer back to the
register that starts its chain showed 3,506 of the 5,488 behind the staging
register, on its paths into the four cell-buffer SRAMs. At FF the cell
buffers were clocked at 145 to 183 ps, from the input of a leaf buffer up to
100 um away, while the staging register, behind its clock gate, was clocked
at 121 ps. The SRAMs' 50 ps hold then needed about 80 ps of delay on each of
the 512 data bits. The same SRAMs' read data had 190 ps of hold to spare at
the read port, and their setup paths 500 ps.

Each column of cell buffers now has a clock buffer of its own near its clock
pins, fed from the root of the tree (commit c91c205). Hold buffers fell from
5,488 to 3,174, those behind the staging register from 3,506 to 969, and the
routed slice by 2,485 cells. Two trials did not serve. With the cell buffers'
clock pins on the root net itself, their long wires slowed the whole tree and
hold repair rose to 8,524 cells. One buffer level further up the tree than
before gained nothing (5,509), because the 44 ps of wire to the pins remained.

Of the remaining hold buffers, 858 start at the per-source registers and most
of the rest at scan-chain neighbours. Shift paths between flip-flops on
different leaves need them, and a stitch by clock leaf would avoid part of
them. That was not tried.

3. Static drop
==============

Run 05 read 1.37% on VDD and 1.24% on VSS at the descriptor file's feed point,
against 0.5%. The sign-off analysis puts each SRAM's power at its centre, and
one core M5 strap pair crossed the 8.36 um wide file, so its current came up
through a few vias. Every SRAM now has M5 straps of its own at 1.08 um pitch
across its M4 supply bars, joined to the M6 straps. The descriptor file and
link RAM stand 4.32 um off the pin edge, so that their straps leave the pin
tracks below them free.

The whole sign-off run of the first layout then read the drop at a standard
cell instead of an SRAM. VDD passed and VSS read 0.50071% (3.5 mV at
``clkbuf_3_2__f_clk_core``, 28.8, 106.9 um), with up to 2.7 um of M2 rail
between a cell and its via stack to the M5 straps. With the core M5 straps at
3.6 um pitch, ``signoff run --only ir`` passed both nets on the final layout.

::

    OPEN  ir           1 of 2 items passed, 1424 s
            fail drop/VSS: 0.50071 % (at most 0.5), 3.5 mV at clkbuf_3_2__f_clk_core (28.782, 106.92)
    PASS  ir           2 of 2 items passed, 825 s

The five worst nodes of each net, from the sign-off command's voltage files
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), are listed below, in mV of
drop at TT with 0.5% being 3.5 mV. The VSS file of run 05 was overwritten by a
later run before it was read, so only its VDD nodes are given.

============================================ ============================================ ============================================
Run 05, 80 um (fba0399)                      First at 86.94 um (23d2c07)                  Final (c91c205)
============================================ ============================================ ============================================
VDD: descriptor file (4.18, 13.92) 9.61      VDD: filler (28.84, 107.19) 2.77             VDD: descriptor file (4.18, 18.24) 2.71
VDD: link RAM (75.78, 21.17) 2.33            VDD: filler (28.94, 107.19) 2.77             VDD: west SRAM clock buffer (19.33, 174.69) 2.25
VDD: filler (24.79, 78.57) 2.17              VDD: clkbuf_3_2 (28.78, 107.19) 2.77         VDD: filler (18.90, 174.69) 2.20
VDD: filler (24.89, 78.57) 2.17              VDD: descriptor file (4.18, 18.24) 2.71      VDD: row end (18.79, 174.69) 2.20
VDD: clkbuf_leaf_8 (24.95, 78.57) 2.17       VDD: filler (29.05, 107.19) 2.61             VDD: row end (18.79, 174.69) 2.20
--                                           VSS: clkbuf_3_2 (28.78, 106.92) 3.51         VSS: east SRAM clock buffer (67.55, 174.42) 2.35
--                                           VSS: filler (28.84, 106.92) 3.51             VSS: descriptor file (4.18, 18.24) 2.35
--                                           VSS: filler (28.73, 106.92) 3.51             VSS: row end (68.09, 174.42) 2.31
--                                           VSS: filler (29.05, 106.92) 3.28             VSS: row end (68.09, 174.42) 2.31
--                                           VSS: filler (28.94, 106.92) 3.28             VSS: filler (68.01, 174.42) 2.31
============================================ ============================================ ============================================

Every SRAM was checked in the final files: the descriptor file is the worst
macro on both nets at 0.39% and 0.34%, and the other five lie below it.

4. Pins at the top
==================

The top's whole routing check on the last layout of run 06 found 6,668
end-of-line keep-out markers (684 on M4 and 5,984 on M5), each where a top wire
met a slice pin. The abstract carried a copy of each pin and the pin's own wire
behind it as obstructions touching the pin, and the keep-out of a wire that
ends on the pin reached them. The router had reported no violation.

::

    fail rules/Lef58EolKeepOut/M4: 684 in .../routing/violations.txt: inst:u_slice_0 and net13208 at 10.084 187.488 um, ...
    fail rules/Lef58EolKeepOut/M5: 5984 in .../routing/violations.txt: _07830_ and inst:u_slice_0 at 19.168 219.924 um, ...

Longer pins alone (0.3 um) moved the markers to the pins' inner ends, 312 of
them in a 40 by 80 um window at slice 0. A routing blockage behind the pins
made the slice's router leave 1,935 violations. ``abstract_pins.py`` now cuts
the abstract's obstructions back 72 nm from every signal pin; the metal removed
belongs to the pin's own net. The first tiles of the top's routing check on the
new abstract hold no marker at a slice pin.

5. Not run
==========

The whole sign-off run of the first layout (23d2c07) passed every check but
the mutants (24 of 30 caught, against 26) and the drop above. The final layout
has had only the drop check and the flow's own reports so far; its whole run is
part of the release run.
