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

**Status: neither level is signed off on the current RTL.** Both levels are as laid out in run 22 (RTL of commit 1ee09db, flow of 7f14f9e) and were built again from the committed files in run 23 with the same figures. The slice's whole sign-off run passed every check but mutants; with the bench cases of run 23 the mutant checks of both levels pass (26 of 30 at each level), but no whole run was made on that bench. The top's whole sign-off run of run 23, made with the earlier bench, passed every check that finished before it was stopped for the end of the session (its DRC had reached about half of its windows) and failed mutants; slack, electrical and DRC of the current top are therefore taken from partial runs or not run (see the table). Flat timing passes in every mode and corner, and the slice's port budgets hold in functional mode. The slice exceeds its utilization target, and in shift mode the top exceeds the slice's budgets at three interfaces. The last top SIGNOFF PASS (runs 16 and 17) and release 1.0 (tag `v1.0`, commit 054f01e) are of earlier RTL. The open items are listed below and in `signoff/pending`.

## Targets and results

The table gives each target with the figure measured for it, the run that
measured it (records in `runs/`) and the commit of the layout or RTL it was
measured on. Run 22 laid both levels out from commit 7f14f9e (RTL of
1ee09db), and run 23 built them again from commit 3612846 with the same
figures; the rows that name an earlier run are of earlier RTL and layouts and
have not been measured again.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice (sign-off, every mode and corner) | >= 0 at 1.0 ns | +14.3 ps (whole run, SIGNOFF FAIL on mutants only) | runs/22, 7f14f9e |
| Setup, top (sign-off, every mode and corner) | >= 0 at 1.0 ns | 0.0 ps at func SS, where a path borrows into a lockup latch (no endpoint below zero): the slack check passed in the top's whole run, which was stopped before its verdict | runs/23, 3612846 |
| Hold, both levels (sign-off) | >= 0 with 8 ps uncertainty | slice +8.8 ps; top +19.2 ps (slack check of the stopped whole run) | runs/22; runs/23, 3612846 |
| Flat timing across both levels, extracted | met in every mode at SS and FF | setup 0.0 ps at func SS (a lockup latch borrowing to the edge, no endpoint below zero), +187.8 ps at func FF, +19.9 ps at shift SS, +202.1 ps at shift FF; hold +25.0 ps at SS, +8.8 ps at FF | runs/22, 7f14f9e |
| Port budgets per partition | hold in all eight placements | func mode holds at every interface (least +16.0 ps, merge inputs; +12.0 ps hold, merge outputs); **missed** in shift mode at `desc_addr` -176.4 ps, `scan_in` -43.5 ps, `scan_out` -19.4 ps; no budgets were derived from these placements; flat slack through every slice port at least +19.9 ps | runs/22, 7f14f9e |
| Slice cells | 22,000 planned | 25,795 synthesized, 32,231 routed | runs/22 |
| Top cells | 59,400 planned (corrected from 20,000, specification section 12) | 59,222 synthesized, 83,200 routed | runs/22 |
| Slice utilization (own check) | 54% within one point | **missed**: 57.64% of the routed core (listed) | runs/22, 7f14f9e |
| Outline | slice 86.94 by 220 um, top box 582 by 540 um | both, as laid out | runs/10, runs/11 |
| Channels between slices (own check) | 10 um within 0.048 um, at most 12 | all 8 channels within the limits | runs/22, 7f14f9e |
| SLVT share (own check) | <= 32% at each level | slice 11.84%, top 18.37% | runs/22, 7f14f9e |
| Throughput | >= 500 Gb/s | 512.0 Gb/s (the slice's sign-off bench figure) | runs/22 |
| Grant to output | <= 7 cycles, same on every plane | 5 cycles on every plane, on the RTL and on both routed netlists ([table](doc/latency_table.rst)) | runs/22, 7f14f9e |
| Static drop, slice (sign-off) | 0.5% | passes on both nets | runs/22, 7f14f9e |
| Static drop, top (sign-off) | 2.0% | 1.21% VDD, 1.63% VSS on the layout of run 16; the ir check did not finish on the current top | runs/16, 69187b9 |
| Static drop, own check | 0.5% slice, 2.0% top | slice fed through the top's vias 0.51% VDD (miss, listed); top 1.82% VDD, 1.59% VSS | runs/22, 7f14f9e |
| Routing, DRC and LVS (sign-off) | clean | slice passes all three (run 22); the top passes LVS and its detailed route has no violation, but its drc (377 of 649 windows checked) and routing checks did not finish in the stopped whole run | runs/22; runs/23, 3612846 |
| Constraint audit (sign-off sdc, clocks, constrained, exceptions) | passes | slice passes; on the top these checks did not finish in the stopped whole run, and its early constraint checks (placement netlist) pass | runs/22; runs/23 |
| Scan shift, every chain | length, polarity, no X | 8 slice and 12 top chains pass on the routed netlists | runs/22, 7f14f9e |
| Coverage | 90% of lines and branches | the sign-off coverage checks of both levels pass; `make coverage` gives 99.6% of lines and 99.3% of branches | runs/23, d63074f |
| Mutants caught, all modules | 85% of 30 at each level | slice 26 of 30, top 26 of 30 (control logic 14 of 20 at both levels), in runs of the mutant checks on the current bench; the whole sign-off runs (slice run 22, top run 23) were made with the bench before its new cases and failed there (23 and 24 of 30) | runs/23, d63074f |
| Power (sign-off workload, TT) | -- | slice 41.5 mW (estimate: typical-only SRAM models); top 378.0 mW by the own drop check's static estimate at TT | runs/22 |

## Open items

- **Mutant bars met only in partial runs.** With the bench cases of run 23
  both levels catch 26 of 30 mutants over all modules and 14 of 20 in control
  logic, in runs of the sign-off command's mutant checks. The whole sign-off
  runs were made with the earlier bench and failed on mutants. The slice's
  survivors are three mutants that change no output and the settle mask of
  source 2, which no case tried reaches; the top's are two clock inversions,
  a compare that no input reaches and slice 3's event register loading in every
  cycle (verification, section 6.4). Each catch of the kept-head cases rests on
  timing inside the design.
- **Top's whole sign-off on the current layout.** The whole run of run 23
  was stopped after about 4.6 hours, with other runs sharing the machine,
  before its drc (377 of 649 windows checked), ir, routing, constraint audit,
  levels, goals, faults and record checks had finished; every check that
  finished passed except mutants, drawn on the earlier bench
  (`runs/signoff/resequencer_whole_partial.txt`). The top's rows of
  `runs/signoff.csv` are still run 16's, so the next whole run needs
  `SIGNOFF_RECORD=--record`, with the machine to itself and, as the DRC takes
  most of the time, about five hours.
- **Port budgets in shift mode.** The top spends more outside the slice than
  its budgets allow at the descriptor address (-176.4 ps), the scan inputs
  (-43.5 ps) and the scan outputs (-19.4 ps); the functional budgets hold. No
  budgets were derived from the placements of run 22 (integration notes,
  section 3.2).
- **Top congestion.** The top routes at density 0.64 only with the mouth of the
  channel west of slice 3 kept free of cells. 0.65 and 0.66 failed in global
  routing with the slice of run 22, 0.64 alone left 2,175 violations there, and
  a blockage 30 um wide routed but missed setup by 356 ps (run 22, section 3).
  Small changes of the slice move this limit.
- **Lost cells after every plane has failed.** In Verilator, which the
  sign-off command uses, `failures` passes at seeds 1 to 9 and 11 to 13 and
  fails at seed 10: after every plane has failed and all but plane 6 have
  recovered, four sources lose the cells of their first round on planes 0 to
  3 without a flag, and three of their later cells are flagged with nothing
  lost (run 23). The simulator's random draws differ from Verilator's, so its
  runs of the same seeds are other stimuli: there seed 12 shows the same fault
  on sources 27 to 30, and seed 6 a pass over a rejoining plane flagged later
  than the reference model allows (sources 0 to 14, plane 5 failing during a
  credit stall). The cause was not traced. The sign-off bench runs seed 1.
- **Landing after a backward jump.** A check that a source landing after
  two backward round jumps starts at the oldest cell of its new sequence,
  tried outside the bench, failed on the RTL, which landed up to 14 cells
  later (two rounds). A single jump lands late too: 15 and 23 cells after the
  first cell of the new sequence in two runs outside the bench, because a slice
  that still held the round before the jump reported its newest cell. The
  reference model lets a synchronization pass over any cell, so no bench run
  checks the landing (verification, section 6.4).
- **Protocol models.** `make model` fails on this machine: its `down`
  configuration reached its 300 s limit in three runs (266 s in an earlier
  run) and was not decided; the other configurations pass (run 23). `make
  model-mutants` fails because mutant 17 (a far-behind request ignored inside
  the resynchronization hold) is not caught, and the rules of mutants 8 and 9
  are not exercised (protocol models, section 5). The model does not reach the
  owed-report proof fault that the proof bit mends (section 6.4), and takes a
  far-behind head as purged before the merge picks its source, an assumption
  of its own.
- **Weak points found by reasoning, not simulated.** A late drop that a slice
  owes but has not yet loaded hides a queued cell from the merge (specification,
  section 6.7). A backward round jump of one or two rounds leaves no tail ahead
  of the expected round and is not caught (section 5.6). A core reset clears
  the record of picks that passed a rejoining plane, so only the flag on the
  first cell after the reset covers such a pass. The old-queue bit lags the
  queue by one cycle, a proof point reached in the cycle in which a failover
  timer runs out also clears that plane's mark, and a fresh mark left in a link
  word from an earlier failure is read after a second recovery; the protocol
  model cannot show these three (protocol models, section 6).
- **Slice utilization.** 57.64% of the routed core against 54% within one
  point. The outline was not enlarged.
- **Own drop check of the slice.** Fed through the vias that the top's straps
  drop onto its M6 pins, the slice reads 0.51% on VDD against 0.5%; the
  sign-off command, which feeds it over all its M6 pins, passes it.
- **ECO scripts.** The layouts of runs 20 to 22 were made without an ECO beyond
  each level's scripted routed-repair stage (`eco.tcl` of each level), so no
  ECO script or metal patch of an earlier layout is left outside the flow. A
  routed repair that priced area lower gained nothing at either level and was
  not kept (run 22, section 2).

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
faults. Other targets:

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
| `make failover-runs`, `make failover-before` | The directed runs of the failure, rejoin and round-jump faults, and their failure on the RTL before the change (commit 386cc22; needs the history) |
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
