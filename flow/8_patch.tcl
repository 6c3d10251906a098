# ==========================================================================
# 8_patch.tcl
# Functional patch, placement and routing on the released database
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries {SS FF}
read_db $::env(AME_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# One line a cell (name, master, then pin and reference pairs) or a
# register input (cell, pin, reference)
set patch_cells {}
set patch_sinks {}
set handle [open $::env(AME_ECO_PATCH) r]
foreach line [split [read $handle] \n] {
    set words [split [string trim $line]]
    switch [lindex $words 0] {
        cell {lappend patch_cells [lrange $words 1 end]}
        sink {lappend patch_sinks [lrange $words 1 end]}
        ""   {}
        default {puts "eco patch: unread line $line"; exit 1}
    }
}
close $handle

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $build_dir/reports/8_patch.txt w]

proc fail {message} {
    puts "eco patch: $message"
    exit 1
}

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------

remove_fillers

# Every cell and each net's pins as released, so that the cells to hold
# and the nets to route again are found afterwards
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# Cells that drive nothing before the patch are not the patch's to sweep
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set idle_before {}
foreach inst [$block getInsts] {
    if {[drives_nothing $inst]} {
        lappend idle_before [$inst getName]
    }
}

global_route -start_incremental

# --------------------------------------------------------------------------
# New logic
# --------------------------------------------------------------------------

# A reference is a new net, a pin of a released register or macro, a port
# or a constant, each constant pin with a tie cell of its own
set tie_count 0
proc patch_net {kind value} {
    global block db tie_count
    switch $kind {
        net {
            set name $value
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set inst_name [string range $value 0 [expr {[string last / $value] - 1}]]
            set pin_name [string range $value [expr {[string last / $value] + 1}] end]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                fail "no cell $inst_name in the database"
            }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net eq "NULL"} {
                fail "$inst_name/$pin_name is not connected"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $value]
            if {$bterm eq "NULL"} {
                fail "no port $value"
            }
            return [$bterm getNet]
        }
        tie {
            set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set tie [odb::dbInst_create $block $master eco_tie_$tie_count]
            set net [odb::dbNet_create $block eco_tie_net_$tie_count]
            incr tie_count
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
            return $net
        }
    }
    fail "unknown reference $kind $value"
}

set added {}
foreach cell $patch_cells {
    set pins [lassign $cell name master_name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach {pin kind value} $pins {
        [$inst findITerm $pin] connect [patch_net $kind $value]
    }
}

# Each changed register input leaves its released cone for the new one
foreach sink $patch_sinks {
    lassign $sink inst_name pin kind value
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no register $inst_name"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $kind $value]
}

# Released cells that now drive nothing are removed, until none is left
set removed {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
        }
        if {[$master isSequential] || [$inst getName] in $idle_before} {
            continue
        }
        if {[drives_nothing $inst]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    foreach inst $dead {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

puts $report "register inputs changed: [llength $patch_sinks]"
puts $report "cells added: [expr {[llength $added] + $tie_count}] ($tie_count tie cells)"
puts $report "cells removed: [llength $removed]"
foreach name [lsort $removed] {
    puts $report "removed $name"
}
close $report

# The sign-off's frozen table lists the removed cells, which it would count
# as moved. Written here, and compared with the committed copy by make.
set handle [open $build_dir/frozen_except.toml w]
puts $handle "# Cells of release 1.1's layout that the patch removes"
puts $handle "# Generated by flow/8_patch.tcl; make eco-except compares it with the build"
puts $handle ""
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach name [lsort $removed] {
    puts $handle "    \"$name\","
}
puts $handle "\]"
close $handle
puts "eco patch: [llength $patch_sinks] register inputs changed,\
    [expr {[llength $added] + $tie_count}] cells added, [llength $removed] removed"

write_db  $build_dir/8_1_patch.odb
write_def $build_dir/8_1_patch.def

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it connects
# to, taken over a few passes so that cells between new cells follow them
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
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
                if {[dict exists $start_cells [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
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

# A new cell joins the region of the unit whose cells it connects to, as
# the floorplan guides the released ones, or the legalizer keeps it out
set joined 0
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        set region_group NULL
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getGroup] ne "NULL"} {
                    set region_group [$neighbour getGroup]
                    break
                }
            }
            if {$region_group ne "NULL"} {
                break
            }
        }
        if {$region_group ne "NULL"} {
            $region_group addInst $inst
            incr joined
        }
    }
}
puts "eco patch: $joined of [llength $new_cells] new cells join a unit's region"
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        fail "[$inst getName] reaches no placed cell"
    }
}

# Released cells are held while the new ones are legalized
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
}
check_placement -verbose

write_db  $build_dir/8_2_place.odb
write_def $build_dir/8_2_place.def

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Every net whose pins changed, or that reaches a new cell, is routed again
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    set renewed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
    if {$renewed} {
        incr changed
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco patch: $changed nets routed again"
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/8_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer \
    -droute_end_iter $route_iterations

write_db  $build_dir/8_3_route.odb
write_def $build_dir/8_3_route.def
