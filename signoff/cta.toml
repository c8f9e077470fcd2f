include = "signoff/cta.limits.toml"
design = "designs/cta.json"

[vars]
# The routed tile's views; a run on the placed tile's gives -D tile_views=build/cta_tile/abstract
tile_views = "build/cta_tile_backend/abstract"

[files]
synth = "build/cta/synth.v"
odb = "build/cta/final.odb"
gds = "build/cta/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cta.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cta.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# HARDENED TILE AND SRAM
[[macro]]
name = "cta_tile"
lef = "$tile_views/cta_tile.lef"
gds = "$tile_views/cta_tile.gds"
lib = { slow = "$tile_views/cta_tile_SS.lib", typical = "$tile_views/cta_tile_TT.lib", fast = "$tile_views/cta_tile_FF.lib" }

[[macro]]
name = "fakeram_256x64"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.start_request*"]
reason = "start request into clk: a level held by the fabric until it sees the core busy"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.done_acknowledge*"]
reason = "done acknowledge into clk: a level that follows the synchronized done request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.core_busy*"]
reason = "core busy into hclk: a level from the start take until the done handshake returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.done_request*"]
reason = "done into hclk: a level held until the core sees the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.timed_stage*"]
to = ["u_cdc_handshake.u_core_reset_sync.first_stage*"]
reason = "core reset status into hclk, read as STATUS.CORE_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.blocks*", "u_ahb_regs.steps*", "u_ahb_regs.act_base*", "u_ahb_regs.act_stride*", "u_ahb_regs.wgt_base*", "u_ahb_regs.wgt_stride*"]
reason = "layer configuration into clk: held stable while the start request is up, and copied only on the take that follows the start request's synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the pin: it clears only the two flops of its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "shift takes the core reset from the pin around the synchronizer, whose flops are on no chain; rst_n is held high and timed as a shift input"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the strip's flops stitched into the chains after global placement; the RTL links the tiles' chains to scan_out[7:0] and ties scan_out[8] low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "burst type and protection mean nothing to this slave, which serves single word transfers"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "only htrans[1] tells a transfer from an idle cycle: SEQ is served as NONSEQ and BUSY as IDLE"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register is wider than 16 bits, and the upper bits of a write are ignored"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register is wider than 16 bits, and the upper bits of a read are 0"

# BUMPS
[power]
# Feed points at the bump pads, written by flow/cta/sources.tcl from the power grid's pad pins
sources.VDD = [
    ["M9", 654.406, 344.773], ["M9", 654.406, 339.440], ["M9", 654.406, 334.106],
    ["M9", 649.406, 344.773], ["M9", 649.406, 339.440], ["M9", 649.406, 334.106],
    ["M9", 644.406, 344.773], ["M9", 644.406, 339.440], ["M9", 644.406, 334.106],
    ["M9", 574.406, 344.773], ["M9", 574.406, 339.440], ["M9", 574.406, 334.106],
    ["M9", 569.406, 344.773], ["M9", 569.406, 339.440], ["M9", 569.406, 334.106],
    ["M9", 564.406, 344.773], ["M9", 564.406, 339.440], ["M9", 564.406, 334.106],
    ["M9", 494.406, 344.773], ["M9", 494.406, 339.440], ["M9", 494.406, 334.106],
    ["M9", 489.406, 344.773], ["M9", 489.406, 339.440], ["M9", 489.406, 334.106],
    ["M9", 484.406, 344.773], ["M9", 484.406, 339.440], ["M9", 484.406, 334.106],
    ["M9", 414.406, 344.773], ["M9", 414.406, 339.440], ["M9", 414.406, 334.106],
    ["M9", 409.406, 344.773], ["M9", 409.406, 339.440], ["M9", 409.406, 334.106],
    ["M9", 404.406, 344.773], ["M9", 404.406, 339.440], ["M9", 404.406, 334.106],
    ["M9", 334.406, 344.773], ["M9", 334.406, 339.440], ["M9", 334.406, 334.106],
    ["M9", 329.406, 344.773], ["M9", 329.406, 339.440], ["M9", 329.406, 334.106],
    ["M9", 324.406, 344.773], ["M9", 324.406, 339.440], ["M9", 324.406, 334.106],
    ["M9", 254.406, 344.773], ["M9", 254.406, 339.440], ["M9", 254.406, 334.106],
    ["M9", 249.406, 344.773], ["M9", 249.406, 339.440], ["M9", 249.406, 334.106],
    ["M9", 244.406, 344.773], ["M9", 244.406, 339.440], ["M9", 244.406, 334.106],
    ["M9", 174.406, 344.773], ["M9", 174.406, 339.440], ["M9", 174.406, 334.106],
    ["M9", 169.406, 344.773], ["M9", 169.406, 339.440], ["M9", 169.406, 334.106],
    ["M9", 164.406, 344.773], ["M9", 164.406, 339.440], ["M9", 164.406, 334.106],
    ["M9", 94.406, 344.773], ["M9", 94.406, 339.440], ["M9", 94.406, 334.106],
    ["M9", 89.406, 344.773], ["M9", 89.406, 339.440], ["M9", 89.406, 334.106],
    ["M9", 84.406, 344.773], ["M9", 84.406, 339.440], ["M9", 84.406, 334.106],
    ["M9", 14.406, 344.773], ["M9", 14.406, 339.440], ["M9", 14.406, 334.106],
    ["M9", 9.406, 344.773], ["M9", 9.406, 339.440], ["M9", 9.406, 334.106],
    ["M9", 4.406, 344.773], ["M9", 4.406, 339.440], ["M9", 4.406, 334.106],
    ["M9", 614.406, 304.773], ["M9", 614.406, 299.440], ["M9", 614.406, 294.106],
    ["M9", 609.406, 304.773], ["M9", 609.406, 299.440], ["M9", 609.406, 294.106],
    ["M9", 604.406, 304.773], ["M9", 604.406, 299.440], ["M9", 604.406, 294.106],
    ["M9", 534.406, 304.773], ["M9", 534.406, 299.440], ["M9", 534.406, 294.106],
    ["M9", 529.406, 304.773], ["M9", 529.406, 299.440], ["M9", 529.406, 294.106],
    ["M9", 524.406, 304.773], ["M9", 524.406, 299.440], ["M9", 524.406, 294.106],
    ["M9", 454.406, 304.773], ["M9", 454.406, 299.440], ["M9", 454.406, 294.106],
    ["M9", 449.406, 304.773], ["M9", 449.406, 299.440], ["M9", 449.406, 294.106],
    ["M9", 444.406, 304.773], ["M9", 444.406, 299.440], ["M9", 444.406, 294.106],
    ["M9", 374.406, 304.773], ["M9", 374.406, 299.440], ["M9", 374.406, 294.106],
    ["M9", 369.406, 304.773], ["M9", 369.406, 299.440], ["M9", 369.406, 294.106],
    ["M9", 364.406, 304.773], ["M9", 364.406, 299.440], ["M9", 364.406, 294.106],
    ["M9", 294.406, 304.773], ["M9", 294.406, 299.440], ["M9", 294.406, 294.106],
    ["M9", 289.406, 304.773], ["M9", 289.406, 299.440], ["M9", 289.406, 294.106],
    ["M9", 284.406, 304.773], ["M9", 284.406, 299.440], ["M9", 284.406, 294.106],
    ["M9", 214.406, 304.773], ["M9", 214.406, 299.440], ["M9", 214.406, 294.106],
    ["M9", 209.406, 304.773], ["M9", 209.406, 299.440], ["M9", 209.406, 294.106],
    ["M9", 204.406, 304.773], ["M9", 204.406, 299.440], ["M9", 204.406, 294.106],
    ["M9", 134.406, 304.773], ["M9", 134.406, 299.440], ["M9", 134.406, 294.106],
    ["M9", 129.406, 304.773], ["M9", 129.406, 299.440], ["M9", 129.406, 294.106],
    ["M9", 124.406, 304.773], ["M9", 124.406, 299.440], ["M9", 124.406, 294.106],
    ["M9", 54.406, 304.773], ["M9", 54.406, 299.440], ["M9", 54.406, 294.106],
    ["M9", 49.406, 304.773], ["M9", 49.406, 299.440], ["M9", 49.406, 294.106],
    ["M9", 44.406, 304.773], ["M9", 44.406, 299.440], ["M9", 44.406, 294.106],
    ["M9", 654.406, 264.773], ["M9", 654.406, 259.440], ["M9", 654.406, 254.107],
    ["M9", 649.406, 264.773], ["M9", 649.406, 259.440], ["M9", 649.406, 254.107],
    ["M9", 644.406, 264.773], ["M9", 644.406, 259.440], ["M9", 644.406, 254.107],
    ["M9", 574.406, 264.773], ["M9", 574.406, 259.440], ["M9", 574.406, 254.107],
    ["M9", 569.406, 264.773], ["M9", 569.406, 259.440], ["M9", 569.406, 254.107],
    ["M9", 564.406, 264.773], ["M9", 564.406, 259.440], ["M9", 564.406, 254.107],
    ["M9", 494.406, 264.773], ["M9", 494.406, 259.440], ["M9", 494.406, 254.107],
    ["M9", 489.406, 264.773], ["M9", 489.406, 259.440], ["M9", 489.406, 254.107],
    ["M9", 484.406, 264.773], ["M9", 484.406, 259.440], ["M9", 484.406, 254.107],
    ["M9", 414.406, 264.773], ["M9", 414.406, 259.440], ["M9", 414.406, 254.107],
    ["M9", 409.406, 264.773], ["M9", 409.406, 259.440], ["M9", 409.406, 254.107],
    ["M9", 404.406, 264.773], ["M9", 404.406, 259.440], ["M9", 404.406, 254.107],
    ["M9", 334.406, 264.773], ["M9", 334.406, 259.440], ["M9", 334.406, 254.107],
    ["M9", 329.406, 264.773], ["M9", 329.406, 259.440], ["M9", 329.406, 254.107],
    ["M9", 324.406, 264.773], ["M9", 324.406, 259.440], ["M9", 324.406, 254.107],
    ["M9", 254.406, 264.773], ["M9", 254.406, 259.440], ["M9", 254.406, 254.107],
    ["M9", 249.406, 264.773], ["M9", 249.406, 259.440], ["M9", 249.406, 254.107],
    ["M9", 244.406, 264.773], ["M9", 244.406, 259.440], ["M9", 244.406, 254.107],
    ["M9", 174.406, 264.773], ["M9", 174.406, 259.440], ["M9", 174.406, 254.107],
    ["M9", 169.406, 264.773], ["M9", 169.406, 259.440], ["M9", 169.406, 254.107],
    ["M9", 164.406, 264.773], ["M9", 164.406, 259.440], ["M9", 164.406, 254.107],
    ["M9", 94.406, 264.773], ["M9", 94.406, 259.440], ["M9", 94.406, 254.107],
    ["M9", 89.406, 264.773], ["M9", 89.406, 259.440], ["M9", 89.406, 254.107],
    ["M9", 84.406, 264.773], ["M9", 84.406, 259.440], ["M9", 84.406, 254.107],
    ["M9", 14.406, 264.773], ["M9", 14.406, 259.440], ["M9", 14.406, 254.107],
    ["M9", 9.406, 264.773], ["M9", 9.406, 259.440], ["M9", 9.406, 254.107],
    ["M9", 4.406, 264.773], ["M9", 4.406, 259.440], ["M9", 4.406, 254.107],
    ["M9", 614.406, 224.773], ["M9", 614.406, 219.440], ["M9", 614.406, 214.107],
    ["M9", 609.406, 224.773], ["M9", 609.406, 219.440], ["M9", 609.406, 214.107],
    ["M9", 604.406, 224.773], ["M9", 604.406, 219.440], ["M9", 604.406, 214.107],
    ["M9", 534.406, 224.773], ["M9", 534.406, 219.440], ["M9", 534.406, 214.107],
    ["M9", 529.406, 224.773], ["M9", 529.406, 219.440], ["M9", 529.406, 214.107],
    ["M9", 524.406, 224.773], ["M9", 524.406, 219.440], ["M9", 524.406, 214.107],
    ["M9", 454.406, 224.773], ["M9", 454.406, 219.440], ["M9", 454.406, 214.107],
    ["M9", 449.406, 224.773], ["M9", 449.406, 219.440], ["M9", 449.406, 214.107],
    ["M9", 444.406, 224.773], ["M9", 444.406, 219.440], ["M9", 444.406, 214.107],
    ["M9", 374.406, 224.773], ["M9", 374.406, 219.440], ["M9", 374.406, 214.107],
    ["M9", 369.406, 224.773], ["M9", 369.406, 219.440], ["M9", 369.406, 214.107],
    ["M9", 364.406, 224.773], ["M9", 364.406, 219.440], ["M9", 364.406, 214.107],
    ["M9", 294.406, 224.773], ["M9", 294.406, 219.440], ["M9", 294.406, 214.107],
    ["M9", 289.406, 224.773], ["M9", 289.406, 219.440], ["M9", 289.406, 214.107],
    ["M9", 284.406, 224.773], ["M9", 284.406, 219.440], ["M9", 284.406, 214.107],
    ["M9", 214.406, 224.773], ["M9", 214.406, 219.440], ["M9", 214.406, 214.107],
    ["M9", 209.406, 224.773], ["M9", 209.406, 219.440], ["M9", 209.406, 214.107],
    ["M9", 204.406, 224.773], ["M9", 204.406, 219.440], ["M9", 204.406, 214.107],
    ["M9", 134.406, 224.773], ["M9", 134.406, 219.440], ["M9", 134.406, 214.107],
    ["M9", 129.406, 224.773], ["M9", 129.406, 219.440], ["M9", 129.406, 214.107],
    ["M9", 124.406, 224.773], ["M9", 124.406, 219.440], ["M9", 124.406, 214.107],
    ["M9", 54.406, 224.773], ["M9", 54.406, 219.440], ["M9", 54.406, 214.107],
    ["M9", 49.406, 224.773], ["M9", 49.406, 219.440], ["M9", 49.406, 214.107],
    ["M9", 44.406, 224.773], ["M9", 44.406, 219.440], ["M9", 44.406, 214.107],
    ["M9", 654.406, 184.773], ["M9", 654.406, 179.440], ["M9", 654.406, 174.107],
    ["M9", 649.406, 184.773], ["M9", 649.406, 179.440], ["M9", 649.406, 174.107],
    ["M9", 644.406, 184.773], ["M9", 644.406, 179.440], ["M9", 644.406, 174.107],
    ["M9", 574.406, 184.773], ["M9", 574.406, 179.440], ["M9", 574.406, 174.107],
    ["M9", 569.406, 184.773], ["M9", 569.406, 179.440], ["M9", 569.406, 174.107],
    ["M9", 564.406, 184.773], ["M9", 564.406, 179.440], ["M9", 564.406, 174.107],
    ["M9", 494.406, 184.773], ["M9", 494.406, 179.440], ["M9", 494.406, 174.107],
    ["M9", 489.406, 184.773], ["M9", 489.406, 179.440], ["M9", 489.406, 174.107],
    ["M9", 484.406, 184.773], ["M9", 484.406, 179.440], ["M9", 484.406, 174.107],
    ["M9", 414.406, 184.773], ["M9", 414.406, 179.440], ["M9", 414.406, 174.107],
    ["M9", 409.406, 184.773], ["M9", 409.406, 179.440], ["M9", 409.406, 174.107],
    ["M9", 404.406, 184.773], ["M9", 404.406, 179.440], ["M9", 404.406, 174.107],
    ["M9", 334.406, 184.773], ["M9", 334.406, 179.440], ["M9", 334.406, 174.107],
    ["M9", 329.406, 184.773], ["M9", 329.406, 179.440], ["M9", 329.406, 174.107],
    ["M9", 324.406, 184.773], ["M9", 324.406, 179.440], ["M9", 324.406, 174.107],
    ["M9", 254.406, 184.773], ["M9", 254.406, 179.440], ["M9", 254.406, 174.107],
    ["M9", 249.406, 184.773], ["M9", 249.406, 179.440], ["M9", 249.406, 174.107],
    ["M9", 244.406, 184.773], ["M9", 244.406, 179.440], ["M9", 244.406, 174.107],
    ["M9", 174.406, 184.773], ["M9", 174.406, 179.440], ["M9", 174.406, 174.107],
    ["M9", 169.406, 184.773], ["M9", 169.406, 179.440], ["M9", 169.406, 174.107],
    ["M9", 164.406, 184.773], ["M9", 164.406, 179.440], ["M9", 164.406, 174.107],
    ["M9", 94.406, 184.773], ["M9", 94.406, 179.440], ["M9", 94.406, 174.107],
    ["M9", 89.406, 184.773], ["M9", 89.406, 179.440], ["M9", 89.406, 174.107],
    ["M9", 84.406, 184.773], ["M9", 84.406, 179.440], ["M9", 84.406, 174.107],
    ["M9", 14.406, 184.773], ["M9", 14.406, 179.440], ["M9", 14.406, 174.107],
    ["M9", 9.406, 184.773], ["M9", 9.406, 179.440], ["M9", 9.406, 174.107],
    ["M9", 4.406, 184.773], ["M9", 4.406, 179.440], ["M9", 4.406, 174.107],
    ["M9", 614.406, 144.773], ["M9", 614.406, 139.440], ["M9", 614.406, 134.107],
    ["M9", 609.406, 144.773], ["M9", 609.406, 139.440], ["M9", 609.406, 134.107],
    ["M9", 604.406, 144.773], ["M9", 604.406, 139.440], ["M9", 604.406, 134.107],
    ["M9", 534.406, 144.773], ["M9", 534.406, 139.440], ["M9", 534.406, 134.107],
    ["M9", 529.406, 144.773], ["M9", 529.406, 139.440], ["M9", 529.406, 134.107],
    ["M9", 524.406, 144.773], ["M9", 524.406, 139.440], ["M9", 524.406, 134.107],
    ["M9", 454.406, 144.773], ["M9", 454.406, 139.440], ["M9", 454.406, 134.107],
    ["M9", 449.406, 144.773], ["M9", 449.406, 139.440], ["M9", 449.406, 134.107],
    ["M9", 444.406, 144.773], ["M9", 444.406, 139.440], ["M9", 444.406, 134.107],
    ["M9", 374.406, 144.773], ["M9", 374.406, 139.440], ["M9", 374.406, 134.107],
    ["M9", 369.406, 144.773], ["M9", 369.406, 139.440], ["M9", 369.406, 134.107],
    ["M9", 364.406, 144.773], ["M9", 364.406, 139.440], ["M9", 364.406, 134.107],
    ["M9", 294.406, 144.773], ["M9", 294.406, 139.440], ["M9", 294.406, 134.107],
    ["M9", 289.406, 144.773], ["M9", 289.406, 139.440], ["M9", 289.406, 134.107],
    ["M9", 284.406, 144.773], ["M9", 284.406, 139.440], ["M9", 284.406, 134.107],
    ["M9", 214.406, 144.773], ["M9", 214.406, 139.440], ["M9", 214.406, 134.107],
    ["M9", 209.406, 144.773], ["M9", 209.406, 139.440], ["M9", 209.406, 134.107],
    ["M9", 204.406, 144.773], ["M9", 204.406, 139.440], ["M9", 204.406, 134.107],
    ["M9", 134.406, 144.773], ["M9", 134.406, 139.440], ["M9", 134.406, 134.107],
    ["M9", 129.406, 144.773], ["M9", 129.406, 139.440], ["M9", 129.406, 134.107],
    ["M9", 124.406, 144.773], ["M9", 124.406, 139.440], ["M9", 124.406, 134.107],
    ["M9", 54.406, 144.773], ["M9", 54.406, 139.440], ["M9", 54.406, 134.107],
    ["M9", 49.406, 144.773], ["M9", 49.406, 139.440], ["M9", 49.406, 134.107],
    ["M9", 44.406, 144.773], ["M9", 44.406, 139.440], ["M9", 44.406, 134.107],
    ["M9", 654.406, 104.773], ["M9", 654.406, 99.439], ["M9", 654.406, 94.106],
    ["M9", 649.406, 104.773], ["M9", 649.406, 99.439], ["M9", 649.406, 94.106],
    ["M9", 644.406, 104.773], ["M9", 644.406, 99.439], ["M9", 644.406, 94.106],
    ["M9", 574.406, 104.773], ["M9", 574.406, 99.439], ["M9", 574.406, 94.106],
    ["M9", 569.406, 104.773], ["M9", 569.406, 99.439], ["M9", 569.406, 94.106],
    ["M9", 564.406, 104.773], ["M9", 564.406, 99.439], ["M9", 564.406, 94.106],
    ["M9", 494.406, 104.773], ["M9", 494.406, 99.439], ["M9", 494.406, 94.106],
    ["M9", 489.406, 104.773], ["M9", 489.406, 99.439], ["M9", 489.406, 94.106],
    ["M9", 484.406, 104.773], ["M9", 484.406, 99.439], ["M9", 484.406, 94.106],
    ["M9", 414.406, 104.773], ["M9", 414.406, 99.439], ["M9", 414.406, 94.106],
    ["M9", 409.406, 104.773], ["M9", 409.406, 99.439], ["M9", 409.406, 94.106],
    ["M9", 404.406, 104.773], ["M9", 404.406, 99.439], ["M9", 404.406, 94.106],
    ["M9", 334.406, 104.773], ["M9", 334.406, 99.439], ["M9", 334.406, 94.106],
    ["M9", 329.406, 104.773], ["M9", 329.406, 99.439], ["M9", 329.406, 94.106],
    ["M9", 324.406, 104.773], ["M9", 324.406, 99.439], ["M9", 324.406, 94.106],
    ["M9", 254.406, 104.773], ["M9", 254.406, 99.439], ["M9", 254.406, 94.106],
    ["M9", 249.406, 104.773], ["M9", 249.406, 99.439], ["M9", 249.406, 94.106],
    ["M9", 244.406, 104.773], ["M9", 244.406, 99.439], ["M9", 244.406, 94.106],
    ["M9", 174.406, 104.773], ["M9", 174.406, 99.439], ["M9", 174.406, 94.106],
    ["M9", 169.406, 104.773], ["M9", 169.406, 99.439], ["M9", 169.406, 94.106],
    ["M9", 164.406, 104.773], ["M9", 164.406, 99.439], ["M9", 164.406, 94.106],
    ["M9", 94.406, 104.773], ["M9", 94.406, 99.439], ["M9", 94.406, 94.106],
    ["M9", 89.406, 104.773], ["M9", 89.406, 99.439], ["M9", 89.406, 94.106],
    ["M9", 84.406, 104.773], ["M9", 84.406, 99.439], ["M9", 84.406, 94.106],
    ["M9", 14.406, 104.773], ["M9", 14.406, 99.439], ["M9", 14.406, 94.106],
    ["M9", 9.406, 104.773], ["M9", 9.406, 99.439], ["M9", 9.406, 94.106],
    ["M9", 4.406, 104.773], ["M9", 4.406, 99.439], ["M9", 4.406, 94.106],
    ["M9", 614.406, 64.773], ["M9", 614.406, 59.440], ["M9", 614.406, 54.106],
    ["M9", 609.406, 64.773], ["M9", 609.406, 59.440], ["M9", 609.406, 54.106],
    ["M9", 604.406, 64.773], ["M9", 604.406, 59.440], ["M9", 604.406, 54.106],
    ["M9", 534.406, 64.773], ["M9", 534.406, 59.440], ["M9", 534.406, 54.106],
    ["M9", 529.406, 64.773], ["M9", 529.406, 59.440], ["M9", 529.406, 54.106],
    ["M9", 524.406, 64.773], ["M9", 524.406, 59.440], ["M9", 524.406, 54.106],
    ["M9", 454.406, 64.773], ["M9", 454.406, 59.440], ["M9", 454.406, 54.106],
    ["M9", 449.406, 64.773], ["M9", 449.406, 59.440], ["M9", 449.406, 54.106],
    ["M9", 444.406, 64.773], ["M9", 444.406, 59.440], ["M9", 444.406, 54.106],
    ["M9", 374.406, 64.773], ["M9", 374.406, 59.440], ["M9", 374.406, 54.106],
    ["M9", 369.406, 64.773], ["M9", 369.406, 59.440], ["M9", 369.406, 54.106],
    ["M9", 364.406, 64.773], ["M9", 364.406, 59.440], ["M9", 364.406, 54.106],
    ["M9", 294.406, 64.773], ["M9", 294.406, 59.440], ["M9", 294.406, 54.106],
    ["M9", 289.406, 64.773], ["M9", 289.406, 59.440], ["M9", 289.406, 54.106],
    ["M9", 284.406, 64.773], ["M9", 284.406, 59.440], ["M9", 284.406, 54.106],
    ["M9", 214.406, 64.773], ["M9", 214.406, 59.440], ["M9", 214.406, 54.106],
    ["M9", 209.406, 64.773], ["M9", 209.406, 59.440], ["M9", 209.406, 54.106],
    ["M9", 204.406, 64.773], ["M9", 204.406, 59.440], ["M9", 204.406, 54.106],
    ["M9", 134.406, 64.773], ["M9", 134.406, 59.440], ["M9", 134.406, 54.106],
    ["M9", 129.406, 64.773], ["M9", 129.406, 59.440], ["M9", 129.406, 54.106],
    ["M9", 124.406, 64.773], ["M9", 124.406, 59.440], ["M9", 124.406, 54.106],
    ["M9", 54.406, 64.773], ["M9", 54.406, 59.440], ["M9", 54.406, 54.106],
    ["M9", 49.406, 64.773], ["M9", 49.406, 59.440], ["M9", 49.406, 54.106],
    ["M9", 44.406, 64.773], ["M9", 44.406, 59.440], ["M9", 44.406, 54.106],
    ["M9", 654.406, 24.773], ["M9", 654.406, 19.439], ["M9", 654.406, 14.107],
    ["M9", 649.406, 24.773], ["M9", 649.406, 19.439], ["M9", 649.406, 14.107],
    ["M9", 644.406, 24.773], ["M9", 644.406, 19.439], ["M9", 644.406, 14.107],
    ["M9", 574.406, 24.773], ["M9", 574.406, 19.439], ["M9", 574.406, 14.107],
    ["M9", 569.406, 24.773], ["M9", 569.406, 19.439], ["M9", 569.406, 14.107],
    ["M9", 564.406, 24.773], ["M9", 564.406, 19.439], ["M9", 564.406, 14.107],
    ["M9", 494.406, 24.773], ["M9", 494.406, 19.439], ["M9", 494.406, 14.107],
    ["M9", 489.406, 24.773], ["M9", 489.406, 19.439], ["M9", 489.406, 14.107],
    ["M9", 484.406, 24.773], ["M9", 484.406, 19.439], ["M9", 484.406, 14.107],
    ["M9", 414.406, 24.773], ["M9", 414.406, 19.439], ["M9", 414.406, 14.107],
    ["M9", 409.406, 24.773], ["M9", 409.406, 19.439], ["M9", 409.406, 14.107],
    ["M9", 404.406, 24.773], ["M9", 404.406, 19.439], ["M9", 404.406, 14.107],
    ["M9", 334.406, 24.773], ["M9", 334.406, 19.439], ["M9", 334.406, 14.107],
    ["M9", 329.406, 24.773], ["M9", 329.406, 19.439], ["M9", 329.406, 14.107],
    ["M9", 324.406, 24.773], ["M9", 324.406, 19.439], ["M9", 324.406, 14.107],
    ["M9", 254.406, 24.773], ["M9", 254.406, 19.439], ["M9", 254.406, 14.107],
    ["M9", 249.406, 24.773], ["M9", 249.406, 19.439], ["M9", 249.406, 14.107],
    ["M9", 244.406, 24.773], ["M9", 244.406, 19.439], ["M9", 244.406, 14.107],
    ["M9", 174.406, 24.773], ["M9", 174.406, 19.439], ["M9", 174.406, 14.107],
    ["M9", 169.406, 24.773], ["M9", 169.406, 19.439], ["M9", 169.406, 14.107],
    ["M9", 164.406, 24.773], ["M9", 164.406, 19.439], ["M9", 164.406, 14.107],
    ["M9", 94.406, 24.773], ["M9", 94.406, 19.439], ["M9", 94.406, 14.107],
    ["M9", 89.406, 24.773], ["M9", 89.406, 19.439], ["M9", 89.406, 14.107],
    ["M9", 84.406, 24.773], ["M9", 84.406, 19.439], ["M9", 84.406, 14.107],
    ["M9", 14.406, 24.773], ["M9", 14.406, 19.439], ["M9", 14.406, 14.107],
    ["M9", 9.406, 24.773], ["M9", 9.406, 19.439], ["M9", 9.406, 14.107],
    ["M9", 4.406, 24.773], ["M9", 4.406, 19.439], ["M9", 4.406, 14.107],
]
sources.VSS = [
    ["M9", 611.906, 344.773], ["M9", 611.906, 339.440], ["M9", 611.906, 334.106],
    ["M9", 606.906, 344.773], ["M9", 606.906, 339.440], ["M9", 606.906, 334.106],
    ["M9", 601.906, 344.773], ["M9", 601.906, 339.440], ["M9", 601.906, 334.106],
    ["M9", 531.906, 344.773], ["M9", 531.906, 339.440], ["M9", 531.906, 334.106],
    ["M9", 526.906, 344.773], ["M9", 526.906, 339.440], ["M9", 526.906, 334.106],
    ["M9", 521.906, 344.773], ["M9", 521.906, 339.440], ["M9", 521.906, 334.106],
    ["M9", 451.906, 344.773], ["M9", 451.906, 339.440], ["M9", 451.906, 334.106],
    ["M9", 446.906, 344.773], ["M9", 446.906, 339.440], ["M9", 446.906, 334.106],
    ["M9", 441.906, 344.773], ["M9", 441.906, 339.440], ["M9", 441.906, 334.106],
    ["M9", 371.906, 344.773], ["M9", 371.906, 339.440], ["M9", 371.906, 334.106],
    ["M9", 366.906, 344.773], ["M9", 366.906, 339.440], ["M9", 366.906, 334.106],
    ["M9", 361.906, 344.773], ["M9", 361.906, 339.440], ["M9", 361.906, 334.106],
    ["M9", 291.906, 344.773], ["M9", 291.906, 339.440], ["M9", 291.906, 334.106],
    ["M9", 286.906, 344.773], ["M9", 286.906, 339.440], ["M9", 286.906, 334.106],
    ["M9", 281.906, 344.773], ["M9", 281.906, 339.440], ["M9", 281.906, 334.106],
    ["M9", 211.906, 344.773], ["M9", 211.906, 339.440], ["M9", 211.906, 334.106],
    ["M9", 206.906, 344.773], ["M9", 206.906, 339.440], ["M9", 206.906, 334.106],
    ["M9", 201.906, 344.773], ["M9", 201.906, 339.440], ["M9", 201.906, 334.106],
    ["M9", 131.906, 344.773], ["M9", 131.906, 339.440], ["M9", 131.906, 334.106],
    ["M9", 126.906, 344.773], ["M9", 126.906, 339.440], ["M9", 126.906, 334.106],
    ["M9", 121.906, 344.773], ["M9", 121.906, 339.440], ["M9", 121.906, 334.106],
    ["M9", 51.906, 344.773], ["M9", 51.906, 339.440], ["M9", 51.906, 334.106],
    ["M9", 46.906, 344.773], ["M9", 46.906, 339.440], ["M9", 46.906, 334.106],
    ["M9", 41.906, 344.773], ["M9", 41.906, 339.440], ["M9", 41.906, 334.106],
    ["M9", 651.906, 304.773], ["M9", 651.906, 299.440], ["M9", 651.906, 294.106],
    ["M9", 646.906, 304.773], ["M9", 646.906, 299.440], ["M9", 646.906, 294.106],
    ["M9", 641.906, 304.773], ["M9", 641.906, 299.440], ["M9", 641.906, 294.106],
    ["M9", 571.906, 304.773], ["M9", 571.906, 299.440], ["M9", 571.906, 294.106],
    ["M9", 566.906, 304.773], ["M9", 566.906, 299.440], ["M9", 566.906, 294.106],
    ["M9", 561.906, 304.773], ["M9", 561.906, 299.440], ["M9", 561.906, 294.106],
    ["M9", 491.906, 304.773], ["M9", 491.906, 299.440], ["M9", 491.906, 294.106],
    ["M9", 486.906, 304.773], ["M9", 486.906, 299.440], ["M9", 486.906, 294.106],
    ["M9", 481.906, 304.773], ["M9", 481.906, 299.440], ["M9", 481.906, 294.106],
    ["M9", 411.906, 304.773], ["M9", 411.906, 299.440], ["M9", 411.906, 294.106],
    ["M9", 406.906, 304.773], ["M9", 406.906, 299.440], ["M9", 406.906, 294.106],
    ["M9", 401.906, 304.773], ["M9", 401.906, 299.440], ["M9", 401.906, 294.106],
    ["M9", 331.906, 304.773], ["M9", 331.906, 299.440], ["M9", 331.906, 294.106],
    ["M9", 326.906, 304.773], ["M9", 326.906, 299.440], ["M9", 326.906, 294.106],
    ["M9", 321.906, 304.773], ["M9", 321.906, 299.440], ["M9", 321.906, 294.106],
    ["M9", 251.906, 304.773], ["M9", 251.906, 299.440], ["M9", 251.906, 294.106],
    ["M9", 246.906, 304.773], ["M9", 246.906, 299.440], ["M9", 246.906, 294.106],
    ["M9", 241.906, 304.773], ["M9", 241.906, 299.440], ["M9", 241.906, 294.106],
    ["M9", 171.906, 304.773], ["M9", 171.906, 299.440], ["M9", 171.906, 294.106],
    ["M9", 166.906, 304.773], ["M9", 166.906, 299.440], ["M9", 166.906, 294.106],
    ["M9", 161.906, 304.773], ["M9", 161.906, 299.440], ["M9", 161.906, 294.106],
    ["M9", 91.906, 304.773], ["M9", 91.906, 299.440], ["M9", 91.906, 294.106],
    ["M9", 86.906, 304.773], ["M9", 86.906, 299.440], ["M9", 86.906, 294.106],
    ["M9", 81.906, 304.773], ["M9", 81.906, 299.440], ["M9", 81.906, 294.106],
    ["M9", 11.906, 304.773], ["M9", 11.906, 299.440], ["M9", 11.906, 294.106],
    ["M9", 6.906, 304.773], ["M9", 6.906, 299.440], ["M9", 6.906, 294.106],
    ["M9", 1.906, 304.773], ["M9", 1.906, 299.440], ["M9", 1.906, 294.106],
    ["M9", 611.906, 264.773], ["M9", 611.906, 259.440], ["M9", 611.906, 254.107],
    ["M9", 606.906, 264.773], ["M9", 606.906, 259.440], ["M9", 606.906, 254.107],
    ["M9", 601.906, 264.773], ["M9", 601.906, 259.440], ["M9", 601.906, 254.107],
    ["M9", 531.906, 264.773], ["M9", 531.906, 259.440], ["M9", 531.906, 254.107],
    ["M9", 526.906, 264.773], ["M9", 526.906, 259.440], ["M9", 526.906, 254.107],
    ["M9", 521.906, 264.773], ["M9", 521.906, 259.440], ["M9", 521.906, 254.107],
    ["M9", 451.906, 264.773], ["M9", 451.906, 259.440], ["M9", 451.906, 254.107],
    ["M9", 446.906, 264.773], ["M9", 446.906, 259.440], ["M9", 446.906, 254.107],
    ["M9", 441.906, 264.773], ["M9", 441.906, 259.440], ["M9", 441.906, 254.107],
    ["M9", 371.906, 264.773], ["M9", 371.906, 259.440], ["M9", 371.906, 254.107],
    ["M9", 366.906, 264.773], ["M9", 366.906, 259.440], ["M9", 366.906, 254.107],
    ["M9", 361.906, 264.773], ["M9", 361.906, 259.440], ["M9", 361.906, 254.107],
    ["M9", 291.906, 264.773], ["M9", 291.906, 259.440], ["M9", 291.906, 254.107],
    ["M9", 286.906, 264.773], ["M9", 286.906, 259.440], ["M9", 286.906, 254.107],
    ["M9", 281.906, 264.773], ["M9", 281.906, 259.440], ["M9", 281.906, 254.107],
    ["M9", 211.906, 264.773], ["M9", 211.906, 259.440], ["M9", 211.906, 254.107],
    ["M9", 206.906, 264.773], ["M9", 206.906, 259.440], ["M9", 206.906, 254.107],
    ["M9", 201.906, 264.773], ["M9", 201.906, 259.440], ["M9", 201.906, 254.107],
    ["M9", 131.906, 264.773], ["M9", 131.906, 259.440], ["M9", 131.906, 254.107],
    ["M9", 126.906, 264.773], ["M9", 126.906, 259.440], ["M9", 126.906, 254.107],
    ["M9", 121.906, 264.773], ["M9", 121.906, 259.440], ["M9", 121.906, 254.107],
    ["M9", 51.906, 264.773], ["M9", 51.906, 259.440], ["M9", 51.906, 254.107],
    ["M9", 46.906, 264.773], ["M9", 46.906, 259.440], ["M9", 46.906, 254.107],
    ["M9", 41.906, 264.773], ["M9", 41.906, 259.440], ["M9", 41.906, 254.107],
    ["M9", 651.906, 224.773], ["M9", 651.906, 219.440], ["M9", 651.906, 214.107],
    ["M9", 646.906, 224.773], ["M9", 646.906, 219.440], ["M9", 646.906, 214.107],
    ["M9", 641.906, 224.773], ["M9", 641.906, 219.440], ["M9", 641.906, 214.107],
    ["M9", 571.906, 224.773], ["M9", 571.906, 219.440], ["M9", 571.906, 214.107],
    ["M9", 566.906, 224.773], ["M9", 566.906, 219.440], ["M9", 566.906, 214.107],
    ["M9", 561.906, 224.773], ["M9", 561.906, 219.440], ["M9", 561.906, 214.107],
    ["M9", 491.906, 224.773], ["M9", 491.906, 219.440], ["M9", 491.906, 214.107],
    ["M9", 486.906, 224.773], ["M9", 486.906, 219.440], ["M9", 486.906, 214.107],
    ["M9", 481.906, 224.773], ["M9", 481.906, 219.440], ["M9", 481.906, 214.107],
    ["M9", 411.906, 224.773], ["M9", 411.906, 219.440], ["M9", 411.906, 214.107],
    ["M9", 406.906, 224.773], ["M9", 406.906, 219.440], ["M9", 406.906, 214.107],
    ["M9", 401.906, 224.773], ["M9", 401.906, 219.440], ["M9", 401.906, 214.107],
    ["M9", 331.906, 224.773], ["M9", 331.906, 219.440], ["M9", 331.906, 214.107],
    ["M9", 326.906, 224.773], ["M9", 326.906, 219.440], ["M9", 326.906, 214.107],
    ["M9", 321.906, 224.773], ["M9", 321.906, 219.440], ["M9", 321.906, 214.107],
    ["M9", 251.906, 224.773], ["M9", 251.906, 219.440], ["M9", 251.906, 214.107],
    ["M9", 246.906, 224.773], ["M9", 246.906, 219.440], ["M9", 246.906, 214.107],
    ["M9", 241.906, 224.773], ["M9", 241.906, 219.440], ["M9", 241.906, 214.107],
    ["M9", 171.906, 224.773], ["M9", 171.906, 219.440], ["M9", 171.906, 214.107],
    ["M9", 166.906, 224.773], ["M9", 166.906, 219.440], ["M9", 166.906, 214.107],
    ["M9", 161.906, 224.773], ["M9", 161.906, 219.440], ["M9", 161.906, 214.107],
    ["M9", 91.906, 224.773], ["M9", 91.906, 219.440], ["M9", 91.906, 214.107],
    ["M9", 86.906, 224.773], ["M9", 86.906, 219.440], ["M9", 86.906, 214.107],
    ["M9", 81.906, 224.773], ["M9", 81.906, 219.440], ["M9", 81.906, 214.107],
    ["M9", 11.906, 224.773], ["M9", 11.906, 219.440], ["M9", 11.906, 214.107],
    ["M9", 6.906, 224.773], ["M9", 6.906, 219.440], ["M9", 6.906, 214.107],
    ["M9", 1.906, 224.773], ["M9", 1.906, 219.440], ["M9", 1.906, 214.107],
    ["M9", 611.906, 184.773], ["M9", 611.906, 179.440], ["M9", 611.906, 174.107],
    ["M9", 606.906, 184.773], ["M9", 606.906, 179.440], ["M9", 606.906, 174.107],
    ["M9", 601.906, 184.773], ["M9", 601.906, 179.440], ["M9", 601.906, 174.107],
    ["M9", 531.906, 184.773], ["M9", 531.906, 179.440], ["M9", 531.906, 174.107],
    ["M9", 526.906, 184.773], ["M9", 526.906, 179.440], ["M9", 526.906, 174.107],
    ["M9", 521.906, 184.773], ["M9", 521.906, 179.440], ["M9", 521.906, 174.107],
    ["M9", 451.906, 184.773], ["M9", 451.906, 179.440], ["M9", 451.906, 174.107],
    ["M9", 446.906, 184.773], ["M9", 446.906, 179.440], ["M9", 446.906, 174.107],
    ["M9", 441.906, 184.773], ["M9", 441.906, 179.440], ["M9", 441.906, 174.107],
    ["M9", 371.906, 184.773], ["M9", 371.906, 179.440], ["M9", 371.906, 174.107],
    ["M9", 366.906, 184.773], ["M9", 366.906, 179.440], ["M9", 366.906, 174.107],
    ["M9", 361.906, 184.773], ["M9", 361.906, 179.440], ["M9", 361.906, 174.107],
    ["M9", 291.906, 184.773], ["M9", 291.906, 179.440], ["M9", 291.906, 174.107],
    ["M9", 286.906, 184.773], ["M9", 286.906, 179.440], ["M9", 286.906, 174.107],
    ["M9", 281.906, 184.773], ["M9", 281.906, 179.440], ["M9", 281.906, 174.107],
    ["M9", 211.906, 184.773], ["M9", 211.906, 179.440], ["M9", 211.906, 174.107],
    ["M9", 206.906, 184.773], ["M9", 206.906, 179.440], ["M9", 206.906, 174.107],
    ["M9", 201.906, 184.773], ["M9", 201.906, 179.440], ["M9", 201.906, 174.107],
    ["M9", 131.906, 184.773], ["M9", 131.906, 179.440], ["M9", 131.906, 174.107],
    ["M9", 126.906, 184.773], ["M9", 126.906, 179.440], ["M9", 126.906, 174.107],
    ["M9", 121.906, 184.773], ["M9", 121.906, 179.440], ["M9", 121.906, 174.107],
    ["M9", 51.906, 184.773], ["M9", 51.906, 179.440], ["M9", 51.906, 174.107],
    ["M9", 46.906, 184.773], ["M9", 46.906, 179.440], ["M9", 46.906, 174.107],
    ["M9", 41.906, 184.773], ["M9", 41.906, 179.440], ["M9", 41.906, 174.107],
    ["M9", 651.906, 144.773], ["M9", 651.906, 139.440], ["M9", 651.906, 134.107],
    ["M9", 646.906, 144.773], ["M9", 646.906, 139.440], ["M9", 646.906, 134.107],
    ["M9", 641.906, 144.773], ["M9", 641.906, 139.440], ["M9", 641.906, 134.107],
    ["M9", 571.906, 144.773], ["M9", 571.906, 139.440], ["M9", 571.906, 134.107],
    ["M9", 566.906, 144.773], ["M9", 566.906, 139.440], ["M9", 566.906, 134.107],
    ["M9", 561.906, 144.773], ["M9", 561.906, 139.440], ["M9", 561.906, 134.107],
    ["M9", 491.906, 144.773], ["M9", 491.906, 139.440], ["M9", 491.906, 134.107],
    ["M9", 486.906, 144.773], ["M9", 486.906, 139.440], ["M9", 486.906, 134.107],
    ["M9", 481.906, 144.773], ["M9", 481.906, 139.440], ["M9", 481.906, 134.107],
    ["M9", 411.906, 144.773], ["M9", 411.906, 139.440], ["M9", 411.906, 134.107],
    ["M9", 406.906, 144.773], ["M9", 406.906, 139.440], ["M9", 406.906, 134.107],
    ["M9", 401.906, 144.773], ["M9", 401.906, 139.440], ["M9", 401.906, 134.107],
    ["M9", 331.906, 144.773], ["M9", 331.906, 139.440], ["M9", 331.906, 134.107],
    ["M9", 326.906, 144.773], ["M9", 326.906, 139.440], ["M9", 326.906, 134.107],
    ["M9", 321.906, 144.773], ["M9", 321.906, 139.440], ["M9", 321.906, 134.107],
    ["M9", 251.906, 144.773], ["M9", 251.906, 139.440], ["M9", 251.906, 134.107],
    ["M9", 246.906, 144.773], ["M9", 246.906, 139.440], ["M9", 246.906, 134.107],
    ["M9", 241.906, 144.773], ["M9", 241.906, 139.440], ["M9", 241.906, 134.107],
    ["M9", 171.906, 144.773], ["M9", 171.906, 139.440], ["M9", 171.906, 134.107],
    ["M9", 166.906, 144.773], ["M9", 166.906, 139.440], ["M9", 166.906, 134.107],
    ["M9", 161.906, 144.773], ["M9", 161.906, 139.440], ["M9", 161.906, 134.107],
    ["M9", 91.906, 144.773], ["M9", 91.906, 139.440], ["M9", 91.906, 134.107],
    ["M9", 86.906, 144.773], ["M9", 86.906, 139.440], ["M9", 86.906, 134.107],
    ["M9", 81.906, 144.773], ["M9", 81.906, 139.440], ["M9", 81.906, 134.107],
    ["M9", 11.906, 144.773], ["M9", 11.906, 139.440], ["M9", 11.906, 134.107],
    ["M9", 6.906, 144.773], ["M9", 6.906, 139.440], ["M9", 6.906, 134.107],
    ["M9", 1.906, 144.773], ["M9", 1.906, 139.440], ["M9", 1.906, 134.107],
    ["M9", 611.906, 104.773], ["M9", 611.906, 99.439], ["M9", 611.906, 94.106],
    ["M9", 606.906, 104.773], ["M9", 606.906, 99.439], ["M9", 606.906, 94.106],
    ["M9", 601.906, 104.773], ["M9", 601.906, 99.439], ["M9", 601.906, 94.106],
    ["M9", 531.906, 104.773], ["M9", 531.906, 99.439], ["M9", 531.906, 94.106],
    ["M9", 526.906, 104.773], ["M9", 526.906, 99.439], ["M9", 526.906, 94.106],
    ["M9", 521.906, 104.773], ["M9", 521.906, 99.439], ["M9", 521.906, 94.106],
    ["M9", 451.906, 104.773], ["M9", 451.906, 99.439], ["M9", 451.906, 94.106],
    ["M9", 446.906, 104.773], ["M9", 446.906, 99.439], ["M9", 446.906, 94.106],
    ["M9", 441.906, 104.773], ["M9", 441.906, 99.439], ["M9", 441.906, 94.106],
    ["M9", 371.906, 104.773], ["M9", 371.906, 99.439], ["M9", 371.906, 94.106],
    ["M9", 366.906, 104.773], ["M9", 366.906, 99.439], ["M9", 366.906, 94.106],
    ["M9", 361.906, 104.773], ["M9", 361.906, 99.439], ["M9", 361.906, 94.106],
    ["M9", 291.906, 104.773], ["M9", 291.906, 99.439], ["M9", 291.906, 94.106],
    ["M9", 286.906, 104.773], ["M9", 286.906, 99.439], ["M9", 286.906, 94.106],
    ["M9", 281.906, 104.773], ["M9", 281.906, 99.439], ["M9", 281.906, 94.106],
    ["M9", 211.906, 104.773], ["M9", 211.906, 99.439], ["M9", 211.906, 94.106],
    ["M9", 206.906, 104.773], ["M9", 206.906, 99.439], ["M9", 206.906, 94.106],
    ["M9", 201.906, 104.773], ["M9", 201.906, 99.439], ["M9", 201.906, 94.106],
    ["M9", 131.906, 104.773], ["M9", 131.906, 99.439], ["M9", 131.906, 94.106],
    ["M9", 126.906, 104.773], ["M9", 126.906, 99.439], ["M9", 126.906, 94.106],
    ["M9", 121.906, 104.773], ["M9", 121.906, 99.439], ["M9", 121.906, 94.106],
    ["M9", 51.906, 104.773], ["M9", 51.906, 99.439], ["M9", 51.906, 94.106],
    ["M9", 46.906, 104.773], ["M9", 46.906, 99.439], ["M9", 46.906, 94.106],
    ["M9", 41.906, 104.773], ["M9", 41.906, 99.439], ["M9", 41.906, 94.106],
    ["M9", 651.906, 64.773], ["M9", 651.906, 59.440], ["M9", 651.906, 54.106],
    ["M9", 646.906, 64.773], ["M9", 646.906, 59.440], ["M9", 646.906, 54.106],
    ["M9", 641.906, 64.773], ["M9", 641.906, 59.440], ["M9", 641.906, 54.106],
    ["M9", 571.906, 64.773], ["M9", 571.906, 59.440], ["M9", 571.906, 54.106],
    ["M9", 566.906, 64.773], ["M9", 566.906, 59.440], ["M9", 566.906, 54.106],
    ["M9", 561.906, 64.773], ["M9", 561.906, 59.440], ["M9", 561.906, 54.106],
    ["M9", 491.906, 64.773], ["M9", 491.906, 59.440], ["M9", 491.906, 54.106],
    ["M9", 486.906, 64.773], ["M9", 486.906, 59.440], ["M9", 486.906, 54.106],
    ["M9", 481.906, 64.773], ["M9", 481.906, 59.440], ["M9", 481.906, 54.106],
    ["M9", 411.906, 64.773], ["M9", 411.906, 59.440], ["M9", 411.906, 54.106],
    ["M9", 406.906, 64.773], ["M9", 406.906, 59.440], ["M9", 406.906, 54.106],
    ["M9", 401.906, 64.773], ["M9", 401.906, 59.440], ["M9", 401.906, 54.106],
    ["M9", 331.906, 64.773], ["M9", 331.906, 59.440], ["M9", 331.906, 54.106],
    ["M9", 326.906, 64.773], ["M9", 326.906, 59.440], ["M9", 326.906, 54.106],
    ["M9", 321.906, 64.773], ["M9", 321.906, 59.440], ["M9", 321.906, 54.106],
    ["M9", 251.906, 64.773], ["M9", 251.906, 59.440], ["M9", 251.906, 54.106],
    ["M9", 246.906, 64.773], ["M9", 246.906, 59.440], ["M9", 246.906, 54.106],
    ["M9", 241.906, 64.773], ["M9", 241.906, 59.440], ["M9", 241.906, 54.106],
    ["M9", 171.906, 64.773], ["M9", 171.906, 59.440], ["M9", 171.906, 54.106],
    ["M9", 166.906, 64.773], ["M9", 166.906, 59.440], ["M9", 166.906, 54.106],
    ["M9", 161.906, 64.773], ["M9", 161.906, 59.440], ["M9", 161.906, 54.106],
    ["M9", 91.906, 64.773], ["M9", 91.906, 59.440], ["M9", 91.906, 54.106],
    ["M9", 86.906, 64.773], ["M9", 86.906, 59.440], ["M9", 86.906, 54.106],
    ["M9", 81.906, 64.773], ["M9", 81.906, 59.440], ["M9", 81.906, 54.106],
    ["M9", 11.906, 64.773], ["M9", 11.906, 59.440], ["M9", 11.906, 54.106],
    ["M9", 6.906, 64.773], ["M9", 6.906, 59.440], ["M9", 6.906, 54.106],
    ["M9", 1.906, 64.773], ["M9", 1.906, 59.440], ["M9", 1.906, 54.106],
    ["M9", 611.906, 24.773], ["M9", 611.906, 19.439], ["M9", 611.906, 14.107],
    ["M9", 606.906, 24.773], ["M9", 606.906, 19.439], ["M9", 606.906, 14.107],
    ["M9", 601.906, 24.773], ["M9", 601.906, 19.439], ["M9", 601.906, 14.107],
    ["M9", 531.906, 24.773], ["M9", 531.906, 19.439], ["M9", 531.906, 14.107],
    ["M9", 526.906, 24.773], ["M9", 526.906, 19.439], ["M9", 526.906, 14.107],
    ["M9", 521.906, 24.773], ["M9", 521.906, 19.439], ["M9", 521.906, 14.107],
    ["M9", 451.906, 24.773], ["M9", 451.906, 19.439], ["M9", 451.906, 14.107],
    ["M9", 446.906, 24.773], ["M9", 446.906, 19.439], ["M9", 446.906, 14.107],
    ["M9", 441.906, 24.773], ["M9", 441.906, 19.439], ["M9", 441.906, 14.107],
    ["M9", 371.906, 24.773], ["M9", 371.906, 19.439], ["M9", 371.906, 14.107],
    ["M9", 366.906, 24.773], ["M9", 366.906, 19.439], ["M9", 366.906, 14.107],
    ["M9", 361.906, 24.773], ["M9", 361.906, 19.439], ["M9", 361.906, 14.107],
    ["M9", 291.906, 24.773], ["M9", 291.906, 19.439], ["M9", 291.906, 14.107],
    ["M9", 286.906, 24.773], ["M9", 286.906, 19.439], ["M9", 286.906, 14.107],
    ["M9", 281.906, 24.773], ["M9", 281.906, 19.439], ["M9", 281.906, 14.107],
    ["M9", 211.906, 24.773], ["M9", 211.906, 19.439], ["M9", 211.906, 14.107],
    ["M9", 206.906, 24.773], ["M9", 206.906, 19.439], ["M9", 206.906, 14.107],
    ["M9", 201.906, 24.773], ["M9", 201.906, 19.439], ["M9", 201.906, 14.107],
    ["M9", 131.906, 24.773], ["M9", 131.906, 19.439], ["M9", 131.906, 14.107],
    ["M9", 126.906, 24.773], ["M9", 126.906, 19.439], ["M9", 126.906, 14.107],
    ["M9", 121.906, 24.773], ["M9", 121.906, 19.439], ["M9", 121.906, 14.107],
    ["M9", 51.906, 24.773], ["M9", 51.906, 19.439], ["M9", 51.906, 14.107],
    ["M9", 46.906, 24.773], ["M9", 46.906, 19.439], ["M9", 46.906, 14.107],
    ["M9", 41.906, 24.773], ["M9", 41.906, 19.439], ["M9", 41.906, 14.107],
]
