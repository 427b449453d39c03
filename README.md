# Egress cell resequencer

The egress cell resequencer restores per-source cell order for one 400G egress
port of a line-card fabric interface chip, fed over eight fabric planes with 28%
speedup. Eight `plane_slice` partitions, each with six SRAMs, buffer the cells of
their plane; the `resequencer` top picks one ready source per cycle, reads its
cell through an 8-to-1 crossbar and sends it on a 512-bit credit-based link to the
egress traffic manager. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), as an
L-shaped top in a 582 by 540 um box, with the traffic manager in the notch (the
box's upper-right quarter).

![Routed top level](runs/images/resequencer_route.png)

**Status: both levels are signed off: the whole sign-off runs give SIGNOFF PASS for `plane_slice` and `resequencer` on both levels built by make from an empty build folder (run 16, commit 69187b9, layouts of commit 3d25353), and so do the release runs (`--release`) of both levels on the same files (slice in run 16, top in run 17 on commit b16d717); release 1.0 (tag `v1.0`, commit 054f01e) predates this and did not sign the top off.** Of the own checks, all pass but the slice's own drop check, a listed miss of 0.04 mV. A review with another draw of mutants (`--seed 2`) first left 7 survivors at the top and 6 at the slice; with the bench cases added in run 17 it catches 27 of 30 at both levels. The open items are listed below and in `signoff/pending`.

## Targets and results

The table gives each target with the figure measured for it, the run that
measured it (records in `runs/`) and the commit of the layout or RTL it was
measured on. Runs 10 and 11 are the layouts at the frozen outline; run 12 is
the release run, `make signoff` from a clean clone; run 14 is the first whole
sign-off run of both levels; run 15 laid the top out again on the slice
abstract that clears run 14's drc miss (commit 3d25353), and run 16 built both
levels again from the committed files on commit 69187b9, with the same GDS by
SHA-256, and ran the whole sign-off of both to SIGNOFF PASS. Run 17 passed
the top's release run on the same files and added bench cases for a second
draw of mutants.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice (sign-off, every mode and corner) | >= 0 at 1.0 ns | +12.5 ps (SIGNOFF PASS, and in the release run) | runs/16, 69187b9 |
| Setup, top (sign-off, every mode and corner) | >= 0 at 1.0 ns | +34.7 ps (func, SS), +100.6 ps (shift, SS); SIGNOFF PASS, and in the release run (run 17) | runs/16, 69187b9 |
| Hold, both levels (sign-off) | >= 0 with 8 ps uncertainty | slice +13.2 ps; top +21.8 ps (FF) | runs/16, 69187b9 |
| Flat timing across both levels, extracted | met in every mode at SS and FF | setup +29.0 ps (func, SS), +50.9 ps (shift, SS); hold +13.5 ps (FF) | runs/15, a0bb3c0 |
| Port budgets in all eight placements | flat slack >= 0 through every slice port | met; outside delay over the budget at 4 interface and slice pairs in func mode, listed in the integration notes, section 3.2 | runs/15, a0bb3c0 |
| Slice cells | 22,000 planned | 19,823 synthesized, 26,038 routed | runs/10, c91c205 |
| Top cells | 41,000 planned (corrected from 20,000, specification section 12) | 41,183 synthesized, 64,747 routed | runs/15, a0bb3c0 |
| Slice utilization (own check) | 54% within one point | 53.30% of the routed core | runs/10, c91c205 |
| Outline | slice 86.94 by 220 um, top box 582 by 540 um | both, as laid out | runs/10, runs/11 |
| Channels between slices (own check) | 10 um within 0.048 um, at most 12 | 10.020 um, and 10.048 um west of slices 0 and 6 | runs/11, 6947dda |
| SLVT share (own check) | <= 32% at each level | slice 1.47%, top 21.18% | runs/10, runs/15 |
| Throughput | >= 500 Gb/s | 512.0 Gb/s (bench run `workload`) | runs/12, 054f01e |
| Grant to output | <= 7 cycles, same on every plane | 5 cycles on every plane, on the RTL and on both routed netlists ([table](doc/latency_table.rst)) | runs/15, a0bb3c0 |
| Static drop, slice (sign-off) | 0.5% | passes on both nets | runs/16, 69187b9 |
| Static drop, top (sign-off) | 2.0% | 1.21% VDD, 1.63% VSS, both at the notch's west edge among the output buffers | runs/16, 69187b9 |
| Static drop, own check | 0.5% slice, 2.0% top | slice fed through the top's vias 0.51% VDD (miss, listed); top 1.66% VDD, 1.39% VSS | runs/15, a0bb3c0 |
| Routing (sign-off check) | no violation | both levels pass every rule; the top 0 of 70,343 signal nets open | runs/16, 69187b9 |
| DRC and LVS (sign-off) | clean | both levels pass both; the top's drc ran on the sign-off command's sample of 649 of its 3,245 windows, and on three other draws of 649 with `--seed 2`, 3 and 4, with no marker in a judged rule | runs/16 and 17, 69187b9 |
| Constraint audit (sign-off sdc, clocks, constrained, exceptions) | passes | both levels pass | runs/16, 69187b9 |
| Scan shift, every chain | length, polarity, no X | 8 slice and 12 top chains pass on the routed netlists | runs/15, a0bb3c0 |
| Coverage, all runs | 90% of lines and branches | 100% of lines and of branches with 3 written exclusions; the sign-off coverage check passes at both levels | runs/12, 054f01e |
| Mutants caught, all modules | 85% of 30 at each level | sign-off draw: slice 27 of 30, top 27 of 30, control bars met; review draw `--seed 2`: slice 27 of 30 (17 of 20 in control), top 27 of 30 (18 of 20) | verification plan, section 6; runs/17, 1b45f52 |
| Power (sign-off workload, TT) | -- | slice 39.3 mW; top 339.7 mW with eight slices at 39.32 mW each, 25.2 mW of its own (estimates: typical-only SRAM models) | runs/16, 69187b9 |

## Open items

- **Own drop check of the slice.** Fed through the vias that the top's straps
  drop onto its M6 pins, the slice reads 0.51% on VDD at slice 2 against 0.5%;
  the sign-off command, which feeds it over all its M6 pins, passes it. Slices
  under 17 M7 straps a net read 0.48%, those under 16 up to 0.51%; an M7 pitch
  that divides the slot pitch gave every slice 18 and still read 0.50% (run 14,
  section 2). The figure is unchanged in runs 15 and 16.
- **Top drop margin.** Sign-off reads 1.63% on VSS and 1.21% on VDD against
  2.0%, both at the notch's west edge among the output buffers (1.80% on VSS
  on run 14's placement); the own check reads 1.66% on VDD at a clock buffer
  in the band. Most of the drop at the notch edge lies in the grid below the
  mesh; a denser local grid there was not tried (run 14, section 3; run 15).
- **DRC on a sample.** The sign-off drc check of the top runs on 649 of the
  die's 3,245 windows. The sample covers both band-facing slice edges, where
  run 14's markers were, and three other draws of 649 windows (`--seed 2`, 3
  and 4) also found no marker in a judged rule (runs 16 and 17); at most
  2,596 windows have been checked, and the rest have not.
- **Mutants of another draw.** With `--seed 2` the sign-off command drew 30
  other mutants of all modules, of which the bench first caught 23 at the top
  and 24 at the slice (run 16). Cases added to four runs catch 27 of 30 at
  both levels (run 17). Eleven survivors of both draws of that seed are left;
  the verification plan, section 6.2, gives for each the reason read from
  the RTL, which no proof confirms. Two of the new cases rest on timing
  margins inside the design of 4 to 8 cycles, listed there too.
- **Hold buffers.** 3,174 of the slice's 26,038 cells are hold buffers, most on
  scan-shift paths between flip-flops on different clock leaves and at the
  per-source registers; a chain stitch by clock leaf was not tried (run 10).
- **Weak points found by reasoning, not simulated.** A rejoin report served
  after the sync guard has run out is not exercised by any run, and a plane
  that fails and recovers while the source stays unsynchronized could have its
  rejoin mark cleared by a stale report (run 09). No run needs the purge of a
  head behind the expected round through advances; it answers a starvation
  found by reasoning.

## Building and testing

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, the slice's flow to routed GDS with its floorplan and scan check, the
equivalence proof of the placed netlist and the scan shift of its routed
netlist (with the check's failure on a broken chain), the top's synthesis,
floorplan, placement and floorplan check, the sign-off command's early
constraint checks on both levels, line and branch coverage, and the project's
own grant-to-output latency (with its failure on a late plane) and four-state
checks. Other targets:

| Target | Result |
|---|---|
| `make signoff` | Both levels from the committed files to GDS, the whole sign-off run of each, then every own check below (`SIGNOFF_RECORD=--record` writes the figures into `runs/signoff.csv`) |
| `make plane_slice-final`, `make resequencer-final` | A level to routed GDS, a database after each stage in `build/` |
| `make plane_slice-abstract` | LEF and a Liberty view a corner of the routed slice, for the top |
| `make handoff` | The hand-off views of both levels in `build/handoff`, each read back, with a manifest (`handoff-fault`: bad inputs) |
| `make resequencer-flat-timing` | Both routed levels timed flat, each mode at SS and FF, with the port budgets of the eight placements (`-fault`: bad inputs) |
| `make scan-shift` | Scan shift through every chain of both routed netlists (`scan-shift-fault`: a broken chain) |
| `make check-layout` | Utilization, channels, SLVT share and static drop per rail (`check-layout-faults`: bad inputs) |
| `make coverage` | Line and branch coverage over all bench runs, with the written exclusions |
| `make latency`, `make latency-netlist`, `make latency-table` | Grant-to-output latency of each plane on the RTL and the routed netlists, and its table (`latency-fault`: bad inputs) |
| `make four-state` | No unknown output after reset |
| `make notch-pins`, `make notes-clocks` | The notch-edge pin table and the clock figures of the integration notes |
| `make model` | The two protocol models, outside CI |
| `make images` | The scaled layout pictures in `runs/images` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files. The project needs the machine's sign-off command, `signoff`,
which judges each level against the limits in `signoff/`; only SIGNOFF PASS
counts as signed off. The sign-off command is not wrapped or repeated here: the
project's own checks cover what it does not judge. The synthesis, layout,
simulation and equivalence tools that each step needs, with their versions, are
listed in [tools/README.rst](tools/README.rst), and `make model` needs the Debian
package `rumur`.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Function, pipeline, memories and their port schedule, floorplan, clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and transfer rules of both levels |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan and their fixes |
| [doc/models.rst](doc/models.rst) | Protocol models, their findings and what they leave out |
| [doc/verification.rst](doc/verification.rst) | Testbench, reference model, runs, coverage and mutants |
| [doc/integration.rst](doc/integration.rst) | Outline, notch-edge pins, slice views and budgets, clocks, resets, power and scan for chip integration |
| [runs/](runs/) | Run table, records and sign-off report excerpts |
