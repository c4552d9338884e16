# release 1.4 on the base layers of release 1.3: STATUS bit 5 (bist_active) and revision 0x02
# nets are named as in the final DEF of release 1.3's top

# synchronizer, from the two spare flops of the fabric synchronizers' cluster
# the source is the register that drives BIST_EN of the macros (u_bist.en_delay[2]), the clock the fclk leaf of
# u_running_sync, and the resets two buffers of the fabric's synchronized reset, the first that of u_running_sync,
# since each buffer may take one more load alone within the fanout limit of 8
disconnect spare_fabric_sync_dfr_0 D
connect spare_fabric_sync_dfr_0 D g_lane[0].u_sram.bist_en
disconnect spare_fabric_sync_dfr_0 CLK
connect spare_fabric_sync_dfr_0 CLK clknet_5_3_0_fclk_strip1
disconnect spare_fabric_sync_dfr_0 RESET_B
connect spare_fabric_sync_dfr_0 RESET_B net7761
connect spare_fabric_sync_dfr_0 Q new:u_bist_active_sync.stage[0]
disconnect spare_fabric_sync_dfr_1 D
connect spare_fabric_sync_dfr_1 D u_bist_active_sync.stage[0]
disconnect spare_fabric_sync_dfr_1 CLK
connect spare_fabric_sync_dfr_1 CLK clknet_5_3_0_fclk_strip1
disconnect spare_fabric_sync_dfr_1 RESET_B
connect spare_fabric_sync_dfr_1 RESET_B net7760
connect spare_fabric_sync_dfr_1 Q new:bist_active_f

# read path, from the slave's spare cluster
# a STATUS read returns bist_active_f in bit 5 when it is accepted as a read, with no INT_STEPS check and no ERROR
# response in its first cycle: _04876_ is the STATUS word decode of a legal read (ahead of its buffer, which has 8
# loads), and _01975_ is accept with neither steps_wait nor the first cycle of an ERROR response
disconnect spare_ahb_nand2_0 A
connect spare_ahb_nand2_0 A _04876_
disconnect spare_ahb_nand2_0 B
connect spare_ahb_nand2_0 B _01975_
connect spare_ahb_nand2_0 Y new:u_ahb.status_read_n
disconnect spare_ahb_mux2_0 S
connect spare_ahb_mux2_0 S u_ahb.status_read_n
disconnect spare_ahb_mux2_0 A0
connect spare_ahb_mux2_0 A0 bist_active_f
disconnect spare_ahb_mux2_0 A1
connect spare_ahb_mux2_0 A1 _01371_
connect spare_ahb_mux2_0 X new:u_ahb.rdata_next[5]
disconnect u_ahb.HRDATA[5]$_DFFE_PN0P_ D
connect u_ahb.HRDATA[5]$_DFFE_PN0P_ D u_ahb.rdata_next[5]

# revision 0x01 to 0x02, as runs/eco_trial/revision_edits.py writes it from the same DEF
# bit 0: 1 to 0
connect spare_revision_tielo_0 L_LO new:revision_0_low
disconnect _18622_ B
connect _18622_ B revision_0_low
# bit 1: 0 to 1
connect spare_revision_tiehi_1 L_HI new:revision_1_high
disconnect _18610_ B
connect _18610_ B revision_1_high
