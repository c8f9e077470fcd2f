# Tody-CTA

Tody-CTA is one effectual-term INT8 convolution array of an edge inference accelerator. Eight identical tiles
(`cta_tile`), hardened once and placed eight times, recode their activations into non-adjacent-form terms and run
128 products a step through sixteen shift-and-add PEs each, 1,024 across the array. The top (`cta`) holds the layer
sequencer, an AHB-Lite register port on the 250 MHz fabric clock, a 256-bit fill port into the tiles' 64 SRAM macros
(256x64) and a 256-bit drain port. The design targets ASAP7 at 1.0 GHz and is not signed off (see Status and Release 1.0).

![Routed tile](runs/cta_tile_routed.png)

## Targets and results

Figures are from the fourth clean build: `make signoff` from an empty build folder at ea34949 (`runs/clean_build.rst`,
section Fourth clean build), whose sign-off runs wrote `runs/signoff.csv`. That build predates the tile's fill-grant
mend (bed2e76, ca26c15) and the top's reset-path constraints (57757e5), so its layout is not that of the current RTL
and constraints; the sixth clean build, on the current inputs, has not reached sign-off (see Status). Timing after routing is `signoff run` on
the extracted layout at SS (0.63 V, 100 C) for setup and at every corner for hold, with 5% OCV and the
specification's uncertainties. Figures on SRAM paths rest on its typical-only view, and the top's rest on the routed
tile's abstract, so both are estimates.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock `clk` at SS | 1.0 GHz | tile +12.8 ps; top -13.5 ps between registers (6 endpoints), output setup -39.9 ps (12 `drain_data`, `drain_tag` and `fill_ready` pins) | tile yes, top no |
| Fabric clock `hclk` | 250 MHz | no `hclk` path misses; the crossings keep their 1.0 ns bound | yes |
| Hold at SS and FF | 8 ps uncertainty | tile +4.3 ps; top -2.7 ps at SS (14 endpoints), -0.1 ps at FF | tile yes, top no |
| Throughput | at least 204.8 products a cycle | 224.58, on the RTL and on the final netlists | yes |
| Cycles per step | at most 5 | 5.000, on the RTL and on the final netlists | yes |
| Tile latency | at most 8 cycles | 6, on the RTL and on the final tile netlist (sign-off's gate-level runs, `runs/coverage.rst`) | yes |
| SLVT share | at most 25% of cells | tile 0.03%, top 1.25% | yes |
| Tile utilization | 54% | 53.98% at floorplan, 56.82% routed | yes |
| Tile outline | roughly square, die area at most 23,450 um2 | 151.6 x 154.4 um, 23,410 um2 | yes |
| Top outline | about twice as wide as tall, die area at most 236,000 um2 | 656.3 x 358.9 um (1.83), 235,537 um2 | yes |
| Channels between tiles | at most 12 um | 9.99 to 10.03 um | yes |
| Port-register clock, tile | insertion at most 400 ps, skew at most 100 ps | 320.5 ps, skew 82.4 ps at SS; FF 215.1 ps and 57.8 ps | yes |
| Port-register skew, tile (sign-off) | at most 50 ps from the mean | 55.3 ps at SS on `fill_word[127]`; TT and FF met | no |
| Port-register clock, top | `clk` 650 ps and 100 ps, `hclk` 150 ps and 100 ps | `clk` 617.3 ps, skew 64.4 ps; `hclk` 145.2 ps, skew 25.3 ps at SS | yes |
| Clock-pin slew, top | at most 60 ps | 107.9 ps at TT on 5 pair-register pins | no |
| Slew, top | at most 0.32 ns | 0.347 ns on 3 pins | no |
| Static drop, tile share | at most 0.8% | 0.41% VDD, 0.45% VSS, fed at the top's M6 crossings | yes |
| Static drop, top share | at most 1.2% | 0.51% VDD, 0.65% VSS | yes |
| Static drop, both levels | at most 2% | 0.92% VDD, 1.10% VSS | yes |
| Power | | tile 54.88 mW, top 451.0 mW with its eight tiles | |
| Cells, tile | plan 47,000, sign-off bar 75,000 | 46,940 after synthesis | yes |
| Cells, top own | plan 13,000, sign-off bar 39,000 | 14,811 after synthesis; within the bar in sign-off's size check | yes |
| Routing layers | tile M1 to M5, top to M7, M8 and M9 power | held by sign-off's routing check at both levels | yes |
| Withdrawn 256x128 shape | none in any netlist | none in either level's synthesized, placed and final netlists | yes |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (sign-off's coverage check) | yes |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20, top 30 and 18 (both survivors show at no port, `runs/coverage.rst`) | yes |

## Status

The design is not signed off. `make signoff` from an empty build folder at ea34949 ended with `cta_tile` SIGNOFF OPEN
(27 groups pass, open on port skew) and `cta` SIGNOFF FAIL (25 groups pass; setup, hold and clock-pin slew had no
pending row then). 2a9703f lists every miss in `signoff/pending` with its figure and cause, and changes no input of
any stage. See Release 1.0 for the runs at that commit.

Since then the RTL and constraints have changed, and the layouts of both levels must be built again:
- A fill now takes the look-ahead read of a load cycle when the step that loads lasts two cycles or more, as the
  specification's contention rule allows, so a fill no longer costs a step cycle in blocks of two-cycle steps
  (bed2e76, review DR-23). Both benches check it at every phase (`fillphase`, `fillterms`).
- `rst_n`'s path through the synchronizer's clear to `fill_ready`, `drain_valid` and the registers behind them is
  timed in func, and the flow no longer cuts it (57757e5, review DR-24). `make cta-check-reset-paths` fails when it
  is not.
- The hand-off SDC is written resolved by OpenSTA and read back outside the repository (9b74324). On the final tile
  of the ECO at 258c630, `make handoff-cta_tile` passed every read-back, with no slack differing from the
  repository's SDC at any corner or mode; the top's hand-off has not run on final views since.
- The sixth clean build (`make signoff` from an empty build folder at a845933) has the current RTL and constraints.
  Its tile ended SIGNOFF FAIL: setup -96.9 ps from a macro's read word through the fill grant to the macros'
  address, hold -11.0 ps at FF on the fill-word inputs, slew on 11 pins, port skew 62.8 ps, and a die of 23,835 um2
  against the specification's 23,450 um2, since synthesis gave the PEs 4.5% more area and the floorplan sizes the
  core at 54% utilization of the cell area (`runs/clean_build.rst`, section Sixth clean build).
- The tile's ECO now routes the whole tile again, repairs once more on global routes, moves any cell in
  legalization, and routes the most critical nets first on the layers of least resistance (258c630). Run on the
  sixth build's routed tile (four threads), it met setup (+3.6 ps) and port skew at every corner, and its sign-off
  passed 24 groups and failed hold (-11.6 ps at FF on the fill-word inputs), slew (0.383 ns on 6 pins), the die
  area and the record of the fourth build's figures. `signoff/pending` holds these misses for the tile.
- The sixth build's top, built on the chain's own tile, came out 239,490 um2 (limit 236,000 um2) with the larger
  tiles. Its sign-off ended SIGNOFF FAIL with 23 groups passed. It missed output setup by 125.3 ps from `rst_n` to
  `fill_ready`, the path that DR-24 now times,
  setup by 6.6 ps, hold by 6.6 ps, slew on 9 pins and clock-pin slew on 2, and its drop check stopped on a supply
  point that no longer lies on the larger die's straps (`runs/clean_build.rst`, section Sixth clean build). Its
  pending rows are still the fourth build's.
- A fill also takes the load cycle of a one-cycle step with no step queued behind it, where no read is presented,
  as the contention rule allows (the tile bench's `fillphase` checks every offset, `runs/coverage.rst`).

Closed:
- Specification, interface, design review (DR-01 to DR-24) and a bit-exact reference model.
- Full RTL of both levels (frozen, changes in `doc/rtl_freeze.rst`). Both testbenches pass under `signoff` with
  mutants and 100% coverage, and every run passes at gate level from random starts.
- Our own flow from synthesis to GDS at both levels by make, with ECO stages on the extracted routed databases of
  both levels and the tile's routed abstract written one session a view. The whole chain from an empty build folder
  to both sign-off runs and flat timing took 3 hours 1 minute in the fourth clean build.
- Hand-off views of both levels, each read back by the tool that uses it.
- Own checks: four-state reset run, scan shift at both levels, targets, the flow's constraint check, the ECO's
  parasitics, the hand-off read-backs and the drop sum over both levels pass. Each is shown failing on a bad input.

Open in the fourth clean build, each listed in `signoff/pending` with its figure and cause (the tile's rows there now
hold the misses of the ECO at 258c630 on the sixth build's routed tile, above):
- Tile port-register skew 55.3 ps at SS on `fill_word[127]` (limit 50 ps), behind a gate clone whose three leaves
  spread over the bank columns. Three attempts missed: gate sizing by net length and for slew (both stopped the
  tile's router) and port-register taps in the ECO (no tap above the gate).
- Top setup -13.5 ps (the reset synchronizer's timed stage to pair 3's gate enables, `fill_valid`), output setup
  -39.9 ps (a slice select through a weak driver on the wire over the south tiles), hold -2.7 ps (tile `drain_data`
  into the pair registers), slew on 3 pins and clock-pin slew on 5 pair-register pins. The DR-22 trial on the third
  build's tile met setup between registers, hold and clock-pin slew; this build's ECO started 61 ps worse.
- Flat timing: in the release build its port budgets counted from a tile register, 59.3 ps ahead of the top's
  reference (checked by query). After the release, each flat session counts from the register that the top alone
  chooses (`runs/own_checks.rst`); on the same files it then reads the top's own output miss (-41.8 ps), hold
  -0.2 ps at FF and -1.3 ps in shift at FF, and two boundary setup paths into `u_tile_7` and `u_tile_3` that miss by
  5.4 and 1.6 ps.
- The top's `levels` check, until the tile passes.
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

The records are in `runs/clean_build.rst` (section Fourth clean build), the rebanking table in
`runs/rebanking_table.rst`, and the run table in `runs/runs.rst`.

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
from `tests/cases/`), the four-state reset run, the top ECO's parasitics procedures on the placed tile, the top's
reset-path check on its synthesized netlist, and `signoff run --early` on both placed levels and on the top's
synthesized netlist. `.ci/run` calls it with `make -j3`; a clean-clone run at 15ca0bc took 18 minutes, beside a layout run.

## Sign-off and hand-off

    make -j4 signoff SIGNOFF_RECORD=--record
    make handoff

The first builds both levels to GDS and runs `signoff run` for `cta_tile` and then `cta` into `build/signoff/`, with
our own checks on the final layouts (scan shift, the four-state run, flat timing across the hierarchy, targets). Each
part logs to `build/signoff/parts/`, and a summary ends the run. From an empty build folder the tile's part took 37
minutes and the top's build 92 minutes in the fourth clean build (`runs/clean_build.rst`). The second writes each level's hand-off views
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
