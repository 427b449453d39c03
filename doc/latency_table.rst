.. Made by make latency-table (tests/latency_table.py) at commit 103f9df
.. ==========================================================================
.. latency_table.rst  Grant-to-output latency, RTL and routed netlists
.. ==========================================================================

=====================================
Grant-to-output latency of each plane
=====================================

1. Measured latency
===================

The latency bench was run on the RTL and on the routed netlists of both
levels, with scan off. The table gives each plane's grant-to-output latency
in ``clk_core`` cycles and the number of picks it was measured on. Every
figure must be the same and at most 7.

=====  ===  =======  ====================
Plane  RTL  Netlist  Picks (RTL, netlist)
=====  ===  =======  ====================
0      5    5        44, 44
1      5    5        44, 44
2      5    5        48, 48
3      5    5        48, 48
4      5    5        48, 48
5      5    5        48, 48
6      5    5        48, 48
7      5    5        48, 48
=====  ===  =======  ====================

Every plane gives 5 cycles on the RTL and on the netlists.

2. Netlists
===========

The netlists were read in place, with the kit's cell models and the
project's memory and clock-gate models. The LVT and SLVT cells were
simulated with the RVT models, which have the same functions. The runs
have no delays, so timing is left to the flat timing check. The
checksums of the netlists are listed below.

=====  =====================================  ============
Level  File                                   SHA-256
=====  =====================================  ============
Top    ``build/resequencer/final/6_final.v``  948721ebb546
Slice  ``build/plane_slice/final/6_final.v``  e5c24a401e6a
=====  =====================================  ============
