add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, TopMetal1 columns and TopMetal2 rows, pins on TopMetal2
# no TopMetal2 line is 5 um wide, so the wide-line spacing of TM2.bR never applies
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
foreach layer {TopMetal1 TopMetal2} {
    add_pdn_stripe -grid top -layer $layer -width $strap_width -pitch $strap_pitch \
        -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset \
        -extend_to_core_ring
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# tiles: the columns land on the tile's Metal5 straps, which are its supply pins
define_pdn_grid -name tiles -macro -cells $tile_master -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# srams: Metal5 rows across the Metal4 supply pins, under the columns
define_pdn_grid -name srams -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
