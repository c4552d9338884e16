include = "signoff/corr_top.limits.toml"
design = "designs/corr_top.json"
# a 2.7 x 2.6 mm die with six hardened tiles: the layout checks run several times longer than on a block
patience = 3

[files]
synth = "build/corr_top/1_synth.v"
odb = "build/corr_top/final.odb"
gds = "build/corr_top/final.gds"

[decks]
density = true
extra_rules = true

# the clock-gate check of the idle run runs as an extra bench, since the design check refuses bind in the design's
# own bench
[[extra_bench]]
top = "corr_tb"
files = ["tb/corr_tb_ahb_monitor.sv", "tb/corr_tb_bist.sv", "tb/corr_tb.sv", "tb/corr_tb_gates.sv"]
plusargs = ["+test=idle"]

# a STREAM read in the cycle after done is seen, and a fabric reset in each cclk cycle around a configuration capture,
# which need bus timing and reset times that the scenario bench's transfers and resets do not give
[[extra_bench]]
top = "corr_regress_tb"
files = ["tb/corr_tb_ahb_monitor.sv", "tests/regress/corr_regress_tb.sv"]
plusargs = ["+test=done_stream", "+test=xfer_reset"]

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

# STATUS bit 5 read as 0: the bist run's probes around each BIST edge must catch it
[[fault]]
patch = "tests/faults/bist_status_stuck.patch"
fails = "bench:run/test=bist"

# the AHB-Lite slave takes HTRANS[1] alone and ignores HBURST and HPROT (Glenwood-CORR interface, AHB-Lite slave)
[[allow]]
what = "unread_input"
names = ["HBURST[*]", "HPROT[*]", "HTRANS[0]"]
reason = "the slave treats BUSY as IDLE and needs neither burst nor protection information"

# clock-domain crossings between cclk and fclk
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.en_delay", "u_bist_sync.toggle", "u_cfg_xfer.ack", "u_cfg_xfer.req", "u_done_sync.toggle", "u_fifo.rd_gray", "u_fifo.wr_gray", "u_overrun_sync.toggle", "u_readout.delivering", "u_timer.run"]
reason = "two-stage synchronizers: event toggles, the configuration handshake, Gray FIFO pointers and the status levels, the macros' BIST_EN among them"

[[crossing]]
scheme = "reset"
from = ["crst_n"]
to = ["u_crst_sync.stage"]
reason = "compute reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_crst_sync.stage[1]", "u_frst_sync.stage[1]"]
reason = "each domain's synchronized reset reaches the other domain only through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
to = ["u_fifo.rd_data"]
reason = "FIFO words are read only at entries that the synchronized Gray write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xfer.held"]
to = ["u_cfg_xfer.cfg_c"]
reason = "the configuration word is loaded only when a request is launched and has no reset, so it stands while the request crosses, also through a fabric reset, and is taken when the synchronized request arrives"

[[crossing]]
scheme = "other"
from = ["frst_n"]
to = ["u_ahb.held", "u_frst_sync.stage"]
reason = "frst_n clears its synchronizer and the slave's held-address flag directly; the bus master is reset by frst_n and drives IDLE in the cycle of its release, so the flag's input is 0 when the clear ends"
