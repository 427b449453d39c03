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

**Status: the slice is signed off on the current RTL; the top is not.** The merge's and the slices' rules for plane failure, rejoin, core reset and round jumps were changed to mend seven faults that directed runs showed, and both levels were laid out once more (run 20, commit 56b19ac). Two of the eight directed runs still fail and are listed misses. On these layouts the slice's whole sign-off run gives SIGNOFF PASS. The top's whole sign-off run was started but did not finish within the session; the checks that it and a partial run printed are given below and in run 20, section 3. Flat timing misses by 10.7 ps in setup and 3.1 ps in hold, and the top exceeds the slice's new port budgets at four interfaces. The last top SIGNOFF PASS (runs 16 and 17) and release 1.0 (tag `v1.0`, commit 054f01e) are of earlier RTL. The open items are listed below and in `signoff/pending`.

## Targets and results

The table gives each target with the figure measured for it, the run that
measured it (records in `runs/`) and the commit of the layout or RTL it was
measured on. Run 20 laid both levels out from commit 56b19ac (RTL of 31e255d,
constraints of 10b87ac); the rows that name an earlier run are of earlier RTL
and layouts and have not been measured again.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice (sign-off, every mode and corner) | >= 0 at 1.0 ns | +5.7 ps (SIGNOFF PASS) | runs/20, 56b19ac |
| Setup, top (sign-off, every mode and corner) | >= 0 at 1.0 ns | +14.2 ps in the slack check of a partial run (`--only slack,electrical`, SIGNOFF PARTIAL); the top's whole run has not given a verdict on this layout | runs/20, 56b19ac |
| Hold, both levels (sign-off) | >= 0 with 8 ps uncertainty | slice +11.8 ps; top +19.1 ps (slack check of the partial run) | runs/20, 56b19ac |
| Flat timing across both levels, extracted | met in every mode at SS and FF | **missed**: setup -10.7 ps at `scan_out[4]` (shift, SS), hold -3.1 ps at `credit_return` (FF); func SS +5.0 ps, func FF +228.9 ps, shift FF +156.2 ps | runs/20, 56b19ac |
| Port budgets per partition | hold in all eight placements | **missed** at four interfaces: merge outputs -77.8 ps (slice 0), descriptor data -20.1 ps (slice 3), and in shift mode `desc_addr` -239.4 ps (slice 5) and `scan_in` -100.0 ps (slice 6); plane links, merge inputs, settings and scan outputs hold, least +7.1 ps | runs/20, 56b19ac |
| Slice cells | 22,000 planned | 22,245 synthesized, 29,453 routed | runs/20 |
| Top cells | 41,000 planned (corrected from 20,000, specification section 12) | 48,067 synthesized, 76,287 routed | runs/20 |
| Slice utilization (own check) | 54% within one point | **missed**: 55.68% of the routed core (listed) | runs/20, 56b19ac |
| Outline | slice 86.94 by 220 um, top box 582 by 540 um | both, as laid out | runs/10, runs/11 |
| Channels between slices (own check) | 10 um within 0.048 um, at most 12 | all 8 channels within the limits | runs/20, 56b19ac |
| SLVT share (own check) | <= 32% at each level | slice 7.93%, top 20.11% | runs/20, 56b19ac |
| Throughput | >= 500 Gb/s | 512.0 Gb/s (the slice's sign-off bench figure) | runs/20 |
| Grant to output | <= 7 cycles, same on every plane | 5 cycles on every plane, on the RTL and on both routed netlists ([table](doc/latency_table.rst)) | runs/20, 56b19ac |
| Static drop, slice (sign-off) | 0.5% | passes on both nets | runs/20, 56b19ac |
| Static drop, top (sign-off) | 2.0% | 1.21% VDD, 1.63% VSS on the layout of run 16; not run on the current top | runs/16, 69187b9 |
| Static drop, own check | 0.5% slice, 2.0% top | slice fed through the top's vias 0.51% VDD (miss, listed); top 1.59% VDD | runs/20, 56b19ac |
| Routing (sign-off check) | no violation | slice passes; not yet checked on the current top (the whole run had not reached it); the top passed on run 16's layout | runs/20 |
| DRC and LVS (sign-off) | clean | slice passes both (drc on 42 of its 207 windows); not yet checked on the current top; the top passed on run 16's layout, on a sample of 649 of 3,245 windows | runs/20; runs/16 and 17 |
| Constraint audit (sign-off sdc, clocks, constrained, exceptions) | passes | slice passes; not yet checked on the current top; the top passed on run 16's layout | runs/20 |
| Scan shift, every chain | length, polarity, no X | 8 slice and 12 top chains pass on the routed netlists | runs/20, 56b19ac |
| Coverage, all runs | 90% of lines and branches | 481 of 485 lines and 376 of 378 branches with the written exclusions; the slice's sign-off coverage check passes; the top's sign-off coverage check passes | runs/20, 56b19ac |
| Mutants caught, all modules | 85% of 30 at each level | slice 26 of 30 (17 of 20 in control, run 20); top 26 of 30 (17 of 20 in control), run 20 | verification plan, section 6; runs/20 |
| Power (sign-off workload, TT) | -- | slice 40.8 mW (run 20); top 344.0 mW by the own drop check's static estimate at TT, sign-off power not run on the current top (estimates: typical-only SRAM models) | runs/20 |

## Open items

- **Top's whole sign-off on the current layout.** The run was started on run
  20's top and had not ended when this was written; the checks it printed are
  in `runs/signoff/resequencer_partial.txt` (run 20, section 3). It takes
  about 3.6 hours. The top's rows of `runs/signoff.csv` are still run 16's,
  so the next whole run needs `SIGNOFF_RECORD=--record`.
- **Flat timing.** Slice 7's last scan output reaches the top's `scan_out[4]`
  10.7 ps late in shift mode at SS, over the 320 um to the south edge, and
  `credit_return` reaches its register 3.1 ps early at FF against the flat
  view's mean clock arrival. No ECO was made on this layout (run 20,
  section 4).
- **Port budgets.** The slice was closed against budgets derived from the
  layouts before run 20. The top's merge then grew with the changed rules,
  and its crossbar and descriptor wires grew longer: the top spends up to
  77.8 ps more than the merge-output budget allows (integration notes,
  section 3.2). The budgets must be derived again from run 20's placements
  and the slice closed against them.
- **Directed runs still failing.** `fault5b` (a source whose rounds jump back
  by 64 and then by 386) loses up to five rounds at the run's default phase
  and stalls at one other phase: the merge can take a resynchronization
  request from a cell in the middle of the new sequence and then ignore the
  next rounds' requests for its hold, while the slices purge those heads as
  outside the window. `fault6` (one source at 78% load through a plane
  failure) still flags 516 cells with nothing lost, down from 942, until
  5,485 cycles after the failure: the failure-loss mark clears only once every
  plane has been seen without a cell of the source from before the failover
  time, which a source with a cell queued on every plane meets late. The
  merge cannot tell which queued cells were sent before the failover time.
  Both runs stay in `make failover-runs` as listed misses (run 20, section 1).
- **Weak points found by reasoning, not simulated.** A late drop that a slice
  owes but has not yet loaded hides a queued cell from the merge, so the
  failure-loss mark can clear early (specification, section 6.7). A backward
  round jump of one or two rounds leaves no tail ahead of the expected round
  and is not caught (section 5.6). A gap read on a rejoin slot of a plane
  whose later head was stored before the failure is not a loss unless the
  plane is still in the failure-loss mask, so a source that never resumes the
  plane leaves that loss unflagged. A core reset clears the record of picks
  that passed a rejoining plane, so only the flag on the first cell after the
  reset covers such a pass. The protocol models still follow the rules before
  run 20 and were not run on the present ones (protocol models, section 1).
- **Own drop check of the slice.** Fed through the vias that the top's straps
  drop onto its M6 pins, the slice reads 0.51% on VDD at slice 2 against 0.5%;
  the sign-off command, which feeds it over all its M6 pins, passes it. Slices
  under 17 M7 straps a net read 0.48%, those under 16 up to 0.51%; an M7 pitch
  that divides the slot pitch gave every slice 18 and still read 0.50% (run 14,
  section 2). The figure is unchanged in runs 15 to 20.
- **Slice utilization and hold buffers.** The slice grew to 22,245
  synthesized cells with the changed rules, and 3,175 of its 29,453 routed
  cells are hold buffers; in a trial layout most of the added hold buffers
  served the new link and merge-output hold budgets. The routed core is
  55.68% full, above the outline's 54% within one point, and the outline was
  not enlarged.
- **Top drop margin.** The sign-off figures (1.63% on VSS and 1.21% on VDD
  against 2.0%) are of run 16's layout; the own check's figure is in the
  table above. A denser local grid at the notch's west edge was not tried
  (run 14, section 3; run 15).
- **DRC on a sample.** The sign-off drc check of the top runs on a sample of
  the die's windows (649 of 3,245 on run 16's layout); at most 2,596 windows
  have been checked on earlier layouts, and none on run 20's top.
- **Mutants.** Slice survivor 29 inverts the late-drop hold's compare for
  source 39; no bench run reaches it (verification plan, section 6.3). The
  top's mutant check has not been run on the current RTL unless run 20,
  section 3, gives it.

## Building and testing

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks
on both levels, the slice's flow to routed GDS with its floorplan and scan check, the
equivalence proof of the placed netlist and the scan shift of its routed
netlist (with the check's failure on a broken chain), the top's synthesis,
floorplan, placement and floorplan check, the sign-off command's early
constraint checks on both levels, line and branch coverage, the project's own
grant-to-output latency (with its failure on a late plane) and four-state
checks, the weak-point runs and the directed runs of the failure and rejoin
faults (two of which are listed misses, see below). Other targets:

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
| `make failover-runs`, `make failover-before` | The directed runs of the failure, rejoin and round-jump faults, and their failure on the RTL before the change (commit d6b8aeb; needs the history) |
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
