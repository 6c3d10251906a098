# ==========================================================================
# 11_4_route.tcl
# Incremental routing of the touched nets
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/11_3_place.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set handle [open $build_dir/reports/11_route_nets.txt r]
set touched [split [string trim [read $handle]] \n]
close $handle

# The global router sees only what changes inside its incremental session,
# so each touched net loses its wire and has its pins joined again there,
# with each cell's dont_touch lifted for that moment. Other nets keep their
# wires.
global_route -start_incremental
set missing 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr missing
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
}
global_route -end_incremental
puts "eco route: [llength $touched] touched nets routed again, $missing of them gone"
if {$missing} {
    exit 1
}

detailed_route -output_drc $build_dir/reports/11_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer \
    -droute_end_iter $route_iterations

# The router's last violations, and every touched net with two pins or
# more, which must now have a wire
set handle [open $build_dir/reports/11_route_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco route: $violations routing violations left"
if {$violations} {
    exit 1
}

set open {}
foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {[llength $open]} {
    puts "eco route: [llength $open] nets without a wire: [lrange $open 0 4]"
    exit 1
}

write_db $build_dir/11_4_route.odb
write_def $build_dir/11_4_route.def
