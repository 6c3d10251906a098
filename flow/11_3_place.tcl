# ==========================================================================
# 11_3_place.tcl
# New cells placed, every released cell locked
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] 11_settings.tcl]

read_db $build_dir/11_2_unfill.odb
set block [ord::get_db_block]

proc fail {message} {
    puts "eco place: $message"
    exit 1
}

set handle [open $build_dir/reports/11_new_cells.txt r]
set new_names [split [string trim [read $handle]] \n]
close $handle
set new_cells {}
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no new cell $name"
    }
    lappend new_cells $inst
}
set is_new [dict create]
foreach name $new_names {
    dict set is_new $name 1
}

# --------------------------------------------------------------------------
# Start points
# --------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it connects
# to, taken over a few passes so that cells between new cells follow them
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set name [$neighbour getName]
                if {![dict exists $is_new $name] || [dict exists $placed $name]} {
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        fail "[$inst getName] reaches no placed cell"
    }
}

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

# Released cells are held while the new ones are legalized, and get their
# own status back afterwards
set statuses [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set start [dict create]
foreach inst $new_cells {
    dict set start [$inst getName] [$inst getLocation]
}

# The new cells join no region. The global placer spreads them from their
# start points over the free sites, with the released cells fixed, before
# they are legalized.
global_placement -incremental -density $eco_density -pad_left $eco_padding -pad_right $eco_padding
detailed_placement

# Distance of each new cell from its start point, in um
set dbu [$block getDbUnitsPerMicron]
set farthest 0.0
foreach inst $new_cells {
    lassign [dict get $start [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
}

# --------------------------------------------------------------------------
# Repair before routing
# --------------------------------------------------------------------------

# Slew, capacitance and setup on the placed wires, with every released cell
# held, so that only the new cells are sized and only nets are buffered
read_libraries {SS FF}
set ::clock_tree_built 1
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_touch [get_cells [dict keys $statuses]]

# Nets that the patch did not touch are held too, because repair_design
# otherwise buffers released nets across the block and their new wires
# thin the margins of released paths
set handle [open $build_dir/reports/11_touched_nets.txt r]
set patched_nets [dict create]
foreach name [split [string trim [read $handle]] \n] {
    dict set patched_nets $name 1
}
close $handle
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $patched_nets [$net getName]]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_nets $held_nets]

estimate_parasitics -placement
report_wns -digits 1
repair_design
repair_timing -setup -setup_margin $eco_setup_target
detailed_placement
estimate_parasitics -placement
report_wns -digits 1
unset_dont_touch [get_nets $held_nets]

dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Cells that the later steps may change, and nets that they route again:
# the patch's and the repair's cells, and every net of one, with the nets
# that the patch touched
set free {}
set touched [dict create]
set handle [open $build_dir/reports/11_touched_nets.txt r]
foreach name [split [string trim [read $handle]] \n] {
    if {[$block findNet $name] ne "NULL"} {
        dict set touched $name 1
    }
}
close $handle
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        continue
    }
    lappend free [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
set handle [open $build_dir/reports/11_free_cells.txt w]
puts $handle [join [lsort $free] \n]
close $handle
set handle [open $build_dir/reports/11_route_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

puts [format "eco place: %d new cells placed, farthest %.2f um from its start, %d cells free after repair, %d nets to route" \
    [llength $new_cells] $farthest [llength $free] [dict size $touched]]

write_db $build_dir/11_3_place.odb
write_def $build_dir/11_3_place.def
