# Egress cell resequencer

The egress cell resequencer restores per-source cell order for one 400G egress
port of a line-card fabric interface chip, fed over eight fabric planes with 28%
speedup. Eight `plane_slice` partitions, each with six SRAMs, buffer the cells of
their plane; the `resequencer` top picks one ready source per cycle, reads its
cell through an 8-to-1 crossbar and sends it on a 512-bit credit-based link to the
egress traffic manager. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), as an
L-shaped 540 by 540 um top with the traffic manager in the notch.

![Placed top level](runs/images/resequencer_place.png)

**Status: not signed off.** Both levels are synthesized at full size (48 sources,
chosen in runs/01) and placed on the designed floorplan, and the testbench passes
all twelve runs. Clock trees, routing, GDS and the whole sign-off runs of both
levels are not done yet; every open item is listed in `signoff/pending`. The top
is nearly twice its planned cell count.

## Targets and results

The table gives each target with the figure measured for it, the run that
measured it (records in `runs/`) and the commit of the run. "Open" marks a target
that no run has measured yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, slice | WNS >= 0 at 1.0 ns | +13.7 ps placed, ideal clocks | runs/02, 94069e8 |
| Setup at SS, top | WNS >= 0 at 1.0 ns | -0.0 ps placed, ideal clocks (pick loop +32.3 ps) | runs/03, 5fcf425 |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | slice +26.3 ps placed at SS; FF and the top open | runs/02 |
| Flat timing across both levels | met | at placement: head ready +203.6 ps, grant +175.9 ps, read data +155.4 ps; with extracted parasitics open | runs/03 |
| Slice cells (SOURCES = 48) | 22,000 planned | 19,300 synthesized | runs/01, runs/02 |
| Top cells | 20,000 planned | 38,964 synthesized (miss, listed) | runs/03 |
| Partition utilization | 54% | 55.6% placed | runs/02, 94069e8 |
| Channels between slices | <= 12 um | 10.0 um, all eight | runs/03, 5fcf425 |
| SLVT share | <= 32% at each level | slice 3.0%, top 4.0% of placed cells | runs/02, runs/03 |
| Throughput | >= 500 Gb/s | 512.0 Gb/s (bench run `workload`) | 94069e8 |
| Grant to output | <= 7 cycles, same for every plane | 5 cycles on every plane (`make latency`) | 5262ccc |
| Static IR drop | 2.0% top, 0.5% slice | not run | open |
| Mutants caught, all modules | 85% of 30 at each level | slice 26 of 30; top 23 of 30 (miss, listed); control bar met at both | runs/04, d486fbd |

## Building and testing

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, the slice's flow through placement with its floorplan and scan check and
the equivalence proof of the placed netlist, the top's synthesis, floorplan,
placement and floorplan check, the sign-off command's early constraint checks on
both levels, and the project's own grant-to-output latency and four-state
checks. Other targets:

| Target | Result |
|---|---|
| `make plane_slice-place`, `make resequencer-place` | Synthesis, floorplan and placement of a level, a database after each stage in `build/` |
| `make plane_slice-abstract` | LEF and Liberty views of the placed slice for the top |
| `make model` | The two protocol models, outside CI |
| `make latency`, `make four-state` | Grant-to-output latency of each plane; no unknown output after reset |
| `make resequencer-flat-timing` | Timing of the slice interface across both levels, at placement |
| `make images` | The scaled layout pictures in `runs/images` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files. The project needs the machine's sign-off command, `signoff`,
which judges each level against the limits in `signoff/`; only SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence tools
that each step needs, with their versions, are listed in
[tools/README.rst](tools/README.rst), and `make model` needs the Debian package
`rumur`.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Function, pipeline, memories and their port schedule, floorplan, clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and transfer rules of both levels |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan and their fixes |
| [doc/models.rst](doc/models.rst) | Protocol models, their findings and what they leave out |
| [doc/verification.rst](doc/verification.rst) | Testbench, reference model, runs and coverage |
| [doc/integration.rst](doc/integration.rst) | Outline, notch-edge pin order, slice views and power for chip integration |
| [runs/](runs/) | Run table and records |
