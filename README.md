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

**Status: the slice is signed off on the current RTL; the top is not.** The RTL was changed after run 16 to close two rejoin weak points that a directed bench reached (run 18). On the layouts of commit 8066f8c the slice's whole sign-off run gives SIGNOFF PASS (run 19, and run 18 on the same slice GDS), flat timing passes in every mode and corner, and the own checks pass except the slice's own drop check, a listed miss of 0.04 mV. The top's whole sign-off run has not been made on the current layout: the run on run 18's top was ended by the machine's replacement before drc, lvs, routing, the constraint audit and power, with every check printed until then passing, and the top was then laid out again (run 19) with an allowance that closes run 18's flat timing miss. On the current top, the sign-off command's slack and electrical checks pass (setup +21.1 ps, hold +21.9 ps; run 19), which is a partial run and no sign-off. The last top SIGNOFF PASS (runs 16 and 17, and the release run of run 17) is of the RTL before the rejoin change; release 1.0 (tag `v1.0`, commit 054f01e) predates both. The open items are listed below and in `signoff/pending`.

## Targets and results

The table gives each target with the figure measured for it, the run that
measured it (records in `runs/`) and the commit of the layout or RTL it was
measured on. Run 18 laid both levels out again after the RTL change for the
rejoin weak points (commit 808d8c7); run 19 laid the top out again with an
allowance on the cell outputs (commit 8066f8c) and ran the slice's whole
sign-off, the top's slack and electrical checks and every own check on it.
Rows that name run 16 or 17 are of the layouts before the RTL change (commit
69187b9): the top's whole sign-off run has not been made since.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice (sign-off, every mode and corner) | >= 0 at 1.0 ns | +31.2 ps (SIGNOFF PASS) | runs/19, 8066f8c |
| Setup, top (sign-off, every mode and corner) | >= 0 at 1.0 ns | +21.1 ps in the slack check alone (`--only slack,electrical`, SIGNOFF PARTIAL); the top's whole run has not been made on this layout. The last SIGNOFF PASS was +34.7 ps on run 16's layout | runs/19, 8066f8c |
| Hold, both levels (sign-off) | >= 0 with 8 ps uncertainty | slice +12.0 ps; top +21.9 ps (slack check alone) | runs/19, 8066f8c |
| Flat timing across both levels, extracted | met in every mode at SS and FF | setup +9.4 ps (func, SS), +40.4 ps (shift, SS); hold +8.0 ps (FF); run 18's top missed by 7.6 ps at `out_data[351]` | runs/19, 8066f8c |
| Port budgets in all eight placements | flat slack >= 0 through every slice port | met; outside delay over the budget at several interface and slice pairs, listed beside the flat timing reports | runs/19, 8066f8c |
| Slice cells | 22,000 planned | 19,894 synthesized, 25,710 routed | runs/18 and 19 |
| Top cells | 41,000 planned (corrected from 20,000, specification section 12) | 40,924 synthesized, 66,425 routed | runs/19, 8066f8c |
| Slice utilization (own check) | 54% within one point | 53.26% of the routed core | runs/19, 8066f8c |
| Outline | slice 86.94 by 220 um, top box 582 by 540 um | both, as laid out | runs/10, runs/11 |
| Channels between slices (own check) | 10 um within 0.048 um, at most 12 | all 8 channels within the limits | runs/19, 8066f8c |
| SLVT share (own check) | <= 32% at each level | slice 4.08%, top 17.58% | runs/19, 8066f8c |
| Throughput | >= 500 Gb/s | 512.0 Gb/s (bench run `workload`, and the slice's sign-off bench figure) | runs/18 and 19 |
| Grant to output | <= 7 cycles, same on every plane | 5 cycles on every plane, on the RTL and on both routed netlists ([table](doc/latency_table.rst)) | runs/19, 8066f8c |
| Static drop, slice (sign-off) | 0.5% | passes on both nets | runs/19, 8066f8c |
| Static drop, top (sign-off) | 2.0% | 1.21% VDD, 1.63% VSS on the layout of run 16; not run on the current top | runs/16, 69187b9 |
| Static drop, own check | 0.5% slice, 2.0% top | slice fed through the top's vias 0.51% VDD (miss, listed); top 1.59% VDD | runs/19, 8066f8c |
| Routing (sign-off check) | no violation | slice passes; the top passed on the layout of run 16 and has not been checked since | runs/19; runs/16 |
| DRC and LVS (sign-off) | clean | slice passes both (drc on 42 of its 207 windows); the top passed on run 16's layout, on a sample of 649 of 3,245 windows, and has not been checked since | runs/19; runs/16 and 17 |
| Constraint audit (sign-off sdc, clocks, constrained, exceptions) | passes | slice passes; the top passed on run 16's layout | runs/19; runs/16 |
| Scan shift, every chain | length, polarity, no X | 8 slice and 12 top chains pass on the routed netlists | runs/19, 8066f8c |
| Coverage, all runs | 90% of lines and branches | 431 of 431 lines and 349 of 349 branches with the written exclusions; the slice's sign-off coverage check passes | runs/19, 8066f8c |
| Mutants caught, all modules | 85% of 30 at each level | sign-off draw: slice 26 of 30 (18 of 20 in control, run 19), top 27 of 30 (18 of 20, printed by run 18's stopped top run); review draw `--seed 2` on the RTL before the change: slice and top 27 of 30 | verification plan, section 6; runs/17, 18, 19 |
| Power (sign-off workload, TT) | -- | slice 39.4 mW (run 19); top 339.7 mW on run 16's layout (estimates: typical-only SRAM models) | runs/19; runs/16 |

## Open items

- **Top's whole sign-off on the current layout.** Not run: the run on run 18's
  top was ended by the machine's replacement before drc, lvs, routing, the
  constraint audit, power, goals and record, and run 19's top has only the
  slack, electrical, power, lvs, ir and routing checks, each passing in
  partial runs (SIGNOFF PARTIAL); drc had not finished (run 19, section 6). The top's rows of
  `runs/signoff.csv` are still run 16's, so the next whole run needs
  `SIGNOFF_RECORD=--record`. The integration notes give the top's figures
  of run 18, not yet read again from run 19's layout.
- **Own drop check of the slice.** Fed through the vias that the top's straps
  drop onto its M6 pins, the slice reads 0.51% on VDD at slice 2 against 0.5%;
  the sign-off command, which feeds it over all its M6 pins, passes it. Slices
  under 17 M7 straps a net read 0.48%, those under 16 up to 0.51%; an M7 pitch
  that divides the slot pitch gave every slice 18 and still read 0.50% (run 14,
  section 2). The figure is unchanged in runs 15 to 19.
- **Top drop margin.** Sign-off reads 1.63% on VSS and 1.21% on VDD against
  2.0%, both at the notch's west edge among the output buffers (1.80% on VSS
  on run 14's placement); the own check reads 1.59% on VDD on run 19's top
  (1.66% in run 15). The sign-off figures are of run 16's layout. Most of the drop at the notch edge lies in the grid below the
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
- **Hold buffers.** 2,663 of the slice's 25,710 cells are hold buffers
  (run 18), most on scan-shift paths between flip-flops on different clock
  leaves and at the per-source registers; a chain stitch by clock leaf was
  not tried (run 10).
- **Weak points found by reasoning, not simulated.** The merge's rule that
  ignores a rejoin report is exact only while the failure mark stands: a take
  after the failover timer has cleared the mark, or a drain that clears it
  while a left-behind queue is purging, is not covered. A rejoin report can
  meet the same race as a late drop, which the slice's hold does not cover.
  The hold can keep a head held on a failed plane that does not rejoin, and
  makes the source look drained while it stands. The protocol models were not
  changed for the hold and were not run again (run 18, section 6).
- **Mutant survivors of the new rules.** Survivor 28 of the slice's sign-off
  draw inverts the hold's late-kind compare for source 39, and 96 in the
  top's control draw; no bench run reaches either (verification plan,
  section 6.3).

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
