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

**Status: neither level is signed off on the current RTL, and the top has no layout of it.** The RTL now mends four faults of the failure, rejoin and round-jump rules (run 24). The slice was laid out again from it, and its whole sign-off run passed every check but mutants (24 of 30 caught against 26 needed); with the bench cases added after it, the slice's mutant check passes (26 of 30) and the top's misses both bars, so `make ci` fails there. The top placed and built its clock tree on the new RTL, but global routing failed at the band's inner corner below the notch with the final slice, and none of six changes aimed at that corner gave a layout that both routed and met timing (run 24, section 2). The last finished top layout is run 22's (RTL of commit 1ee09db, flow of 7f14f9e), built again in run 23, and it predates the mends. The rows of the table that name run 22 or 23 are of that layout and RTL. The last top SIGNOFF PASS (runs 16 and 17) and release 1.0 (tag `v1.0`, commit 054f01e) are of earlier RTL. The open items are listed below and in `signoff/pending`.

## Targets and results

The table gives each target with the figure measured for it, the run that
measured it (records in `runs/`) and the commit of the layout or RTL it was
measured on. Run 24 laid the slice out from commit 7efd4fb, the current RTL.
The top's rows are of run 22's layout (RTL of 1ee09db, before the mends),
which run 23 built again from commit 3612846 with the same figures. The rows
that name an earlier run are of earlier RTL and layouts and have not been
measured again.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice (sign-off, every mode and corner) | >= 0 at 1.0 ns | +32.0 ps (whole run, SIGNOFF FAIL on mutants only) | runs/24, 7efd4fb |
| Setup, top (sign-off, every mode and corner) | >= 0 at 1.0 ns | 0.0 ps at func SS, where a path borrows into a lockup latch (no endpoint below zero): the slack check passed in the top's whole run, which was stopped before its verdict | runs/23, 3612846 |
| Hold, both levels (sign-off) | >= 0 with 8 ps uncertainty | slice +5.1 ps; top +19.2 ps (slack check of the stopped whole run, RTL before the mends) | runs/24, 7efd4fb; runs/23, 3612846 |
| Flat timing across both levels, extracted | met in every mode at SS and FF | setup 0.0 ps at func SS (a lockup latch borrowing to the edge, no endpoint below zero), +187.8 ps at func FF, +19.9 ps at shift SS, +202.1 ps at shift FF; hold +25.0 ps at SS, +8.8 ps at FF | runs/22, 7f14f9e |
| Port budgets per partition | hold in all eight placements | func mode holds at every interface (least +16.0 ps, merge inputs; +12.0 ps hold, merge outputs); **missed** in shift mode at `desc_addr` -176.4 ps, `scan_in` -43.5 ps, `scan_out` -19.4 ps; no budgets were derived from these placements; flat slack through every slice port at least +19.9 ps | runs/22, 7f14f9e |
| Slice cells | 22,000 planned | 27,359 synthesized, 34,504 routed | runs/24, 7efd4fb |
| Top cells | 59,400 planned (corrected from 20,000, specification section 12) | 61,300 synthesized on the current RTL (not routed); 59,222 synthesized and 83,200 routed before the mends | runs/24; runs/22 |
| Slice utilization (own check) | 54% within one point | **missed**: 58.82% of the routed core in the layout's own report; the own check was not run on this layout (listed) | runs/24, 7efd4fb |
| Outline | slice 86.94 by 220 um, top box 582 by 540 um | both, as laid out | runs/10, runs/11 |
| Channels between slices (own check) | 10 um within 0.048 um, at most 12 | all 8 channels within the limits | runs/22, 7f14f9e |
| SLVT share (own check) | <= 32% at each level | slice 13.22% in the layout's own report (own check not run); top 18.37% before the mends | runs/24, 7efd4fb; runs/22, 7f14f9e |
| Throughput | >= 500 Gb/s | 512.0 Gb/s (the slice's sign-off bench figure) | runs/24, 7efd4fb |
| Grant to output | <= 7 cycles, same on every plane | 5 cycles on every plane on the current RTL (`make latency`); the [table](doc/latency_table.rst) of both routed netlists is run 22's, before the mends | runs/24; runs/22, 7f14f9e |
| Static drop, slice (sign-off) | 0.5% | passes on both nets | runs/24, 7efd4fb |
| Static drop, top (sign-off) | 2.0% | 1.21% VDD, 1.63% VSS on the layout of run 16; the ir check did not finish on the current top | runs/16, 69187b9 |
| Static drop, own check | 0.5% slice, 2.0% top | not run on the slice of run 24, which the top's straps have not been laid over; before the mends: slice fed through the top's vias 0.51% VDD (miss, listed), top 1.82% VDD, 1.59% VSS | runs/22, 7f14f9e |
| Routing, DRC and LVS (sign-off) | clean | slice passes all three; no top layout of the current RTL (before the mends the top passed LVS, and its drc and routing checks did not finish) | runs/24, 7efd4fb; runs/23, 3612846 |
| Constraint audit (sign-off sdc, clocks, constrained, exceptions) | passes | slice passes; no top layout of the current RTL (before the mends these checks did not finish on the top) | runs/24, 7efd4fb; runs/23 |
| Scan shift, every chain | length, polarity, no X | 8 slice and 12 top chains pass on the routed netlists | runs/22, 7f14f9e |
| Coverage | 90% of lines and branches | the sign-off coverage checks of both levels pass; `make coverage` gives 99.7% of lines and 99.1% of branches (bench of f7c2b13) | runs/24 |
| Mutants caught, all modules | 85% of 30 at each level | slice 26 of 30 (control 15 of 20); **missed** at the top, 25 of 30 (control 13 of 20, against 14), in runs of the mutant checks on the current bench; the slice's whole run was made before the last cases and caught 24 of 30 there | runs/24, 9aef8e9 and f7c2b13 |
| Power (sign-off workload, TT) | -- | slice 41.9 mW (estimate: typical-only SRAM models); top 378.0 mW by the own drop check's static estimate at TT, before the mends | runs/24; runs/22 |

## Open items

- **Top layout of the current RTL.** The top placed and built its clock tree
  on the mended RTL (61,300 cells synthesized), but with the final slice its
  global routing failed at the band's inner corner below the notch, at 164% of
  what detailed routing can fill. Extending the elbow's blockage to that corner
  routed but missed setup by 254 ps at global route. A blockage in the corner
  itself missed by 409 ps. Density 0.62, half density above the blockage, and
  less M2 held back in global routing all failed the same way (run 24,
  section 2). No change was kept. With the slice of 24c, which was later found
  faulty, the top did route clean. Its own view missed by 56.4 ps, at the
  `scan_out` ports, which sign-off times as false paths in func mode. The
  sign-off slack check missed by 5.6 ps at the merge's pick paths at func SS.
  So the top's whole sign-off run, flat timing, the port budgets, the latency
  table, the layout checks and the top's scan shift have no result on the
  current RTL. The last finished top layout is run 22's, of RTL 1ee09db.
- **Top mutant bars.** With the bench cases of run 24 the slice's draw
  catches 26 of 30 over all modules and 15 of 20 in control logic, and passes.
  The top's catches 25 of 30 against 26 and 13 of 20 against 14, so its
  mutant check fails, in CI too (`make signoff-bench-resequencer`). The
  survivors are listed in verification, section 6.5. Slice 6's displaced late
  arrival, no longer owed, is the only new one over all modules, and no case
  was found that shows it.
- **Port budgets in shift mode.** The top spends more outside the slice than
  its budgets allow at the descriptor address (-176.4 ps), the scan inputs
  (-43.5 ps) and the scan outputs (-19.4 ps); the functional budgets hold. No
  budgets were derived from the placements of run 22 (integration notes,
  section 3.2).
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
- **Protocol models not brought to the mended rules.** The models in `model/`
  still follow the rules before run 24. A draft brought them to an earlier form
  of the mends, whose first-store reports ahead of the expected round dropped
  the proof bit and whose old-sequence rule keyed on a forward move. Both
  differ from the RTL, so the draft was not committed. `make model` failed
  before the mends on its `down` configuration, which reached its 300 s limit,
  and `make model-mutants` missed mutant 17 (run 23). Neither was run on the
  committed models this session.
- **Weak points found by reasoning, not simulated.** A backward round jump
  of one or two rounds leaves no tail ahead of the expected round and is not
  caught (specification, section 5.6). A backward jump inside the hold of a
  forward synchronization that reaches a plane before any cell of the new
  position loses its cells there until the hold ends, and a forward jump of
  510 or 511 rounds can leave an old tail exactly 512 rounds behind, which is
  taken as a backward jump (section 3.3; found by the bench case of run 24,
  where a lag one write cycle longer moves the source back). A failover
  proof report served at the edge of a timer's run-out or of a reach is not
  kept, so the proof waits for the next failover broadcast (section 6.7). A
  resynchronization request displaced by an owed late drop is made again only
  by the slice's search or by the source's next cell (section 5.8). A core
  reset clears the record of picks that passed a rejoining plane, so only the
  flag on the first cell after the reset covers such a pass. The old-queue bit
  lags the queue by one cycle, and a fresh mark left in a link word from an
  earlier failure is read after a second recovery. The protocol model cannot
  show these last two (protocol models, section 6).
- **Slice utilization.** 58.82% of the routed core in run 24's layout report,
  against 54% within one point. The outline was not enlarged.
- **Own drop check of the slice.** Fed through the vias that the top's straps
  drop onto its M6 pins, run 22's slice read 0.51% on VDD against 0.5%. The
  sign-off command, which feeds it over all its M6 pins, passes it. The check
  needs the top's straps and was not run on run 24's slice.
- **ECO scripts.** The layouts of runs 20 to 24 were made without an ECO beyond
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
