# the tile clock pins balanced into the tile window at the slow corner on the eco's parasitics: driver sizes for the
# pins' edge, and sizes of, or buffers ahead of, each pin's driver; the edits are made and judged in this session and
# listed in order for the finish stage, whose own session holds the typical and fast corners alone
source flow/common.tcl
source flow/corr_top/corners.tcl

set from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "7_eco"}]
load_corners $from slow
read_routed_parasitics $build/$from.spef slow
set ::clock_tree_built 1
read_constraints $sdc_func
sta::worst_slack_cmd max

foreach pin [domain_sinks] {
    if {[pin_arrival $pin slow max] eq ""} {
        error "finish tiles: no arrival at [get_full_name $pin]"
    }
}

# no buffer comes out here, since a removal would join two routed nets
balance_tile_pins {insert size}

# each line: insert, the new buffer, its cell and the pin that it goes ahead of; or size, the cell and its new size
set out [open $build/eco/finish_tiles.pins w]
foreach edit $tile_edits {
    puts $out $edit
}
close $out
puts "finish tiles: [llength $tile_edits] edits"
