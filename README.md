# Egress cell resequencer

The egress cell resequencer restores per-source cell order for one 400G egress
port of a line-card fabric interface chip, fed over eight fabric planes with 28%
speedup. Eight `plane_slice` partitions, each with six SRAMs, buffer the cells of
their plane; the `resequencer` top picks one ready source per cycle, reads its
cell through an 8-to-1 crossbar and sends it on a 512-bit credit-based link to the
egress traffic manager. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), as an
L-shaped 540 by 540 um top with the traffic manager in the notch.

![Routed top level](runs/images/resequencer_route.png)

**Status: not signed off.** Both levels are routed to GDS from the committed
files, and the sign-off command has run whole on both, in both modes. RTL is
frozen (runs/08). The checks that still fail are listed in `signoff/pending`
and below; no level has SIGNOFF PASS.

## Targets and results

The table gives each target with the figure measured for it, the run that
measured it (records in `runs/`) and the commit of the layout or RTL it was
measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slice (sign-off, every mode and corner) | >= 0 at 1.0 ns | +35.2 ps | runs/05, fba0399 |
| Setup, top (sign-off, every mode and corner) | >= 0 at 1.0 ns | +43.2 ps (func, SS) | runs/06, ddeed26 |
| Hold, both levels (sign-off) | >= 0 with 8 ps uncertainty | slice +12.3 ps; top +21.9 ps (FF) | runs/05, runs/06 |
| Flat timing across both levels, extracted | met in every mode at SS and FF | setup +34.5 ps (func, SS), hold +13.5 ps (FF) | runs/07, ddeed26 |
| Slice cells | 22,000 planned | 19,407 synthesized, 27,606 routed | runs/05, fba0399 |
| Top cells | 20,000 planned | 38,964 synthesized, 61,412 routed (miss, listed) | runs/06, ddeed26 |
| Slice utilization | 54% | 58.73% routed (miss, listed); 54% needs 86.94 by 220 um | runs/05, runs/08 |
| Channels between slices | 10 um, at most 12 | 10.000 um, all eight | runs/06, ddeed26 |
| SLVT share | <= 32% at each level | slice 1.83%, top 11.75% | runs/05, runs/06 |
| Throughput | >= 500 Gb/s | 512.0 Gb/s (bench run `workload`) | runs/05, fba0399 |
| Grant to output | <= 7 cycles, same on every plane | 5 cycles on every plane (`make latency`) | 2659d53 |
| Static drop, slice (sign-off) | 0.5% | 1.37% VDD, 1.24% VSS at the descriptor file (miss, listed) | runs/05, fba0399 |
| Static drop, top (sign-off) | 2.0% | not reported by the whole run when landed (listed); own check 1.61% | runs/06, ddeed26 |
| Static drop, own check | 0.5% slice, 2.0% top | slice 1.76% (miss, listed); top 1.61% | runs/06, ddeed26 |
| Scan shift, every chain | length, polarity, no X | 8 slice and 12 top chains pass on the routed netlists | runs/06, ddeed26 |
| Coverage, all runs | 90% of lines and branches | 100% and 100% with 3 written exclusions (94.0% and 99.4% without) | c852610 |
| Mutants caught, all modules | 85% of 30 at each level | slice 26 of 30; top 25 of 30 (miss, listed); control bar met at both | runs/04, c852610 |
| Power (sign-off workload, TT) | -- | slice 39.6 mW; top check passed | runs/05, runs/06 |

## Open items

- **Static drop of the slice.** Sign-off reads 1.37% on VDD and 1.24% on VSS
  against 0.5%, at the descriptor file's feed point; the own check reads 1.76%.
  The register file is 8.36 um wide and one M5 strap pair crosses it. A denser
  macro grid was refused by the pin placement (runs/05).
- **Slice utilization.** The routed slice fills 58.73% of its core against 54%;
  the outline that gives 54% is 86.94 by 220 um, with a 582 by 540 um top box
  (runs/08). The layouts still use 80 by 220 um.
- **Top mutants.** 25 of 30 caught against 26; the survivors are described in the
  verification plan, section 6.
- **Top cell count.** 38,964 synthesized cells against the planned 20,000 (the
  sign-off size limit, 40,000 at 1.5 times, passes).
- **Top checks the whole run had not reported when landed.** Routing, ir,
  clocks, sdc, constrained, exceptions and the record; the run was still in its
  timing audit after 80 minutes. The router ended with no violation, and the
  early constraint checks pass in CI.
- **Top port buffers.** Six ports met logic with no buffer in run 06; placement
  buffers every port since commit 8ae23c7, which a whole run has not yet seen.
- **Weak points found by reasoning, not simulated.** If a source is
  resynchronized while a plane is rejoining for it and cells stored on that plane
  are left behind, the merge may skip the plane while those cells wait to be
  purged, which would be a loss without the flag. The top's drop margin moved
  between 1.45% and 2.13% across placements of the day with the static power
  estimate.

## Building and testing

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, the slice's flow to routed GDS with its floorplan and scan check, the
equivalence proof of the placed netlist and the scan shift of its routed
netlist (with the check's failure on a broken chain), the top's synthesis,
floorplan, placement and floorplan check, the sign-off command's early
constraint checks on both levels, line and branch coverage, and the project's
own grant-to-output latency and four-state checks. Other targets:

| Target | Result |
|---|---|
| `make signoff` | Both levels from the committed files to GDS, the whole sign-off run of each, then every own check below |
| `make plane_slice-final`, `make resequencer-final` | A level to routed GDS, a database after each stage in `build/` |
| `make plane_slice-abstract` | LEF and a Liberty view a corner of the routed slice, for the top |
| `make resequencer-flat-timing` | Both routed levels timed flat, each mode at SS and FF (`-fault`: the check on bad inputs) |
| `make scan-shift` | Scan shift through every chain of both routed netlists (`scan-shift-fault`: a broken chain) |
| `make check-layout` | Utilization, channels, SLVT share and static drop per rail (`check-layout-faults`: bad inputs) |
| `make coverage` | Line and branch coverage over all bench runs, with the written exclusions |
| `make latency`, `make four-state` | Grant-to-output latency of each plane; no unknown output after reset |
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
| [doc/integration.rst](doc/integration.rst) | Outline, notch-edge pins, slice views, power and crossings for chip integration |
| [runs/](runs/) | Run table, records and sign-off report excerpts |
