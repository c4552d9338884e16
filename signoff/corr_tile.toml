include = "signoff/corr_tile.limits.toml"
design = "designs/corr_tile.json"

[files]
synth = "build/corr_tile/1_synth.v"
odb = "build/corr_tile/final.odb"
gds = "build/corr_tile/final.gds"

# the bench holds the whole top, so its SRAM model is needed here too
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the tile's own bench drives its ports directly, where the top cannot: cross_en and valid within a step, steps
# with no valid product, and the dump outputs in every cycle
[[extra_bench]]
top = "corr_tile_tb"
files = ["tb/corr_tile_tb.sv"]
plusargs = ["+test=random", "+test=corners"]

[[mode]]
name = "func"
sdc = ["constraints/corr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_tile_shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bc_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "step_load"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cross_en"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "dly_in_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dly_out_*"
output_ns = [0.0, 4.0]
load_ff = 15

[[timing.port]]
name = "dump_*"
output_ns = [0.0, 3.0]
load_ff = 40

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 40

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 40

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; functional mode holds scan_en and scan_mode low"
