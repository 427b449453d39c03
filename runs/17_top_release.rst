.. ==========================================================================
.. 17_top_release.rst  Top release run, added cases for the second draw
.. ==========================================================================

==================================================================
Run 17: the top's release run and the cases for the second draw
==================================================================

Run 16 signed both levels off and passed the slice's release run, but left
the top's release run undone and found 21 survivors in another draw of
mutants (``--seed 2``). This run passes the top's release run on the same
files and adds the bench cases that catch ten of those survivors.

1. The top's release run
========================

``signoff run signoff/resequencer.toml --release --out
build/signoff-release/resequencer`` ran on commit b16d717, with the layouts
of run 16 (top GDS 3103979e, slice GDS bdd414e3 and slice DEF 2d36330c by
SHA-256, first 8). A release run holds every release bar and allows no open
item. It started at 23:36 and ended at 03:31, after 236 minutes, with
**SIGNOFF PASS resequencer: 30 passed; not applicable: frozen, antenna,
rebuilt, faults**. The figures, read from its report:

============ ======== =====================================================================
Check        Verdict  Figure or note
============ ======== =====================================================================
slack        Pass     42 of 42; setup +34.7 ps (func, SS), hold +21.8 ps (FF); as in run 16
electrical   Pass     13 of 13; worst slew 0.283 ns against 0.32 ns, worst load 11.2 fF
                      against 23.04 fF
ir           Pass     VDD 1.21% (8.46 mV) at (286.3, 317.3) um; VSS 1.63% (11.4 mV) at
                      (289.6, 318.1) um
drc          Pass     3 of 3; the deck ran on 649 of the 3,245 windows, with no marker in a
                      judged rule (608,820 in the 14 stock rules, as in run 16)
lvs          Pass     7 of 7; 0 of 70,345 nets open, 0 shorts, 0 of 1,164 ports unlabelled
routing      Pass     6 of 6, after 13,570 s; 0 violations, 0 of 70,343 signal nets open
mutants      Pass     27 of 30 and 19 of 20, the bench of commit b16d717
levels       Pass     read ``build/signoff/plane_slice-release/report.json``, the slice's
                      release run of run 16, which says PASS
record       Pass     18 of 18; every figure within its tolerance of ``runs/signoff.csv``
others       Pass     lock, size, structure, design, bench, equiv, coverage, rtl, placement,
                      gatesim, grid, macros, power (339.7 mW at TT), crossings, parasitics,
                      corners, sdc, clocks, constrained, exceptions and goals
============ ======== =====================================================================

The printout is in ``runs/signoff/resequencer_release.txt``. Both levels
have now passed their release runs on the files that ``make`` builds from
commit 69187b9. The drc check, as in every run so far, read a sample of the
die's windows.

2. Cases for the second draw
============================

The survivors of ``--seed 2`` lay in cases that no run set up: strict turns
among many ready sources, one source read on two planes in quick succession,
a lone cell stored inside the resync hold, a source wrapping past two
disabled planes, a freed address between another source's queued cells,
queues left behind and then purged from disabled planes, and a round jump
with a recovered plane out of service. The bench now sets up each of them
inside the runs ``credits``, ``timeout``, ``races`` and ``failures``; the
sign-off command allows no thirteenth run. The cases and the mutants that
they catch are listed in the verification plan, section 6.2. The bench
commits are 70c0658 to c06364b; the RTL did not change, and no added check
failed on it.

Each kill was first seen on a copy of the RTL with the one line changed by
hand, and then in the sign-off command's own mutant check. Each run below
had its own ``--out`` under ``build/signoff-t/``, on commit 1b45f52 (the
bench of c06364b differs only by a comment):

================================== ============== ============== ============== ==============
Draw                               Top, before    Top, after     Slice, before  Slice, after
================================== ============== ============== ============== ==============
All modules, ``--seed 2``          23 of 30       27 of 30       24 of 30       27 of 30
Control logic, ``--seed 2``        16 of 20       18 of 20       16 of 20       17 of 20
All modules, own draw              27 of 30       27 of 30       27 of 30       27 of 30
Control logic, own draw            19 of 20       19 of 20       18 of 20       18 of 20
================================== ============== ============== ============== ==============

The same runs' coverage check passed at both levels (top 945 of 947 lines
and 350 of 352 branches, the same two points missed as before; slice 392 of
392 and 151 of 151). The gatesim check (``--only gatesim``, on commit
c06364b) passed every run on both netlists of both levels, from all four
starts. The project's own coverage (``make coverage``) reads 428 of 428
lines and 349 of 349 branches, as before. The twelve runs took 32.5 to
37.4 s in these sign-off runs. The CI script, run with an empty home folder
in a clean clone of commit 241e2be, passed in 19 minutes, and its top bench
check noted 43 s against the 40 s asked for.

3. Other drc draws
==================

``signoff run signoff/resequencer.toml --only drc --seed N -j 7`` ran for
seeds 3 and 4 side by side after the release run, each with its own
``--out``, on the same files. Both passed, 3 of 3 items, after 4,932 and
4,889 s: each deck ran on another draw of 649 of the 3,245 windows and found
no marker in a judged rule (602,372 and 602,622 markers in the 16 rules that
stock blocks break too). With the sign-off draw and that of seed 2 (run
16), at most 2,596 windows have been checked; how far the draws overlap was
not read.

4. Not done
===========

* Eleven survivors of the second draw are left, with the reasons in the
  verification plan, section 6.2. The reasons come from reading the RTL and
  from the runs tried, not from a proof.
* The top's release run judged the bench of commit b16d717. The added cases
  were judged by the ``--only`` runs above, not by a whole or release run.
* ``make signoff`` was not repeated from a clean clone for this run, and no
  release tag was made.
