# ==========================================================================
# spare_paths.tcl
# Worst register endpoints near each spare cluster
# ==========================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_libraries {SS FF}
read_db $::env(AME_DB)
set ::clock_tree_built 1
foreach corner $timing_corners {
    read_spef -corner $corner $::env(AME_SPEF)
}
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(AME_SPARE_RADIUS) * $dbu}]

# Cluster centres from the spare table
set centres [dict create]
set handle [open $::env(AME_SPARE_TABLE) r]
foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string match instance,* $line] || $line eq ""} {
        continue
    }
    lassign [split $line ,] name master x y orient cluster centre_x centre_y
    dict set centres $cluster [list [expr {$centre_x * $dbu}] [expr {$centre_y * $dbu}]]
}
close $handle
if {![dict size $centres]} {
    puts "spare paths: no cluster in $::env(AME_SPARE_TABLE)"
    exit 1
}

# Setup slack at SS and hold slack at FF (ps) of each register data pin
# within the radius of a cluster, the worst of each kept
set worst [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin name] ne "D"} {
        continue
    }
    set cell [get_property [get_cells -of_objects $pin] full_name]
    if {[string match spare_* $cell]} {
        continue
    }
    set inst [$block findInst $cell]
    set box [$inst getBBox]
    dict for {cluster centre} $centres {
        lassign $centre x y
        if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) > $radius} {
            continue
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![dict exists $worst $cluster]} {
            dict set worst $cluster [list 1e9 {} 1e9 {} 0]
        }
        lassign [dict get $worst $cluster] worst_setup setup_name worst_hold hold_name count
        if {[string is double -strict $setup] && $setup < $worst_setup} {
            set worst_setup $setup
            set setup_name $cell
        }
        if {[string is double -strict $hold] && $hold < $worst_hold} {
            set worst_hold $hold
            set hold_name $cell
        }
        dict set worst $cluster [list $worst_setup $setup_name $worst_hold $hold_name [incr count]]
    }
}

set out [open $::env(AME_SPARE_PATHS) w]
puts $out "cluster registers setup_ps setup_endpoint hold_ps hold_endpoint"
foreach cluster [lsort -integer [dict keys $centres]] {
    if {![dict exists $worst $cluster]} {
        puts $out "$cluster 0 - - - -"
        continue
    }
    lassign [dict get $worst $cluster] setup setup_name hold hold_name count
    puts $out [format "%d %d %.1f %s %.1f %s" $cluster $count $setup $setup_name $hold $hold_name]
}
close $out
