# Tody-CTA

Tody-CTA is one effectual-term INT8 convolution array of an edge inference accelerator. Eight identical tiles
(`cta_tile`), hardened once and placed eight times, recode their activations into non-adjacent-form terms and run
128 products a step through sixteen shift-and-add PEs each, 1,024 across the array. The top (`cta`) holds the layer sequencer, an AHB-Lite
register port on the 250 MHz fabric clock, a 256-bit fill port into the tiles' 64 SRAM macros (256x64) and a 256-bit
drain port. The design targets ASAP7 at 1.0 GHz and is not yet signed off (see Status).

![Routed tile](runs/cta_tile_routed.png)

## Targets and results

Figures are from the runs named, at the commit given. Timing after routing is `signoff run` on the extracted
layout at SS (0.63 V, 100 C) for setup and at every corner for hold, with 5% OCV and the specification's
uncertainties. Figures on SRAM paths rest on its typical-only view, and the top's rest on the routed tile's
abstract, so both are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk` at SS | 1.0 GHz | tile -23.4 ps (6 endpoints, a `row_weights` broadcast); top -37.6 ps on 21 endpoints (the skid read pointer's selects) and -75.5 ps on 16 output pins (`drain_data`), no gate enable among them | tile `signoff run` on run 4 at d898d34 (`runs/cta_tile_eco.rst`), top `signoff run` on its third build at 5ed353b (`runs/cta_route.rst`) |
| Fabric clock `hclk` | 250 MHz | the setup misses are on `clk`, and the crossings from `hclk` keep 469 ps of their 1.0 ns bound | top `make signoff`, 6685985 |
| Hold at SS and FF | 8 ps uncertainty | tile met (+7.4 ps); top -31.1 ps at SS, -7.4 ps at FF (tile drain outputs into the pair registers, fill inputs) | tile run 4 (`runs/cta_tile_eco.rst`), top third build at 5ed353b (`runs/cta_route.rst`) |
| Throughput | at least 204.8 products a cycle | 224.58 | top bench `workload`, b3d6843 and 6685985 |
| Cycles per step | at most 5 | 5.000 | top bench `workload`, b3d6843 and 6685985 |
| Tile latency | at most 8 cycles | 6 | tile bench `latency`, 2fd912d |
| SLVT share | at most 25% of cells | tile 0.38%, top 1.01% | `make signoff` (targets-cta_tile, targets-cta), 6685985 |
| Tile utilization | 54% | 53.98% at floorplan, 56.74% routed | `make signoff` (targets-cta_tile), 867fc3d |
| Tile outline | roughly square, die area at most 23,450 um2 | 151.6 x 154.4 um, 23,410 um2 | `make floorplan`, 1766ce6; die area from the tile's `signoff run`, 867fc3d |
| Top outline | about twice as wide as tall, die area at most 236,000 um2 | 656.3 x 358.9 um (1.83), 235,537 um2 | `make cta-floorplan`, 1766ce6; die area from the top's `make signoff`, 6685985 |
| Channels between tiles | at most 12 um | 9.99 to 10.03 um, also in the final top | `make cta-check-floorplan`, `make signoff` (targets-cta), 6685985 |
| Port-register clock, tile | insertion at most 400 ps, skew at most 100 ps | 309.7 ps, skew 74.4 ps at SS; FF 205.4 ps and 51.1 ps | `make check-targets-final-cta_tile` on tile run 2 |
| Port-register clock, top | `clk` 650 ps and 100 ps, `hclk` 150 ps and 100 ps | `clk` 613.3 ps, skew 117.9 ps; `hclk` 144.1 ps, skew 2.6 ps at SS | `make check-targets-final-cta` on the third build, 5ed353b |
| Static drop, top share | at most 1.2% | 0.56% VDD, 0.38% VSS (estimate) | top third build at 5ed353b |
| Static drop, tile share | at most 0.8% | 0.41% VDD, 0.44% VSS, fed at the top's M6 crossings | tile run 4 (`runs/cta_tile_eco.rst`) |
| Cells, tile | plan 47,000, sign-off bar 75,000 | 46,940 after synthesis | tile `signoff run`, 2fd912d |
| Cells, top own | plan 13,000, sign-off bar 39,000 | 11,287 after synthesis, 20,950 placed; within the bar in sign-off's size check | top `make signoff`, 6685985 |
| Routing layers | tile M1 to M5, top to M7, M8 and M9 power | held by sign-off's routing check at both levels | `signoff run` |
| Withdrawn 256x128 shape | none in any netlist | none in either level's synthesized, placed and final netlists | `make signoff` (targets-cta_tile, targets-cta), `make cta-check-withdrawn` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make function-cta_tile` and `make function-cta` on the RTL and benches of 6f42afe |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20, top 30 and 18 (both survivors show at no port, `runs/coverage.rst`) | tile: `make function-cta_tile` at 6f42afe; top: the checks of `make function-cta` on the RTL of 5ed353b |

## Status

The design is not signed off. `make signoff` builds both levels to GDS and runs `signoff` at both and our own
checks on the final layouts; its last whole run was at 6685985. The latest runs were made stage by stage in one build
folder: tile run 4 (d898d34) ends SIGNOFF OPEN, and the top's third build (5ed353b), judged by `signoff run` on the
views of tile run 4a, ends SIGNOFF FAIL (below). The RTL is frozen (below), with the changes after the freeze listed there.

Closed:
- Specification, interface, design review (DR-01 to DR-20) and a bit-exact reference model.
- Full RTL of both levels. Both testbenches pass under `signoff` with mutants and 100% coverage at both levels, and
  every run passes at gate level from random starts (sign-off's gatesim, 20 of 20 at each level).
- Our own flow from synthesis to GDS at both levels: floorplan, power grid, scan, placement, clock tree, routing,
  the tile's ECO stage on its extracted routed database, fill, extraction, GDS, and the tile's routed abstract
  (one session a view), all by make.
- The tile's sign-off run passes 24 groups, including equivalence, structure, routing, DRC, LVS and power, and
  ends OPEN on the items in `signoff/pending`; hold is met at every corner (record in `runs/signoff.csv`).
- The top's run passes 25 groups, including DRC, LVS, equivalence, crossings, gate-level simulation and drop.
- Own checks: four-state reset run, scan shift through the tile's eight chains and the top's nine (placed and
  final netlists), targets on the placed and final tile and the final top, flat timing of the final top with its
  tiles, and the flow's constraint check. Each is shown failing on a bad input.

Open, each listed in `signoff/pending` with its figure:
- Tile: run 4 (d898d34, the tree and placement of run 3, an ECO of two rounds with long wires buffered by their
  extracted slew, `runs/cta_tile_eco.rst`) ends SIGNOFF OPEN with the slew met: setup -23.4 ps on 6 endpoints, a
  `row_weights` broadcast that the ECO's second round routed longer, and port-register skew 52.0 ps on one register
  (`fill_word[127]`, behind a gate clone whose leaves spread over 78 um). Run 3 (6c5388f, from an empty build folder)
  had ended FAIL on setup -36.2 ps, port skew 56.3 ps and slew 0.384 ns.
- Top: the third build (5ed353b, gate enables from registers of their own column, built on the views of tile run
  4a, `runs/cta_route.rst`) ends SIGNOFF FAIL: setup -37.6 ps on 21 endpoints (the skid buffer's read pointer
  selecting the head for every column copy), output setup -75.5 ps on 16 `drain_data` pins (the drain buffer's
  output mux and a long wire to the pin), hold -31.1 ps at SS, slew 0.459 ns on 18 pins, clock-pin slew 153.6 ps,
  port-register skew 59.6 ps at FF, and levels. Two stale rows of `signoff/pending` (removal in shift and
  capacitance, now met) and the new output-setup miss made it FAIL rather than OPEN; the rows now carry its
  figures, and the run has not been repeated with them. No gate enable misses any more (was -164.3 ps).
- Targets: port-register skew at SS of the top, 117.9 ps (insertion 613.3 ps now passes); the drop over both levels
  adds to 0.97% on VDD and 0.82% on VSS, within 2%.
- Flat timing of the final top with its eight tile copies fails on slack: func SS setup -164.3 ps (the top's own column gate enables) and -54.8 ps from the top's command registers into a tile; hold -67.7 ps at SS and -29.4 ps at FF in func, -56.2 ps and -29.7 ps in shift (`make flat-timing` on the extracted files of `make signoff` at 6685985, `runs/cta_route.rst`).
- `make signoff` has not run from an empty build folder; its run here rebuilt the top and kept the tile's stages.
  The tile ECO's retry on DRT-1231 ran once, in tile run 2, and finished clean.
- The tile's `cmd_valid` reaches its queue through the write decode, 412.6 ps of the 420 ps the tile keeps for
  itself, so the port is not registered near its pin as planned.
- Two top mutants survive the top bench and are argued unobservable at every port (`runs/coverage.rst`): one in the
  tile's stall logic (`pair_valid` held at 1 during a stall), whose extra accumulator update the next block's first
  update always overwrites, and one in the drain output buffer (`ports_enabled` held at 1 in `transfer`), which acts
  only in the two cycles before the core reset, after which no done request crosses to `hclk`.
- The top's ECO stage on its routed database (`make cta-eco`) was run on the third build: its repair read +10.8 ps
  setup and +3.0 ps hold on its estimate with 97 long nets moved to M6 and M7, and its detailed route had not
  finished when this was written, so it is not part of the flow.
- Flat timing was not run on the third build, and the top's hand-off views were not written.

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
- At the top, the fill path's column copies each take two entries with pointers of their own, the entry under the
  write pointer loading in every cycle so that its gate enable is that pointer, the drain output register and skid register become a two-entry buffer with
  pointers (its data pins select by eight copies of the read pointer, one per 32-bit slice), and the command
  register becomes four copies, one per tile column (reason: the top's sign-off run at 6685985 missed setup by
  164.3 ps on the column copies' gate enables and by 93.3 ps at global route on the drain output gate from
  `drain_ready`, and flat timing by 54.8 ps from the command register into `u_tile_3`, `runs/cta_route.rst`;
  review DR-20 in `doc/design_review.rst`). The top bench passes unchanged (14 of 14, `products_per_cycle` 224.58,
  `step_cycles_max` 5), with 100% coverage and mutants as recorded in `runs/coverage.rst` (`make function-cta`).
- In `tile_ctrl`, with the tile rebuilt after the change: the assertions start after the first clock edge with
  reset high (reason: the top's gate-level runs from random starts, `runs/coverage.rst`). The assertions are not
  synthesized, and the top bench now keeps every assertion on from time 0.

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

    make -j6 signoff SIGNOFF_RECORD=--record

This builds both levels to GDS, the tile's routed abstract included, runs `signoff run` for `cta_tile` and then
`cta` (into `build/signoff/`, with `--record` writing `runs/signoff.csv`), and our own checks on the final layouts
(scan shift at both levels, the four-state run, flat timing across the hierarchy, targets). Each part has a log in
`build/signoff/parts/`, and a summary of the parts ends the run. Stages whose inputs are unchanged are kept: at
6685985 the tile's stages were kept and the top was rebuilt from synthesis (95 minutes); from an empty build folder
the tile adds about two and a half hours (`runs/cta_tile_route.rst`). It runs outside CI.

    make handoff

This writes the hand-off views of both levels from their final databases into `build/handoff/cta_tile` and
`build/handoff/cta`: GDS, abstract LEF, Liberty at SS, TT and FF (the top's written one session a corner on the
routed tile's views), the final netlist with and without physical-only cells, SPEF at each corner and the SDC of
each mode as sign-off reads it, with a manifest of the stage and commit of each file. Each view is read back once
(OpenROAD for the LEF with the netlist, OpenSTA for netlist, Liberty, SPEF and SDC at each corner and mode, KLayout for
the stream), and a view that loads with an unannotated net, an unmatched constraint or a missing pin fails the
target; `make handoff-case` shows each read-back failing on a bad view. `make rebanking` writes the rebanking note's
table from the final tile (`doc/rebanking.rst`). Both run outside CI.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the design review, the integration notes, the rebanking note |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbenches, the Python reference model, directed cases and bad inputs |
| `constraints/` | SDC for both levels, modes `func` and `shift` |
| `flow/` | synthesis settings and our own Tcl stages, shared (`flow/tcl/`) and per level |
| `scripts/` | kit setup, checks, drop analysis, pictures |
| `signoff/` | sign-off configurations, the specification's locked limits, the list of open items |
| `runs/` | run table, run records and layout pictures |

Build results go to `build/`, which may be a link to a cache folder. Every stage writes a database and reruns only
when the content of its inputs changes.
