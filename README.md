# Tody-CTA

Tody-CTA is one effectual-term INT8 convolution array of an edge inference accelerator. Eight identical tiles
(`cta_tile`), hardened once and placed eight times, recode their activations into non-adjacent-form terms and run
128 products a step through sixteen shift-and-add PEs each, 1,024 across the array. The top (`cta`) holds the layer sequencer, an AHB-Lite
register port on the 250 MHz fabric clock, a 256-bit fill port into the tiles' 64 SRAM macros (256x64) and a 256-bit
drain port. The design is closed in ASAP7 at 1.0 GHz.

![Placed tile](runs/cta_tile_placed.png)

## Targets and results

Figures are from the runs named, at the commit given. Timing is placed timing at SS (0.63 V, 100 C) with scan flops,
clock gates, 5% OCV and the specification's uncertainties, with ideal clocks, since neither level has a clock tree
yet. Figures on SRAM paths rest on its typical-only view, and the top's rest on the placed tile's abstract, so both
are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk` at SS | 1.0 GHz, setup WNS within 50 ps at placement | tile +7.4 ps, top +28.4 ps, TNS 0 | `make place`, `make cta-place`, 1766ce6 |
| Fabric clock `hclk` | 250 MHz | AHB paths 1,446 ps of slack, crossings 550 ps of their 1.0 ns bound | `make cta-place`, 1766ce6 |
| Hold at SS and FF | 8 ps uncertainty | not judged: no clock tree yet | |
| Throughput | at least 204.8 products a cycle | 224.58 | top bench `workload`, fe6a83e |
| Cycles per step | at most 5 | 5.000 | top bench `workload`, fe6a83e |
| Tile latency | at most 8 cycles | 6 | tile bench `latency`, d665352 |
| SLVT share | at most 25% of cells | tile 0%, top 1 of 17,334 cells | `make check-targets-cta_tile`, `make cta-place`, 1766ce6 |
| Tile utilization | 54% | 53.98% at floorplan, 54.42% placed | `make check-floorplan`, 1766ce6 |
| Tile outline | roughly square | 151.6 x 154.4 um | `make floorplan`, 1766ce6 |
| Top outline | about twice as wide as tall | 656.3 x 358.9 um (1.83) | `make cta-floorplan`, 1766ce6 |
| Channels between tiles | at most 12 um | 9.99 to 10.03 um | `make cta-check-floorplan`, 1766ce6 |
| Static drop, top share | at most 1.6% | 0.77% (early analysis, estimate) | `make cta-early-drop`, 1766ce6 |
| Static drop, tile share | at most 0.4% | not measured | |
| Cells, tile | plan 25,000, sign-off bar 75,000 | 46,948 (44,853 logic) after synthesis | `make synth`, 1766ce6 |
| Cells, top own | plan 13,000, sign-off bar 39,000 | 11,434 after synthesis, 14,130 placed | `make cta-synth`, 1766ce6 |
| Routing layers | tile M1 to M5, top to M7, M8 and M9 power | held by the floorplan checks; not routed yet | `make check-floorplan`, `make cta-check-floorplan` |
| Withdrawn 256x128 shape | none in any netlist | none in the synthesized and placed netlists | `make check-withdrawn`, `make cta-check-withdrawn` |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20, top 30 and 17 | `make function-cta_tile`, `make function-cta` |

## Status

The design is not signed off. Both levels are placed at full size on their designed floorplans, and the RTL is
not frozen.

Closed:
- Specification, interface, design review (DR-01 to DR-18) and a bit-exact reference model.
- Full RTL of both levels. Both testbenches pass under `signoff` with mutants, and the tile's coverage is 100% of
  lines and branches.
- Kit setup without the withdrawn 256x128 views, constraints for `func` and `shift` at both levels, and our own
  flow from synthesis through power grid, scan and placement, with a database after each stage.
- `signoff run --early` gives SIGNOFF PARTIAL at both levels, with every check it makes passing.
- Own checks: a four-state reset run at both levels (no control output unknown), a scan shift through the tile's
  eight chains, the SLVT share and withdrawn shapes, and the flow's check for constraints that match nothing,
  unconstrained endpoints, illegal macros and unconnected supplies. Each is shown failing on a bad input.
- Early static drop of the top grid within the top's share.

Open, each listed in `signoff/pending` or in the run records:
- Clock trees, hold repair, routing, GDS and a complete `signoff run` at either level.
- A scan shift through the top's nine chains has not been run (estimated at 30 to 60 minutes in Icarus). The
  tile's eight chains shift back in `make scan-shift-cta_tile`.
- A global route of the top shows -58 ps in the fill path's skid buffer, whose head select fans out to 542 gate
  inputs and four column copies across the strip in one cycle. It needs an RTL register stage.
- The tile's `cmd_valid` reaches its queue through the write decode, 412.6 ps of the 420 ps the tile keeps for
  itself, so the port is not registered near its pin as planned.
- The tile views carry no derate on their setup and hold checks. The flow applies 10% in `flow/cta/flow.sdc`, and
  sign-off does not yet see it.
- Two top mutants in the tile's stall logic survive the top bench (both pass at the tile bench), and the RTL
  assertions in `tile_ctrl` fire before reset when simulated from random initial values.

## Tools

The project needs the installed tools below, and `.ci/run` installs the rest from Debian's packages.

- `signoff`, the sign-off command. Only its SIGNOFF PASS is signed off, and `signoff/*.toml` configures it for each
  level.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with its slang front end,
  Verilator, Icarus Verilog, KLayout and OpenSTA.
- Python 3.11 (`$PYTHON_EXE`), GNU make and ImageMagick's `convert` for the layout pictures.

## Test command

    make ci

This runs `signoff run --only lock,design,bench,mutants` at both levels, both levels' flows through placement
with their floorplan, flow, withdrawn-shape, target and scan-shift checks (each also shown failing on a bad input
from `tests/cases/`), the four-state reset run, and `signoff run --early` on both placed levels and on the top's
synthesized netlist. `.ci/run` calls it with `make -j3`, and a run from a clean clone took about 20 minutes.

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
