# Tody-CTA

Tody-CTA is one effectual-term INT8 convolution array of an edge inference accelerator. Eight identical tiles
(`cta_tile`), hardened once and placed eight times, recode their activations into non-adjacent-form terms and run
128 products a step through sixteen shift-and-add PEs each, 1,024 across the array. The top (`cta`) holds the layer
sequencer, an AHB-Lite register port on the 250 MHz fabric clock, a 256-bit fill port into the tiles' 64 SRAM macros
(256x64) and a 256-bit drain port. The design targets ASAP7 at 1.0 GHz and is not signed off (see Status and Release 1.0).

![Routed tile](runs/cta_tile_routed.png)

## Targets and results

Figures are from the eighth clean build: `make -j4 signoff SIGNOFF_RECORD=--record` from an empty build folder, the
tile's stages at d55d6af to the ECO, f306669 for the closing stage and 1769b7d from the closed stage on, and the
top's at 1769b7d (`runs/clean_build.rst`, section Eighth clean build), whose sign-off runs wrote `runs/signoff.csv`.
Timing after routing is `signoff run` on the extracted layout at SS (0.63 V, 100 C) for setup and at every corner
for hold, with 5% OCV and the specification's uncertainties. Figures on SRAM paths rest on its typical-only view,
and the top's rest on the routed tile's abstract, so both are estimates.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock `clk` at SS | 1.0 GHz | tile -8.6 ps (7 endpoints, the step control's early spare terms to a macro's address, with hold buffers on the path); top: setup between registers met, output setup -15.7 ps (3 pins: `rst_n` to `drain_valid`, `drain_tag[2]`, `drain_data[37]`); flat -15.9 ps | no |
| Fabric clock `hclk` | 250 MHz | no `hclk` path misses; the crossings keep their 1.0 ns bound | yes |
| `rst_n` to `fill_ready` and `drain_valid` | within 1.0 ns of `rst_n`, 550 ps inside the array | +22.7 ps to `fill_ready`, -15.7 ps to `drain_valid` at SS, with eight hold buffers on `rst_n` | no |
| Hold at SS and FF | 8 ps uncertainty | tile +6.0 ps; top +2.4 ps; flat +6.4 ps at FF | yes |
| Throughput | at least 204.8 products a cycle | 224.58, on the RTL and on the final netlists | yes |
| Cycles per step | at most 5 | 5.000, on the RTL and on the final netlists | yes |
| Tile latency | at most 8 cycles | 6, on the RTL and on the final tile netlist (sign-off's gate-level runs, `runs/coverage.rst`) | yes |
| SLVT share | at most 25% of cells | tile 0.54%, top 0.83% | yes |
| Tile utilization | 54% | 55.07% at the floorplan with the frozen outline as the die (floorplan stage on the eighth build's netlist); the eighth build itself sized its core at 55%: synthesis gives the PEs more area than at RTL freeze, with their RTL unchanged (specification, section Utilization and outlines) | no |
| Tile outline | roughly square, die area at most 23,450 um2 | eighth build 23,451 um2, its core sized from the cells at 55%; the floorplan now takes the frozen 151.6 x 154.4 um outline (23,410 um2), not yet laid out | no |
| Top outline | about twice as wide as tall, die area at most 236,000 um2 | 657.4 x 358.9 um (1.83), 235,925 um2, one site column wider with the eighth build's tile | yes |
| Channels between tiles | at most 12 um | 10.01 um | yes |
| Port-register clock, tile | insertion at most 400 ps, skew at most 100 ps | 348.9 ps, skew 111.5 ps at SS; FF 224.1 ps and 62.9 ps | no |
| Port-register skew, tile (sign-off) | at most 50 ps from the mean | 79.3 ps at SS and 53.7 ps at TT on `fill_word[54]`; FF met | no |
| Port-register clock, top | `clk` 650 ps and 100 ps, `hclk` 150 ps and 100 ps | `clk` 619.9 ps, skew 42.3 ps; `hclk` 145.4 ps, skew 2.4 ps at SS | yes |
| Clock-pin slew | at most 60 ps | no pin over at either level | yes |
| Slew | at most 0.32 ns | tile 0.4863 ns on 39 pins at SS (25 at TT, 18 at FF), PE and row-weight nets; top 0.3251 ns on 1 pin | no |
| Static drop, tile share | at most 0.8% | 0.42% VDD, 0.46% VSS, fed at the top's M6 crossings | yes |
| Static drop, top share | at most 1.2% | 0.62% VDD, 0.68% VSS | yes |
| Static drop, both levels | at most 2% | 1.04% VDD, 1.14% VSS | yes |
| Power | | tile 58.13 mW, top 476.9 mW with its eight tiles | |
| Cells, tile | plan 47,000, sign-off bar 75,000 | 49,016 after synthesis | yes |
| Cells, top own | plan 13,000, sign-off bar 39,000 | 14,556 after synthesis; within the bar in sign-off's size check | yes |
| Routing layers | tile M1 to M5, top to M7, M8 and M9 power | held by sign-off's routing check at both levels | yes |
| Withdrawn 256x128 shape | none in any netlist | none in either level's synthesized, placed and final netlists | yes |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (sign-off's coverage check) | yes |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20, top 30 and 18 (both survivors show at no port, `runs/coverage.rst`) | yes |

## Status

The design is not signed off. The eighth clean build (`make -j4 signoff SIGNOFF_RECORD=--record` from an empty
build folder, the tile's stages at d55d6af, f306669 and 1769b7d, the top's at 1769b7d) laid out both levels with the
fill grant's new form, the closing stage and the drain pairs' copies. `signoff/pending` lists each miss with its
figure and cause:

- `cta_tile` (eighth build): SIGNOFF FAIL, 24 groups passed (`lvs`, `drc`, `equiv`, `routing`, `ir`, `bench`,
  `gatesim`, `coverage` and `mutants` among them); hold met (+6.0 ps). Open: setup -8.6 ps on 7 endpoints (the step
  control's early spare terms through the grant to a macro's address, with hold buffers for the macros' late clock
  at FF on the path), port-register skew 79.3 ps at SS and 53.7 ps at TT, slew 0.4863 ns on 39 pins, and the die
  area, 23,451 um2 against 23,450 um2, since that build sized its core at 55%.
- `cta` (eighth build): SIGNOFF FAIL, 26 groups passed (`drc`, `lvs`, `ir`, `routing`, `clocks`, `goals` and
  `mutants` among them); setup between registers and hold (+2.4 ps) met. Open: output setup -15.7 ps on 3 pins
  (`rst_n` to `drain_valid` through eight hold buffers on `rst_n`, `read_pointer` to `drain_tag[2]` and a slice
  select to `drain_data[37]`), slew 0.3251 ns on 1 pin, and the `levels` check until the tile passes. The
  chain's run failed `slack` because the pending row for setup between registers had nothing left to hold, and that
  row is gone.
- Flat timing fails setup by 15.9 ps on the same output paths, and by 5.4 ps from a drain pair's valid into
  `u_tile_3`'s drain gate; hold and shift pass.
- Scan shift at both levels, the top's targets and the four-state reset run passed, and the tile's target check
  failed on the port registers' skew (111.5 ps at SS, limit 100 ps).

What changed for this build:
- The fill grant's spare decision for a load cycle no longer waits on the step length before the macros' address
  multiplexer. Each macro's pins take their values for both outcomes from registered state, and `late_select`
  picks one by the step length's first bit. The synthesized tile has +257.5 ps on that path, where it had +77.0 ps
  (`make check-macro-inputs`, in CI). The contention rule is unchanged, and both benches check it at every phase
  (`fillphase`, `fillterms`).
- A closing stage times each level's routed database on its own extraction, as sign-off does. In the tile it runs
  one more repair round where the route misses, and the final stage takes the best timed route of the rounds. In
  the eighth build the round's whole route timed worse (-32.9 ps, 81 slew pins) than the ECO's (-8.6 ps, 39 pins),
  so the ECO's route went on. A round that routes only the nets it changed did not converge in the router
  (`runs/clean_build.rst`).
- Each drain column pair keeps its own copies of the order and of the full buffer, so the ready to its tiles starts
  beside them, and the port fences fix a port's buffers with its gate.
- The tile's floorplan now takes the frozen outline as its die (55.07% at the floorplan with the present cells),
  which no tile has yet been laid out with.

Closed:
- Specification, interface, design review (DR-01 to DR-24) and a bit-exact reference model.
- Full RTL of both levels (frozen, changes in `doc/rtl_freeze.rst`). Both testbenches pass under `signoff` with
  mutants and 100% coverage, and every run passes at gate level from random starts.
- Our own flow from synthesis to GDS at both levels by make, with ECO stages on the extracted routed databases of
  both levels, a closing stage that times the route that sign-off reads, and the tile's routed abstract written one
  session a view.
- Hand-off views of both levels, each read back by the tool that uses it. On the seventh clean build `make handoff`
  passed every read-back at both levels, the written SDC in an empty folder with no slack differing from the
  repository's at any corner or mode.
- Own checks: four-state reset run, scan shift at both levels, targets, the flow's constraint check, the ECO's
  parasitics, the reset paths, the tile's macro inputs, the hand-off read-backs and the drop sum over both levels.
  Each is shown failing on a bad input.

Open, besides the misses above:
- The ECO's whole reroutes move the long nets into the PEs by 50 to 100 ps and the slews at their pins from one
  route to the next. The closing stage times every route and keeps the best, but a repair that routes only its
  own nets stopped the router, so the last route is timed and not repaired when it misses.
- The tile's macros take their clock on a branch of their own, which arrives after the registers' at FF once
  routed, and hold repair then pads paths that setup needs.
- The tile's `cmd_valid` reaches its queue through the write decode, 412.6 ps of the 420 ps the tile keeps (not
  measured again).
- Two top mutants survive and are argued unobservable at every port (`runs/coverage.rst`).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, 2a9703f. It is not signed off: neither level reaches SIGNOFF PASS, and
the release bars fail on every open item. Chip integration can take the hand-off views for floorplanning,
power and timing budgets, knowing the misses below.

- Build: `make -j4 signoff SIGNOFF_RECORD=--record` in a clean clone at ea34949 with an empty build folder (the
  fourth clean build), then `make handoff` and `make rebanking` on that build. 2a9703f changes only
  `signoff/pending`, `runs/signoff.csv` and the pictures, none of them an input of any stage, and the release runs
  below read that build at 2a9703f.
- `cta_tile`: `make signoff` SIGNOFF OPEN (27 groups pass, open on `clocks`). `signoff run
  signoff/cta_tile.toml --release` SIGNOFF FAIL: 28 groups pass, `lock` and `record` among them, and `clocks` fails
  on port skew, 55.3 ps at SS against 50 ps.
- `cta`: `make signoff` SIGNOFF FAIL (25 groups pass; setup, hold and clock-pin slew had no pending row at
  ea34949). At 2a9703f, `signoff run --only slack,clocks,electrical,levels` is OPEN on all four groups, every miss
  under its row. `signoff run signoff/cta.toml --release` on the same build: SIGNOFF FAIL, 26 groups pass (`lock`, `drc`,
  `lvs`, `ir`, `goals` and `record` 17 of 17 among them); `slack`, `clocks`, `electrical` and `levels` fail on their
  open items.
- Own checks: the four-state reset run, scan shift at both levels (8 chains of 64 bits in the tile, 9 through the
  whole array) and the targets at both levels PASS, with the drop over both levels at 0.92% on VDD and 1.10% on VSS.
  Flat timing FAILs (see Open). `make handoff` passed every read-back at both levels, 12 files each.
- Open items, each with its figure and cause in `signoff/pending`: tile port skew 55.3 ps; top setup -13.5 ps,
  output setup -39.9 ps, hold -2.7 ps, slew 0.347 ns on 3 pins, clock-pin slew 107.9 ps on 5 pins; flat timing;
  the top's `levels` check.

The records are in `runs/clean_build.rst` (section Fourth clean build), the rebanking table of that build in
`runs/rebanking_table.rst` at `v1.0`, and the run table in `runs/runs.rst`.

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
from `tests/cases/`), the four-state reset run, the top ECO's parasitics procedures on the placed tile, the tile's
macro-input timing and the top's reset-path check on their synthesized netlists, and `signoff run --early` on both
placed levels and on the top's synthesized netlist. `.ci/run` calls it with `make -j3`; a clean-clone run at 409c34f
took 15 minutes, beside a layout run.

## Sign-off and hand-off

    make -j4 signoff SIGNOFF_RECORD=--record
    make handoff

The first builds both levels to GDS and runs `signoff run` for `cta_tile` and then `cta` into `build/signoff/`, with
our own checks on the final layouts (scan shift, the four-state run, flat timing across the hierarchy, targets). Each
part logs to `build/signoff/parts/`, and a summary ends the run. From an empty build folder the tile's part took 94
minutes and the top's build 101 minutes in the seventh clean build (`runs/clean_build.rst`). The second writes each level's hand-off views
into `build/handoff/` (GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF at each corner, the SDC of each
mode written with resolved values by OpenSTA, and a manifest) and reads each one back, the SDC in an empty folder
outside the repository. `make rebanking` writes the rebanking note's table from the final
tile. None of these runs in CI, and stages whose inputs are unchanged are kept.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, rebanking note, RTL freeze |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbenches, the Python reference model, directed cases and bad inputs |
| `constraints/` | SDC for both levels, modes `func` and `shift` |
| `flow/` | synthesis settings and our own Tcl stages, shared (`flow/tcl/`) and per level |
| `scripts/` | kit setup, checks, drop analysis, hand-off, pictures |
| `signoff/` | sign-off configurations, the specification's locked limits, the list of open items |
| `runs/` | run table, run records and layout pictures |

`build/` may be a link to a cache folder. Every stage writes a database and reruns only when the content of its
inputs changes.
