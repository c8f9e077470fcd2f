# Tody-CTA

Tody-CTA is one effectual-term INT8 convolution array of an edge inference accelerator. Eight identical tiles
(`cta_tile`), hardened once and placed eight times, recode their activations into non-adjacent-form terms and run
128 products a step through sixteen shift-and-add PEs each, 1,024 across the array. The top (`cta`) holds the layer
sequencer, an AHB-Lite register port on the 250 MHz fabric clock, a 256-bit fill port into the tiles' 64 SRAM macros
(256x64) and a 256-bit drain port. The design targets ASAP7 at 1.0 GHz and is not signed off (see Status).

![Routed tile](runs/cta_tile_routed.png)

## Targets and results

Figures are from the runs named, at the commit given. Timing after routing is `signoff run` on the extracted
layout at SS (0.63 V, 100 C) for setup and at every corner for hold, with 5% OCV and the specification's
uncertainties. Figures on SRAM paths rest on its typical-only view, and the top's rest on the routed tile's
abstract, so both are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk` at SS | 1.0 GHz | tile met, +22.1 ps; top met between registers, output setup -22.9 ps on 3 `drain_data` pins | tile: the third clean build's tile (afa1033) with the ECO of c5237ab, `signoff run`; top: trial of 634b4b1's RTL on that build's tile views, `signoff run --only slack,electrical,clocks` (`runs/clean_build.rst`) |
| Fabric clock `hclk` | 250 MHz | the setup misses are on `clk`, and the crossings from `hclk` keep 469 ps of their 1.0 ns bound | top `make signoff`, 6685985 |
| Hold at SS and FF | 8 ps uncertainty | tile met (+6.0 ps); top met (+0.5 ps) | as for `clk` |
| Throughput | at least 204.8 products a cycle | 224.58 | top bench `workload`, b3d6843 and 6685985 |
| Cycles per step | at most 5 | 5.000 | top bench `workload`, b3d6843 and 6685985 |
| Tile latency | at most 8 cycles | 6 | tile bench `latency`, 2fd912d |
| SLVT share | at most 25% of cells | tile 0.03%, top 0.81% | `make signoff` from an empty build folder at afa1033 (third clean build, `runs/clean_build.rst`) (targets-cta_tile, targets-cta) |
| Tile utilization | 54% | 53.98% at floorplan, 56.74% routed | `make signoff` (targets-cta_tile), 867fc3d |
| Tile outline | roughly square, die area at most 23,450 um2 | 151.6 x 154.4 um, 23,410 um2 | `make floorplan`, 1766ce6; die area from the tile's `signoff run`, 867fc3d |
| Top outline | about twice as wide as tall, die area at most 236,000 um2 | 656.3 x 358.9 um (1.83), 235,537 um2 | `make cta-floorplan`, 1766ce6; die area from the top's `make signoff`, 6685985 |
| Channels between tiles | at most 12 um | 9.99 to 10.03 um, also in the final top | `make cta-check-floorplan`, `make signoff` (targets-cta), 6685985 |
| Port-register clock, tile | insertion at most 400 ps, skew at most 100 ps | 317.0 ps, skew 80.9 ps at SS; FF 213.0 ps and 57.6 ps | `make signoff` from an empty build folder at afa1033 (third clean build, `runs/clean_build.rst`) (targets-cta_tile) |
| Port-register clock, top | `clk` 650 ps and 100 ps, `hclk` 150 ps and 100 ps | `clk` 590.9 ps, skew 39.0 ps; `hclk` 142.9 ps, skew 3.0 ps at SS | `make signoff` from an empty build folder at afa1033 (third clean build, `runs/clean_build.rst`) (targets-cta) |
| Static drop, top share | at most 1.2% | 0.60% VDD, 0.65% VSS | `make signoff` from an empty build folder at afa1033 (third clean build, `runs/clean_build.rst`) |
| Static drop, tile share | at most 0.8% | 0.41% VDD, 0.44% VSS, fed at the top's M6 crossings | `make signoff` from an empty build folder at afa1033 (third clean build, `runs/clean_build.rst`) |
| Cells, tile | plan 47,000, sign-off bar 75,000 | 46,940 after synthesis | tile `signoff run`, 2fd912d |
| Cells, top own | plan 13,000, sign-off bar 39,000 | 11,287 after synthesis, 20,950 placed; within the bar in sign-off's size check | top `make signoff`, 6685985 |
| Routing layers | tile M1 to M5, top to M7, M8 and M9 power | held by sign-off's routing check at both levels | `signoff run` |
| Withdrawn 256x128 shape | none in any netlist | none in either level's synthesized, placed and final netlists | `make signoff` (targets-cta_tile, targets-cta), `make cta-check-withdrawn` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (top 424 lines, 168 branches) | `make function-cta_tile` on the RTL and benches of 6f42afe; `make function-cta` on the RTL of DR-22's change |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20, top 30 and 18 (both survivors show at no port, `runs/coverage.rst`) | tile: `make function-cta_tile` at 6f42afe; top: `make function-cta` on the RTL of DR-22's change |

## Status

The design is not signed off, and release 1.0 has not been made. The last full `make signoff` from an empty build
folder is the third clean build at afa1033 (`runs/clean_build.rst`); both chains started since stopped in the tile's
detailed route (`runs/clean_build.rst`, changes of b94065d to c5237ab), so the figures below come from runs on that
build's databases:

- Tile: with the ECO of c5237ab, whose last round repairs only what misses the limits, the third build's tile meets
  setup (+22.1 ps) and hold (+6.0 ps) at sign-off, and `signoff run` on it is OPEN on port skew alone (52.2 ps at
  SS against 50 ps); `size`, `equiv` and `gatesim` passed on a rerun with the synthesized netlist.
- Top: the RTL of b94065d (one-hot head selects in the fill copies and drain slices) removed the fill read
  pointer's miss. A trial top on the third build's tile views read setup -38.6 ps on 100 endpoints from the drain's
  one column select, output setup -9.2 ps, hold -3.1 ps, slew on 16 pins and clock-pin slew on 24 pins. With the
  column select per slice (634b4b1, DR-22), the trial top meets setup between registers, hold (+0.5 ps) and
  clock-pin slew, and misses output setup by 22.9 ps on 3 `drain_data` pins and slew on 2 pins (`signoff run --only
  slack,electrical,clocks`).
- Own checks of the third clean build: the four-state reset run, scan shift at both levels, the targets at both
  levels and the hand-off read-backs PASS; flat timing FAIL at top ports only, every path across a tile boundary met.

Closed:
- Specification, interface, design review (DR-01 to DR-22) and a bit-exact reference model.
- Full RTL of both levels (frozen, changes in `doc/rtl_freeze.rst`). Both testbenches pass under `signoff` with
  mutants and 100% coverage, and every run passes at gate level from random starts.
- Our own flow from synthesis to GDS at both levels by make, with ECO stages on the extracted routed databases of
  both levels and the tile's routed abstract written one session a view; the whole chain from an empty build folder
  to both sign-off runs and flat timing took 4 hours 17 minutes on the machine of the third clean build.
- Hand-off views of both levels, each read back by the tool that uses it.
- Own checks: four-state reset run, scan shift at both levels, targets, flat timing, the flow's constraint check,
  the ECO's parasitics, the hand-off read-backs and the drop sum over both levels. Each is shown failing on a bad
  input.

Open, each listed in `signoff/pending` with its figure and cause:
- Tile port-register skew 52.2 ps at SS on one register (`fill_word[127]`), behind a gate clone of the fill word,
  whose registers spread over the tile; TT and FF pass. Sizing the gates up for slew stopped the tile's detailed
  route (DRT-0206), as sizing them by net length had before.
- Top output setup -22.9 ps on 3 `drain_data` pins (a slice select to the pin over the south tiles) and slew on 2
  pins, with the DR-22 trial's figures.
- Flat timing: misses at top ports (output setup -54.7 ps, fill input hold -38.7 ps at SS), which differ from the
  top's own run at the same ports; a likely cause, not checked, is the mean clock arrival that the port budgets
  count from.
- The top's `levels` check, until the tile passes.
- The tile's `cmd_valid` reaches its queue through the write decode, 412.6 ps of the 420 ps the tile keeps (not
  measured again).
- Two top mutants survive and are argued unobservable at every port (`runs/coverage.rst`).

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
from `tests/cases/`), the four-state reset run, the top ECO's parasitics procedures on the placed tile, and `signoff run --early` on both placed levels and on the top's
synthesized netlist. `.ci/run` calls it with `make -j3`; a clean-clone run at 4c5702a took 23 minutes.

## Sign-off and hand-off

    make -j4 signoff SIGNOFF_RECORD=--record
    make handoff

The first builds both levels to GDS and runs `signoff run` for `cta_tile` and then `cta` into `build/signoff/`, with
our own checks on the final layouts (scan shift, the four-state run, flat timing across the hierarchy, targets). Each
part logs to `build/signoff/parts/`, and a summary ends the run. From an empty build folder the tile's part took 60
minutes and the top's build 2 hours 14 minutes in the third clean build (`runs/clean_build.rst`). The second writes each level's hand-off views
into `build/handoff/` (GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF at each corner, the SDC of each
mode, and a manifest) and reads each one back. `make rebanking` writes the rebanking note's table from the final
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
