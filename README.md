# Tody-CTA

Tody-CTA is one effectual-term INT8 convolution array of an edge inference accelerator. Eight identical tiles
(`cta_tile`), hardened once and placed eight times, recode their activations into non-adjacent-form terms and run
128 products a step through sixteen shift-and-add PEs each, 1,024 across the array. The top (`cta`) holds the layer sequencer, an AHB-Lite
register port on the 250 MHz fabric clock, a 256-bit fill port into the tiles' 64 SRAM macros (256x64) and a 256-bit
drain port. The design is closed in ASAP7 at 1.0 GHz.

![Routed tile](runs/cta_tile_routed.png)

## Targets and results

Figures are from the runs named, at the commit given. Timing after routing is `signoff run` on the extracted
layout at SS (0.63 V, 100 C) for setup and at every corner for hold, with 5% OCV and the specification's
uncertainties. Figures on SRAM paths rest on its typical-only view, and the top's rest on the routed tile's
abstract, so both are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk` at SS | 1.0 GHz | tile setup -46.9 ps (12 endpoints); top -135.6 ps (72 endpoints, clock gate enables of the fill path) | tile and top `signoff run`, 2fd912d, 4601462 |
| Fabric clock `hclk` | 250 MHz | the setup misses are on `clk`, and the crossings from `hclk` keep 520 ps of their 1.0 ns bound | top `signoff run`, 4601462 |
| Hold at SS and FF | 8 ps uncertainty | tile -15.9 ps at FF (23 endpoints); top -38.7 ps at SS, -30.8 ps at FF (511 endpoints) | tile and top `signoff run`, 2fd912d, 4601462 |
| Throughput | at least 204.8 products a cycle | 224.58 | top bench `workload`, b3d6843 |
| Cycles per step | at most 5 | 5.000 | top bench `workload`, b3d6843 |
| Tile latency | at most 8 cycles | 6 | tile bench `latency`, 2fd912d |
| SLVT share | at most 25% of cells | tile 0.43%, top 1.07% | `make check-targets-final-cta_tile`, `make check-targets-final-cta`, 789615e |
| Tile utilization | 54% | 53.98% at floorplan, 56.74% routed | `make check-targets-final-cta_tile`, c3eecae |
| Tile outline | roughly square | 151.6 x 154.4 um | `make floorplan`, 1766ce6 |
| Top outline | about twice as wide as tall | 656.3 x 358.9 um (1.83) | `make cta-floorplan`, 1766ce6 |
| Channels between tiles | at most 12 um | 9.99 to 10.03 um, also in the final top | `make cta-check-floorplan`, `make check-targets-final-cta` |
| Port-register clock, tile | insertion at most 400 ps, skew at most 100 ps | 400.0 ps, skew 121.0 ps at SS | `make check-targets-final-cta_tile`, c3eecae |
| Port-register clock, top | `clk` 650 ps and 100 ps, `hclk` 150 ps and 100 ps | `clk` 645.4 ps, skew 86.3 ps; `hclk` 146.2 ps, skew 23.4 ps at SS | `make check-targets-final-cta`, 789615e |
| Static drop, top share | at most 1.6% | 0.36% VDD, 0.43% VSS (estimate) | top `signoff run`, 4601462 |
| Static drop, tile share | at most 0.4% | 0.78% VDD, 1.03% VSS | tile `signoff run`, 2fd912d |
| Cells, tile | plan 47,000, sign-off bar 75,000 | 46,940 after synthesis | tile `signoff run`, 2fd912d |
| Cells, top own | plan 13,000, sign-off bar 39,000 | 11,434 after synthesis; within the bar in sign-off's size check | `make cta-synth`, top `signoff run`, 4601462 |
| Routing layers | tile M1 to M5, top to M7, M8 and M9 power | held by sign-off's routing check at both levels | `signoff run` |
| Withdrawn 256x128 shape | none in any netlist | none in the tile's synthesized, placed and final netlists, nor the top's synthesized and placed | `make check-targets-final-cta_tile`, `make cta-check-withdrawn` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make function-cta_tile`, `make function-cta`, 1450947 |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20, top 30 and 18 | `make function-cta_tile`, `make function-cta`, 1450947 |

## Status

The design is not signed off. Both levels reach GDS on their first routed pass. Each has a complete `signoff run`:
the tile's ends OPEN, the top's FAIL (slack, clocks, electrical, levels). The RTL is frozen (below).

Closed:
- Specification, interface, design review (DR-01 to DR-18) and a bit-exact reference model.
- Full RTL of both levels. Both testbenches pass under `signoff` with mutants and 100% coverage at both levels, and
  every run passes at gate level from random starts on the tile's synthesized and final netlists and on the top's
  synthesized one.
- Our own flow from synthesis to GDS at both levels: floorplan, power grid, scan, placement, clock tree, routing,
  the tile's ECO stage, fill, extraction, GDS, and the tile's routed abstract (one session a view).
- The tile's sign-off run passes 24 groups, including equivalence, structure, routing, DRC, LVS and power, and
  ends OPEN on the items in `signoff/pending` (record in `runs/signoff.csv`).
- Own checks: four-state reset run, scan shift through the tile's eight chains (placed and final) and the top's
  nine (placed), targets on the placed and final tile and the final top, flat timing of the final top with its tiles, and the
  flow's constraint check. Each is shown
  failing on a bad input.

Open, each listed in `signoff/pending` with its figure:
- Tile: setup -46.9 ps and hold -15.9 ps, long-wire slew (0.674 ns against 0.32), port-register skew (76.9 ps
  against 50 on each side), clock-pin slew (81.3 ps against 60) and static drop (1.03% against 0.4%). The tile's
  ECO stage now has a second round for these, which has not yet been routed.
- Top: setup -135.6 ps on the fill path's clock gate enables, which need a register between the port side and the
  gates (an RTL change, `runs/cta_route.rst`), hold -38.7 ps on fill inputs, removal -34.3 ps on `rst_n` in shift,
  slew 0.511 ns on long wires and clock-pin slew 147.2 ps. The top's complete run passes 25 groups, DRC included,
  and is recorded in `runs/signoff.csv`.
- `make eco` as committed stops in its first detailed route on DRT-1231 (`runs/cta_tile_route.rst`), so `make
  signoff` stops there too until the ECO stage reroutes such nets.
- Flat timing of the final top with its eight tile copies fails: setup -135.6 ps at SS (the fill path's gate
  enables) and -105.0 ps from the top's command registers into a tile, whose registers sit 107.6 ps earlier on the
  clock than the top's; hold -81.9 ps at SS and -46.0 ps at FF in func, -17.4 ps across a tile's drain port.
- The top's scan shift has not been run on its final netlist.
- `make signoff` is written and has not been run from a clean checkout.
- The tile's `cmd_valid` reaches its queue through the write decode, 412.6 ps of the 420 ps the tile keeps for
  itself, so the port is not registered near its pin as planned.
- Two top mutants in the tile's stall logic survive the top bench (both die at the tile bench).

## RTL freeze

The RTL is frozen at commit b3d6843, whose fill path drives the column copies from a head register (reason: a
trial global route of the top gave -58.2 ps on the old skid select, `runs/cta_placement.rst`). Every later RTL
change needs a reason from a report, a review or a failing test, and is listed here.

- 56d71cc and the commit after it, at the top: the fill path's skid buffer is two entries with write and read
  pointers, and the entry under the write pointer takes the port's data in every cycle that `fill_ready` is high,
  so that the enables of its clock gates are registers alone; the drain path's skid register takes every beat
  taken from the tiles, so that its gate's enable does not wait for `drain_ready` (reason: the top's sign-off run
  at 4601462 missed setup by 135.6 ps on the gate enables of the fill path's head and skid registers, which the
  tiles' ready outputs reached across the strip, `runs/cta_route.rst`; with the first version of the change, the
  port's `fill_valid` reached the entries' gates across the strip at -190.5 ps after the top's tree, and
  `drain_ready` the drain skid gates). The top bench (14 of 14, `products_per_cycle` 224.58, `step_cycles_max`
  5), 100% coverage and mutants (30 of 30, 18 of 20) pass unchanged (`make function-cta`).
- Waiting for the tile's next rebuild: the assertions in `tile_ctrl` start at the first reset edge (reason: the
  top's gate-level runs from random starts, `runs/coverage.rst`). Any edit of `tile_ctrl.sv` changes the synthesized
  tile and so the routed one, and until then the top bench keeps the design's assertions off up to its release of
  `rst_n`.

## Tools

The project needs the installed tools below, and `.ci/run` installs the rest from Debian's packages.

- `signoff`, the sign-off command. Only its SIGNOFF PASS is signed off, and `signoff/*.toml` configures it for each
  level.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with its slang front end,
  Verilator, Icarus Verilog, KLayout and OpenSTA.
- Python 3.11 (`$PYTHON_EXE`), GNU make and ImageMagick's `convert` for the layout pictures.

## Test command

    make ci

This runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, both levels' flows through placement
with their floorplan, flow, withdrawn-shape, target and scan-shift checks (each also shown failing on a bad input
from `tests/cases/`), the four-state reset run, and `signoff run --early` on both placed levels and on the top's
synthesized netlist. `.ci/run` calls it with `make -j3`, and a run from a clean clone at c3eecae took 20.5 minutes.

    make signoff

This rebuilds both levels from a clean checkout to GDS, the tile's routed abstract included, runs `signoff run`
for `cta_tile` and then `cta`, and our own checks on the final layouts (scan shift at both levels, the four-state
run, flat timing across the hierarchy, targets). It takes hours, runs outside CI, and prints a summary of its parts
from `build/signoff/parts/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbenches, the Python reference model, directed cases and bad inputs |
| `constraints/` | SDC for both levels, modes `func` and `shift` |
| `flow/` | synthesis settings and our own Tcl stages, shared (`flow/tcl/`) and per level |
| `scripts/` | kit setup, checks, drop analysis, pictures |
| `signoff/` | sign-off configurations, the specification's locked limits, the list of open items |
| `runs/` | run table, run records and layout pictures |

Build results go to `build/`, which may be a link to a cache folder. Every stage writes a database and reruns only
when the content of its inputs changes.
