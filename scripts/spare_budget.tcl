# ==========================================================================
# spare_budget.tcl
# Room, cell use and register slack for the spare plan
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
set out [open $::env(AME_SPARE_BUDGET) w]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# --------------------------------------------------------------------------
# Room
# --------------------------------------------------------------------------

# Utilization as the floorplan check counts it: every cell but fill and
# decap, macros included, against the core's rows
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cell_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        dict incr counts $name
    }
}
set ceiling [expr {$core_utilization + 0.03}]
puts $out [format "core %.2f um2, cells and macros %.2f um2, standard cells %.2f um2" $core_area $used $cell_area]
puts $out [format "utilization %.3f%%, ceiling %.1f%%, room %.2f um2" \
    [expr {100 * $used / $core_area}] [expr {100 * $ceiling}] [expr {$ceiling * $core_area - $used}]]

# --------------------------------------------------------------------------
# Cells in use
# --------------------------------------------------------------------------

# Counts by master of the gate kinds that a small fix needs
foreach pattern {^INV ^BUF ^NAND2 ^NOR2 ^AOI21 ^OAI21 ^AOI22 ^OAI22 ^AO22 ^XOR2 ^XNOR2 ^SDFH ^TIE} {
    set line {}
    foreach name [lsort [dict keys $counts]] {
        if {[regexp $pattern $name]} {
            lappend line "$name [dict get $counts $name]"
        }
    }
    puts $out "use $pattern: [join $line {, }]"
}

# --------------------------------------------------------------------------
# Register slack by unit
# --------------------------------------------------------------------------

# Setup slack at SS (ps) of each register's data pin in the units that the
# plan gives more spares, and in all of them together; each unit's
# register centroid and box in um
source [file join [file dirname [info script]] .. flow 9_settings.tcl]
set slacks [dict create]
set places [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin name] ne "D"} {
        continue
    }
    set cell [get_property [get_cells -of_objects $pin] full_name]
    set name [string map {\\ {}} $cell]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        continue
    }
    foreach {unit pattern} $spare_control_units {
        if {[regexp $pattern $name]} {
            dict lappend slacks $unit $slack
            dict lappend slacks control $slack
            set inst [$block findInst $cell]
            lassign [$inst getLocation] x y
            dict lappend places $unit [list [um $x] [um $y]]
            break
        }
    }
    dict lappend slacks all $slack
}

proc percentile {values fraction} {
    return [lindex $values [expr {int($fraction * [llength $values])}]]
}

puts $out "unit registers slack_p10 slack_p25 slack_p50 centroid_x centroid_y"
foreach unit [concat [dict keys $spare_control_units] control all] {
    if {![dict exists $slacks $unit]} {
        puts $out "$unit: no register"
        continue
    }
    set values [lsort -real [dict get $slacks $unit]]
    set line [format "%s %d %.0f %.0f %.0f" $unit [llength $values] \
        [percentile $values 0.10] [percentile $values 0.25] [percentile $values 0.50]]
    if {[dict exists $places $unit]} {
        set sum_x 0.0
        set sum_y 0.0
        foreach point [dict get $places $unit] {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set count [llength [dict get $places $unit]]
        append line [format " %.1f %.1f" [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    puts $out $line
}
close $out
