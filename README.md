# Tody-CTA

Tody-CTA is one effectual-term INT8 convolution array of an edge inference accelerator. Eight identical tiles
(`cta_tile`), hardened once and placed eight times, recode their activations into non-adjacent-form terms and run
1,024 products a step through sixteen shift-and-add PEs each. The top (`cta`) holds the layer sequencer, an AHB-Lite
register port on the 250 MHz fabric clock, a 256-bit fill port into the tiles' 64 SRAM macros (256x64) and a 256-bit
drain port. The design is closed in ASAP7 at 1.0 GHz.

![Placed tile](runs/cta_tile_placed.png)

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

## Tools

The project needs the installed tools below, and `.ci/run` installs the rest from Debian's packages.

- `signoff`, the sign-off command. Only its SIGNOFF PASS is signed off, and `signoff/*.toml` configures it for each
  level.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with its slang front end,
  Verilator, Icarus Verilog, KLayout and OpenSTA.
- Python 3.11 (`$PYTHON_EXE`), GNU make and ImageMagick's `convert` for the layout pictures.

## Test command

    make ci

This runs `signoff run --only lock,design,bench,mutants` at both levels, the tile's flow through placement with its
floorplan, flow and withdrawn-shape checks (each also shown failing on a bad input from `tests/cases/`), and
`signoff run --early` on the placed tile and on the top's synthesized netlist. `.ci/run` calls it with `make -j3`.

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
