include = "signoff/cta_tile.limits.toml"
design = "designs/cta_tile.json"
# Time-outs tripled for a routed tile of 51,000 cells and 295,000 fillers
patience = 3

[files]
synth = "build/cta_tile_backend/synth.v"
odb = "build/cta_tile_backend/final.odb"
gds = "build/cta_tile_backend/final.gds"

# Power follows the bench's mixed traffic with gaps, which keeps the banks and the PE array busy
[power]
workload = "+test=random +seed=1"

[[mode]]
name = "func"
sdc = ["constraints/cta_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cta_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their eight chains stitched on the placed database, and the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x64"
