# ==========================================================================
# 11_5_repair.tcl
# Timing repair of the crossing paths on extracted parasitics
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clocks.tcl
source $flow_dir/11_settings.tcl

read_libraries {SS FF}
read_db $build_dir/11_4_route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc read_extracted {spef} {
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(AME_SDC)
    set_propagated_clock [all_clocks]
}

# Worst setup and hold slack (ps), slew and capacitance violations with
# the scan enable free, and the worst hold slack in shift mode (ps)
proc repair_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    unset_case_analysis [get_ports $::scan_enable_port]
    with_output_to_variable slews {report_check_types -max_slew -max_capacitance -violators}
    set limits [regexp -all {VIOLATED} $slews]
    read_shift_sdc
    set shift_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    read_sdc $::env(AME_SDC)
    set_propagated_clock [all_clocks]
    puts [format "eco repair %s: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations, shift hold %.1f ps" \
        $label $setup $hold $limits $shift_hold]
    return [list $setup $hold $limits $shift_hold]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# --------------------------------------------------------------------------
# Cells that the repair may change
# --------------------------------------------------------------------------

# Only the patch's cells and the repair's own may be sized or moved.
# Every released cell keeps its master and place, so a repair can only
# size new cells and buffer nets.
set block [ord::get_db_block]
set handle [open $build_dir/reports/11_free_cells.txt r]
set is_new [dict create]
foreach name [split [string trim [read $handle]] \n] {
    dict set is_new $name 1
}
close $handle
set released [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
        dict set released [$inst getName] 1
    }
}
set_dont_touch [get_cells [dict keys $released]]

# Nets that the ECO has not touched are held as well, so that the repairs
# buffer the patched paths alone
set handle [open $build_dir/reports/11_route_nets.txt r]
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
puts "eco repair: [dict size $released] released cells and [llength $held_nets] nets held,\
    [dict size $is_new] new and repair cells free"

# The repairs legalize what they change and, with dont_touch alone, shifted
# released cells by a few sites, so those stay locked through every round
# and get their own status back in each saved database
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
    }
}

proc hold_released {lock} {
    dict for {name status} $::statuses {
        [$::block findInst $name] setPlacementStatus [expr {$lock ? "LOCKED" : $status}]
    }
}

# --------------------------------------------------------------------------
# Rounds
# --------------------------------------------------------------------------

set setup_target $eco_setup_target

# The database and DEF are written ahead of each extraction, which drops
# the router's patches
set round 0
while {1} {
    hold_released 0
    unset_dont_touch [get_nets $held_nets]
    write_db  $build_dir/11_5_repair.odb
    write_def $build_dir/11_5_repair.def
    set_dont_touch [get_nets $held_nets]
    hold_released 1
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/11_5_repair_$round.spef
    read_extracted $build_dir/11_5_repair_$round.spef
    lassign [repair_report $round] setup hold limits shift_hold
    if {$setup >= $setup_target && $hold >= 0 && $limits == 0 && $shift_hold >= 0} {
        puts "eco repair: met after $round rounds"
        break
    }
    if {$round == $eco_rounds} {
        puts "eco repair: still short after $round rounds"
        break
    }
    set previous $round
    incr round

    set before [dict create]
    set cells [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set before [$net getName] [net_pins $net]
        }
    }
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }

    # Each repair runs only where its check fails, so that the released
    # paths, which met, get no padding
    global_route -start_incremental
    if {$limits > 0} {
        unset_case_analysis [get_ports $scan_enable_port]
        repair_design
    }
    if {$shift_hold < 0} {
        read_extracted $build_dir/11_5_repair_$previous.spef
        read_shift_sdc
        repair_timing -hold -hold_margin 0
    }
    if {$setup < $setup_target} {
        read_extracted $build_dir/11_5_repair_$previous.spef
        repair_timing -setup -setup_margin $setup_target
    }
    read_extracted $build_dir/11_5_repair_$previous.spef
    if {[sta::worst_slack_cmd min] < 0} {
        repair_timing -hold -hold_margin 0
    }

    # Released cells are held while the new ones are legalized
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name]} {
            $inst setPlacementStatus [lindex [dict get $cells $name] 2]
        }
    }
    check_placement -verbose

    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        set renewed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
        if {!$renewed} {
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {![dict exists $cells [$cell getName]]} {
                    set renewed 1
                    break
                }
                set was [dict get $cells [$cell getName]]
                if {[lindex $was 0] ne [[$cell getMaster] getName] || [lindex $was 1] ne [$cell getLocation]} {
                    set renewed 1
                    break
                }
            }
        }
        if {$renewed} {
            incr changed
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco repair: $changed nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/11_repair_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer \
        -droute_end_iter $route_iterations
}

# Every cell that release 1.4's layout did not have, for the record's
# picture and paths
set handle [open $build_dir/reports/11_changed_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        puts $handle [$inst getName]
    }
}
close $handle
