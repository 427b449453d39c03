.. ==========================================================================
.. runs.rst  Table of layout runs
.. ==========================================================================

==============================
Egress cell resequencer: runs
==============================

Every layout run that decided something is listed below, with the stage it
reached. Up to placement, slack is at the slow corner with ideal clocks and
placement parasitics; from the clock tree on, the flow's own timing has
propagated clocks, setup at SS and hold at SS and FF, and the routed rows give
the sign-off command's figures where it ran. Overflow is the global router's
last count in tracks, DRC the detailed router's violations. Area is the
standard-cell area without macros or taps. Each run has a short record beside
this file.

=== =========== ========= ================ ========== ======== ========= ======== ====== ====================== ================
Run Level       SOURCES   Stage            WNS (ps)   TNS (ns) Hold (ps) Overflow DRC    Area (um2)             Commit
=== =========== ========= ================ ========== ======== ========= ======== ====== ====================== ================
01  both        64 and 48 synthesis        -151, -196 --       --        --       --     3,442 slice, 6,466 top 84ad375, fcd9116
02a plane_slice 64        placement        +27.3      0.0      +26.2     --       --     4,130                  84ad375
02  plane_slice 48        placement        +13.7      0.0      +26.3     --       --     3,500                  94069e8
03a resequencer 64        placement        -195.1     -269.4   --        --       --     --                     before fcd9116
03  resequencer 48        placement        -0.0       0.0      --        --       --     8,157                  5fcf425
05a plane_slice 48        clock tree       -18.0      -0.51    +4.7      --       --     --                     e2050db
05c plane_slice 48        routed, sign-off +17.7      0.0      +11.0     2        0      4,115                  d5198da
05  plane_slice 48        routed, sign-off +35.2      0.0      +12.3     3        0      4,057                  fba0399
06a resequencer 48        global route     --         --       --        117,588  --     --                     before 04dea1c
06d resequencer 48        detailed route   +17.9      0.0      +13.3     --       24,034 --                     before 04dea1c
06e resequencer 48        routed           +43.9      0.0      +14.3     --       1,042  7,882                  before ddeed26
06  resequencer 48        routed, sign-off +43.2      0.0      +21.9     25       0      7,882                  ddeed26
07  both        48        flat timing      +34.5      0.0      +13.5     --       --     --                     ddeed26
10a plane_slice 48        routed, sign-off +26.5      0.0      +13.9     2        0      4,158                  23d2c07
10  plane_slice 48        routed           +14.9      0.0      +13.5     2        0      3,919                  c91c205
11a resequencer 48        routed           +41.3      0.0      +22.5     --       0      8,242                  f576ed9
11  resequencer 48        routed           +12.6      -0.06    +22.6     10       0      8,229                  6947dda
11f both        48        flat timing      +12.6      0.0      +13.5     --       --     --                     6947dda
12  plane_slice 48        release sign-off +12.5      0.0      +13.2     2        0      3,919                  054f01e
12  resequencer 48        release sign-off -4.0       -0.004   +21.9     10       0      8,229                  054f01e
13  resequencer 48        slack check      +2.1       0.0      +21.9     --       0      --                     after v1.0
14  plane_slice 48        whole sign-off   +12.5      0.0      +13.2     --       0      3,919                  5566706
14  resequencer 48        whole sign-off   +2.1       0.0      +21.9     --       18     8,237                  5566706
14f both        48        flat timing      +11.3      0.0      +13.5     --       --     --                     5566706
14t resequencer 48        trial, abstract  +33.7      0.0      +21.8     --       24     --                     after 5566706
15  plane_slice 48        whole sign-off   +12.5      0.0      +13.2     --       0      3,919                  a0bb3c0
15  resequencer 48        whole, cut       +34.7      0.0      +21.8     18       0      8,343                  a0bb3c0
15f both        48        flat timing      +29.0      0.0      +13.5     --       --     --                     a0bb3c0
16  plane_slice 48        release sign-off +12.5      0.0      +13.2     --       0      3,919                  69187b9
16  resequencer 48        whole sign-off   +34.7      0.0      +21.8     18       0      8,343                  69187b9
17  resequencer 48        release sign-off +34.7      0.0      +21.8     18       0      8,343                  b16d717
18  plane_slice 48        whole sign-off   +31.2      0.0      +12.0     --       0      3,911                  808d8c7
18  resequencer 48        routed           +5.0       0.0      +22.4     --       --     8,390                  808d8c7
18f both        48        flat timing      -7.6       -0.008   --        --       --     --                     808d8c7
19  resequencer 48        routed           -1.2       -0.001   +22.4     --       --     8,446                  8066f8c
19f both        48        flat timing      +9.4       0.0      +8.0      --       --     --                     8066f8c
19  plane_slice 48        whole sign-off   +31.2      0.0      +12.0     --       0      3,911                  8066f8c
19  resequencer 48        slack check      +21.1      0.0      +21.9     --       --     8,446                  8066f8c
20a resequencer 48        global route     --         --       --        10,806   --     --                     before 56b19ac
20b resequencer 48        detailed route   --         --       --        77       43     --                     before 56b19ac
20  plane_slice 48        whole sign-off   +5.7       0.0      +11.8     --       0      4,373                  56b19ac
20  resequencer 48        routed           -22.0      -0.088   +20.1     31       0      9,601                  56b19ac
20f both        48        flat timing      -10.7      -0.016   -3.1      --       --     --                     56b19ac
21a resequencer 48        detailed route   -205.0     -8.387   +18.9     1,686    3,108  11,113                 --
21  plane_slice 48        whole sign-off   -3.3       -0.013   +7.0      --       0      4,757                  --
21  resequencer 48        routed           -19.2      -0.144   +20.1     323      0      11,254                 --
21  resequencer 48        slack check      +5.6       0.0      +18.9     --       --     11,254                 --
21f both        48        flat timing      -9.3       --       +9.1      --       --     --                     --
22a resequencer 48        global route     -786.9     -1,347   +6.7      332      --     --                     before 7f14f9e
22c resequencer 48        detailed route   -109.4     -1.550   +20.0     --       2,175  --                     before 7f14f9e
22e resequencer 48        routed           -355.6     -1.278   +20.1     851      0      --                     before 7f14f9e
22  plane_slice 48        whole sign-off   +14.3      0.0      +8.8      --       0      4,747                  7f14f9e
22  resequencer 48        routed           -12.8      -0.020   +20.1     463      0      10,793                 7f14f9e
22  resequencer 48        slack check      0.0        0.0      +19.2     --       --     10,793                 7f14f9e
22f both        48        flat timing      0.0        0.0      +8.8      --       --     --                     7f14f9e
23  plane_slice 48        routed           -5.1       -0.066   +8.8      --       0      4,747                  3612846
23  resequencer 48        whole, stopped   0.0        0.0      +19.2     --       --     10,793                 3612846
23f both        48        flat timing      0.0        0.0      +8.8      --       --     --                     3612846
24a plane_slice 48        routed           -9.2       -0.128   +5.4      --       0      5,018                  ea4270e
24b plane_slice 48        routed           -36.7      -1.248   +5.3      --       0      4,913                  before 7159245
24c plane_slice 48        whole sign-off   +33.3      0.0      +5.3      --       0      4,837                  7159245
24  plane_slice 48        whole sign-off   +32.0      0.0      +5.1      --       0      4,973                  7efd4fb
24t resequencer 48        routed           -56.4      -0.627   +20.1     995      0      10,926                 7159245
24t resequencer 48        slack, func SS   -5.6       --       --        --       --     10,926                 7159245
24u resequencer 48        global route     --         --       --        failed   --     --                     7efd4fb
24v resequencer 48        global route     -254.0     -1.875   +20.0     2,796    --     --                     after 7efd4fb
24w resequencer 48        global route     -409.0     -7.677   +19.6     829      --     --                     after 7efd4fb
24x resequencer 48        global route     --         --       --        failed   --     --                     after 7efd4fb
24y resequencer 48        global route     --         --       --        failed   --     --                     after 7efd4fb
24z resequencer 48        global route     --         --       --        failed   --     --                     after 7efd4fb
25a resequencer 48        global route     --         --       --        failed   --     --                     before 61a46c6
25b resequencer 48        global route     -139.9     -1.659   +20.0     88       --     --                     before 61a46c6
25  resequencer 48        routed           -4.8       -0.005   +20.1     79       0      11,239                 61a46c6
25  resequencer 48        whole, stopped   +45.7      0.0      +10.4     --       --     11,239                 103f9df
25f both        48        flat timing      +28.5      0.0      +7.0      --       --     --                     61a46c6
=== =========== ========= ================ ========== ======== ========= ======== ====== ====================== ================

Run 04, the mutant checks of both levels, reached no layout stage; its record
gives the caught shares. Run 08 records the RTL freeze and the outline that 54%
utilization of the routed slice gives, and run 09 the RTL fix that a directed
bench run called for. Runs 10 and 11 are the layouts at the frozen outline. The
WNS of run 11 is the worst flip-flop endpoint; its TNS comes from five scan
outputs that the layout's constraints hold 80 ps tighter than the shift mode
(run 11, section 1). The release run (run 12) gives the sign-off figures of the
final layouts; the top's run had reported its timing but not every check when
the release was landed. Run 14 is the whole sign-off run of both levels on the
final layouts: the slice passed, and the top failed drc with 18 spacing errors
behind slice pins and timed out in the constraint audit. Its DRC column counts
the sign-off drc markers. Row 14t is a trial layout of the top on the slice
abstract that run 14 fixed, judged by the slack and drc checks alone. Run 15
laid the top out again on a slice abstract that also carries the slice's via
cuts near its edges, and ran the whole sign-off of both levels on it; the
top's run was ended by a machine stop before its last checks (row "whole,
cut"). Run 16 rebuilt both levels from the committed files on the replaced
machine, with the same files by SHA-256, and ran the whole sign-off of both
levels on them, and the slice's release run: both levels gave SIGNOFF PASS. Run
17 is the top's release run on the same files, which gave SIGNOFF PASS, and
the bench cases that raise the second mutant draw to 27 of 30 at both levels.
Run 18 laid both levels out again after the RTL change for the rejoin weak
points: the slice's whole run gave SIGNOFF PASS, the top's whole run was
ended by the machine's replacement before its last checks and gave no
verdict, and flat timing missed at one cell output. Run 19 added an allowance
for the cell outputs to the top's layout constraints and laid the top out
again; its WNS row is the layout's own view, where one scan output misses by
1.2 ps against a margin that the sign-off modes do not have (run 19,
section 2). Flat timing passes on it, and the slice's whole run, on the same
slice GDS as run 18, passed again. The top's whole sign-off run has not been
made on the layouts of runs 18 and 19. Run 20 laid both levels out after the
failure and rejoin rules were changed. The top's larger merge overflowed
global routing at the elbow at a placement density of 0.4 (row 20a) and left
detailed-routing violations there at 0.5 (row 20b); at 0.6 it routed clean.
Its WNS row is the layout's own view, where two scan outputs and ten plane
inputs miss (run 20, section 2). The slice's whole run gave SIGNOFF PASS;
flat timing misses at one scan output in shift mode and in hold at
``credit_return``.

Run 21 laid both levels out after the failover proof rules were changed.
The top's merge grew again, and at density 0.6 its detailed route left 3,108
violations at the elbow (row 21a, the layout flow's own view at global route,
and the global router's overflow after repair); at 0.65 it routed clean. The
slice's whole run failed on setup slack (-3.3 ps at a merge input against its
budget) and on mutants. The top's whole run was not made: its slack check
passed. Flat timing misses by 9.3 ps inside the merge at func SS (run 21).

Run 22 laid both levels out after the slice gained the proof bit of the
failover rules. The slice met its sign-off slack with its phase inputs laid out
25 ps inside their budget, and its whole run failed on mutants only. The top
no longer routed at density 0.65 (row 22a) nor at 0.64 alone (row 22c). With
the mouth of the channel west of slice 3 kept free of cells it routed clean: a
blockage 30 um wide missed setup on the crossbar's data (row 22e), and one
20 um wide met (row 22). Flat timing passes (row 22f). The changes of runs 21
and 22 landed together as commits 1ee09db to 3612846, so the states that run
21 laid out are not in the history and its rows name no commit.

Run 23 built the layouts of run 22 again from commit 3612846 on a new machine,
with the same figures, and made the top's whole sign-off run on them.

Run 24 laid the slice out four times after the failure, rejoin and round-jump
mends. The first layout (row 24a) had grown by 2,700 cells and missed setup,
a cheaper rule then missed by 36.7 ps at the phase input (24b), and taking the
write phase one cycle ahead closed it (24c). The whole run of 24c found an
undriven net in the synthesized slice, and row 24 is the layout after its mend.
It passed every sign-off check but mutants. The top routed only on the faulty
slice of 24c (24t), with the sign-off slack check 5.6 ps short at func SS. On
the final slice global routing failed at the band's inner corner (24u), and
five changes aimed at that corner either failed too or missed setup by 254 to
409 ps at global route (24v to 24z). None of them was kept, so those rows name
no commit.


Run 25 found the cause of run 24's failed global routing in the crossbar,
which synthesis had built so that three data buses crossed under the notch.
With the planes ORed by row (c196250), global routing overflowed instead at
the mouth of the channel west of slice 2, where the placer had put the west
row's gates (25a). A blockage at the top of each south channel cleared that,
but hold buffers behind the row OR cost 140 ps of setup (25b). A second setup
repair after hold repair closed it, and the top routed clean (row 25). Flat
timing met in every mode and corner (25f). The top's whole sign-off run passed
its slack, DRC, LVS and mutant checks, failed its drop check, and was stopped
in its constraint audit.
