# ==========================================================================
# 9_4_route.tcl
# Incremental routing of the tie nets
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/9_3_tie.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The global router sees only what changes inside its incremental session,
# so each spare is set down at its own place again there, which marks its
# tie net for routing. Released nets keep their wires.
global_route -start_incremental
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x $y
        incr spares
    }
}
global_route -end_incremental
puts "spare route: $spares spare cells set down again"

detailed_route -output_drc $build_dir/reports/9_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer \
    -droute_end_iter $route_iterations

# Every tie net must now have a wire
set open {}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]] && [$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    puts "spare route: [llength $open] tie nets without a wire: [lrange $open 0 4]"
    exit 1
}

write_db $build_dir/9_4_route.odb
