include = "signoff/corr_top.limits.toml"
design = "designs/corr_top.json"

[files]
synth = "build/corr_top/1_synth.v"
odb = "build/corr_top/6_final.odb"
gds = "build/corr_top/6_final.gds"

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
gds = "build/corr_tile/6_final.gds"
lib = { slow = "build/corr_tile/views/corr_tile_slow_1p08V_125C.lib", typical = "build/corr_tile/views/corr_tile_typ_1p20V_25C.lib", fast = "build/corr_tile/views/corr_tile_fast_1p32V_m40C.lib" }
