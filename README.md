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

**Status: neither level is signed off on the current RTL.** The RTL mends four faults of the failure, rejoin and round-jump rules (run 24). The slice was laid out from it in run 24 and passed every check of its whole sign-off run but mutants. Its function checks were run again on the current bench (run 25). The top had not routed on that RTL. Synthesis had sent three data buses of the crossbar under the notch where the floorplan plans one, and the crossbar now ORs its planes by row (run 25). The top then routed clean and flat timing met in every mode and corner. The top's whole sign-off run fails on the static drop (2.29% on VDD, 2.23% on VSS, against 2%), at row ends on the die's edge. Every other check that finished passed, among them slack, DRC, LVS, equivalence, gate-level simulation and mutants. The run was stopped after 4.4 hours, in its constraint audit, before the grid, routing, audit and record checks ended. The open items are listed below and in `signoff/pending`. The last top SIGNOFF PASS (runs 16 and 17) and release 1.0 (tag `v1.0`, commit 054f01e) are of earlier RTL.

## Targets and results

The table gives each target with the figure measured for it, the run that
measured it (records in `runs/`) and the commit of the layout or RTL it was
measured on. The slice's layout is run 24's (commit 7efd4fb) and the top's is
run 25's (RTL of c196250, flow of 61a46c6); both are of the current RTL. The
rows that name an earlier run are of earlier RTL and layouts and have not been
measured again.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice (sign-off, every mode and corner) | >= 0 at 1.0 ns | +32.0 ps (whole run, SIGNOFF FAIL on mutants only) | runs/24, 7efd4fb |
| Setup, top (sign-off, every mode and corner) | >= 0 at 1.0 ns | +45.7 ps at func SS, the worst in the slack check's reports (check passed in the whole run) | runs/25, 103f9df |
| Hold, both levels (sign-off) | >= 0 with 8 ps uncertainty | slice +5.1 ps; top +10.4 ps at FF (slack check of the whole run) | runs/24, 7efd4fb; runs/25, 103f9df |
| Flat timing across both levels, extracted | met in every mode at SS and FF | setup +28.5 ps at func SS, +241.5 ps at func FF, +41.2 ps at shift SS, +189.1 ps at shift FF; hold +19.8 ps at SS, +7.0 ps at FF | runs/25, 61a46c6 |
| Port budgets per partition | hold in all eight placements | **missed** in func mode at `merge_out` by 3.7 ps (slice 6, `rd_data[45]`) and 2.6 ps (slice 5), the crossbar's row paths; every other functional interface holds (least +10.4 ps setup, +2.1 ps hold); **missed** in shift mode at `desc_addr` -135.4 ps and `scan_in` -60.3 ps; flat slack through every slice port at least +41.2 ps setup and +8.1 ps hold | runs/25, 61a46c6 |
| Slice cells | 22,000 planned | 27,359 synthesized, 34,504 routed | runs/24, 7efd4fb |
| Top cells | 59,400 planned (corrected from 20,000, specification section 12) | 59,948 synthesized, 87,617 routed (20,446 from setup repair, 4,358 from hold repair) | runs/25, 61a46c6 |
| Slice utilization (own check) | 54% within one point | **missed**: 58.82% of the routed core (`make check-layout`) | runs/25 on run 24's slice, 7efd4fb |
| Outline | slice 86.94 by 220 um, top box 582 by 540 um | both, as laid out | runs/10, runs/11 |
| Channels between slices (own check) | 10 um within 0.048 um, at most 12 | all 8 channels within the limits | runs/25, 61a46c6 |
| SLVT share (own check) | <= 32% at each level | slice 13.22%, top 30.96% | runs/25, 61a46c6 |
| Throughput | >= 500 Gb/s | 512.0 Gb/s (the sign-off bench figure of both levels) | runs/25, 103f9df |
| Grant to output | <= 7 cycles, same on every plane | 5 cycles on every plane, on the RTL and on both routed netlists ([table](doc/latency_table.rst)) | runs/25, 103f9df |
| Static drop, slice (sign-off) | 0.5% | passes on both nets | runs/24, 7efd4fb |
| Static drop, top (sign-off) | 2.0% | **missed**: 2.289% on VDD and 2.234% on VSS, at row ends on the die's edge (whole run) | runs/25, 103f9df |
| Static drop, own check | 0.5% slice, 2.0% top | **missed** at both levels: slice fed through the top's vias 0.51% on VDD; top 2.08% on VSS (422.0 mW at TT) | runs/25, 61a46c6 |
| Routing, DRC and LVS (sign-off) | clean | slice passes all three (run 24); top passes DRC (649 windows) and LVS; the routing check had not ended when the run was stopped (the detailed router reported no violation) | runs/24, 7efd4fb; runs/25, 103f9df |
| Constraint audit (sign-off sdc, clocks, constrained, exceptions) | passes | slice passes (run 24); the top's audit had not ended when its whole run was stopped | runs/24; runs/25 |
| Scan shift, every chain | length, polarity, no X | 8 slice and 12 top chains pass on the routed netlists | runs/25, 61a46c6 |
| Coverage | 90% of lines and branches | the sign-off coverage checks of both levels pass; `make coverage` gives 99.7% of lines and 99.1% of branches | runs/25, 103f9df |
| Mutants caught, all modules | 85% of 30 at each level | top 26 of 30 (control 16 of 20) in its whole run; slice 26 of 30 (control 15 of 20) in a run of its function checks | runs/25, 103f9df |
| Power (sign-off workload, TT) | -- | slice 41.9 mW (estimate: typical-only SRAM models); top's own cells 34.1 mW at TT with each slice at 41.87 mW (sign-off power check); 422.0 mW in all by the own drop check's estimate | runs/24; runs/25 |

## Open items

- **Top sign-off.** The top's whole sign-off run on the layout of run 25
  fails on the static drop: 2.289% on VDD and 2.234% on VSS, against 2%. The
  points above 2% lie only at row ends on the die's edge: the bottom row of the
  channels west of slices 3, 4 and 5, where the plane links' input buffers
  stand, and the east end of the band's top row against the notch's west
  edge, among the output buffers (run 25, section 8). No change to the grid or
  to those buffers' placement was tried.
  The run was stopped after 4.4 hours, with the constraint audit of func mode
  at SS still running, so the grid, routing, constraint audit, levels, goals,
  faults and record checks have no result. The flow's own view misses by
  4.8 ps at `scan_out[5]`, which sign-off does not time in func mode.
- **Slice whole run.** The slice's layout is run 24's, whose whole run
  passed every check but mutants. On the current bench its function checks
  pass (bench, gate-level simulation, coverage and mutants, 26 of 30 and 15 of
  20), but no whole run was made.
- **Port budgets.** In func mode the top spends 703.7 ps outside slice 6
  and 702.6 ps outside slice 5 at `merge_out` (`rd_data`), against a budget
  of 700.0 ps. These are the crossbar's row paths of run 25, and the flat
  slack through them is positive. In shift mode the top spends more than the
  budgets allow at the descriptor address (-135.4 ps) and the scan inputs
  (-60.3 ps). No budgets were derived from these placements (integration
  notes, section 3.2).
- **Static drop and SLVT share of the top.** The own drop check reads 2.08%
  on VSS against 2.00% (run 25). The top's second setup repair at global
  route raised the SLVT share from 18.37% to 30.96%, and the static estimate
  at TT from 378.0 to 422.0 mW. No power recovery was run on the layout.
- **Lost cells after every plane has failed, not seen again.** The fault
  that run 23 saw at `failures` seed 10 in Verilator could not be shown again
  on the RTL of 1ee09db with any bench since a30e628, nor seed 12's in the
  simulator. The current RTL passes `failures` at seeds 1 to 13 in Verilator
  and at seeds 6 and 12 in the simulator. The owed late drop mended in run 24
  (hidden heads and cleared failure marks) fits what was seen, but that cause
  is not confirmed (run 24, section 3).
- **Landing after a backward jump.** A check that a source landing after
  two backward round jumps starts at the oldest cell of its new sequence,
  tried outside the bench, failed on the RTL, which landed up to 14 cells
  later (two rounds). A single jump lands late too: 15 and 23 cells after the
  first cell of the new sequence in two runs outside the bench, because a slice
  that still held the round before the jump reported its newest cell. The
  reference model lets a synchronization pass over any cell, so no bench run
  checks the landing (verification, section 6.4).
- **Protocol models.** The models follow the mended rules (run 25), and
  `make model` fails in three configurations, each on a weakness of the
  design (protocol models, sections 5 and 6). In `keep`, a failover proof
  report served at the edge at which a pick reaches the source's point is
  lost, no broadcast follows, and two picks that pass the failed plane are
  flagged with nothing lost, one more than interface section 1.3 allows. In
  `take` and `forward`, with a resequencing timeout of 16 to 48 cycles, shorter
  than the 56-cycle plane skew, forced slots pass cells still on their links:
  a late request taken after the synchronization hold sends a cell out of
  order, and a cell that arrives between a synchronization broadcast and the
  slice's settle check moves the source back. With a timeout longer than the
  skew both pass. `make model-mutants` fails too: mutants 15, 16, 17, 22, 23,
  25, 27 and 28 are not caught, and 8, 9, 12 and 19 reach no check in the
  listed configurations.
- **Weak points found by reasoning or by the protocol model, not in the bench.** A backward round jump
  of one or two rounds leaves no tail ahead of the expected round and is not
  caught (specification, section 5.6). A backward jump inside the hold of a
  forward synchronization that reaches a plane before any cell of the new
  position loses its cells there until the hold ends, and a forward jump of
  510 or 511 rounds can leave an old tail exactly 512 rounds behind, which is
  taken as a backward jump (section 3.3; found by the bench case of run 24,
  where a lag one write cycle longer moves the source back). The slice masks
  its old-sequence drop for the three cycles of its settle check after a
  synchronization, so a cell sent before a forward jump that arrives in those
  cycles is classified as usual, and its request can move the source back
  (section 5.6; the protocol model shows it with a short resequencing
  timeout). A failover proof report served at the edge of a timer's run-out
  or of a reach is not kept, so the proof waits for the next failover
  broadcast, and without one the skips of the failed plane stay flagged
  (section 6.7; shown by the protocol model). A
  resynchronization request displaced by an owed late drop is made again only
  by the slice's search or by the source's next cell (section 5.8). A core
  reset clears the record of picks that passed a rejoining plane, so only the
  flag on the first cell after the reset covers such a pass. The old-queue bit
  lags the queue by one cycle, and a fresh mark left in a link word from an
  earlier failure is read after a second recovery. The protocol model cannot
  show these last two (protocol models, section 6).
- **Slice utilization.** 58.82% of the routed core in run 24's layout,
  against 54% within one point (`make check-layout`, run 25). The outline was
  not enlarged.
- **Own drop check of the slice.** Fed through the vias that the top's straps
  drop onto its M6 pins, the slice reads 0.51% on VDD against 0.5% in its
  worst placement (run 25, as in run 22). The sign-off command, which feeds it
  over all its M6 pins, passes it.
- **ECO scripts.** The layouts of runs 20 to 25 were made without an ECO beyond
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
| `make failover-runs`, `make failover-before`, `make failover-rules-before` | The directed runs of the failure, rejoin and round-jump faults, and their failure on the RTL before each mend (commits 386cc22 and 6ca7b98; need the history) |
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
