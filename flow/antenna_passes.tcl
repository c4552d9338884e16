# diodes found after a detailed route need another pass of the router
proc antenna_passes {} {
    for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
        remove_plain_fill
        repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_ratio_margin
        filler_placement $::fill_cells
        global_connect
        detailed_route {*}$::route_args
    }
}
