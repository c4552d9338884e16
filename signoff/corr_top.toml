include = "signoff/corr_top.limits.toml"
design = "designs/corr_top.json"
# a 2.7 x 2.6 mm die with six hardened tiles: the layout checks run several times longer than on a block
patience = 3

[files]
synth = "build/corr_top/1_synth.v"
odb = "build/corr_top/final.odb"
gds = "build/corr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "corr_tile"
lef = "build/corr_tile/views/corr_tile.lef"
gds = "build/corr_tile/final.gds"
lib = { slow = "build/corr_tile/views/corr_tile_slow_1p08V_125C.lib", typical = "build/corr_tile/views/corr_tile_typ_1p20V_25C.lib", fast = "build/corr_tile/views/corr_tile_fast_1p32V_m40C.lib" }

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "tstb_*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "H*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; functional mode holds scan_en and scan_mode low"
