# ==========================================================================
# 6_eco.tcl
# Timing ECO on the routed database with extracted parasitics
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clocks.tcl

read_libraries {SS FF}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The extraction takes cut resistances from the database, where the
# technology LEF leaves them empty; the platform's RC table has them.
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    eco_read_spef $spef
}

# The repairs estimate the wires of the nets that they change, and may
# leave the others estimated too, so the extracted ones are read again
# after each repair.
proc eco_read_spef {spef} {
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(AME_SDC)
    set_propagated_clock [all_clocks]
}

# Worst setup and hold slack (ps), count of slew and capacitance
# violations, the port registers' worst distance from the mean (ps), the
# count of registers clocked straight from a trunk net, and the worst
# hold slack in shift mode (ps).
# Slew limits count on the scan enable's tree too, which the functional
# case analysis would hide.
proc eco_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    unset_case_analysis [get_ports $::scan_enable_port]
    with_output_to_variable slews {report_check_types -max_slew -max_capacitance -violators}
    set limits [regexp -all {VIOLATED} $slews]
    read_shift_sdc
    set shift_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    read_sdc $::env(AME_SDC)
    set_propagated_clock [all_clocks]
    set port_skew [report_port_skew clk $::timing_corners $::build_dir/reports/6_eco_port_skew_$label.rpt]
    set on_trunks [llength [clock_trunk_registers clk]]
    puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations, port skew %.1f ps, %d registers on trunks, shift hold %.1f ps" \
        $label $setup $hold $limits $port_skew $on_trunks $shift_hold]
    return [list $setup $hold $limits $port_skew $on_trunks $shift_hold]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# --------------------------------------------------------------------------
# Rounds of repair on extracted parasitics
# --------------------------------------------------------------------------

# The database and DEF are written ahead of each extraction, which drops
# the router's patches
set block [ord::get_db_block]
set round 0
while {1} {
    write_db  $build_dir/6_eco.odb
    write_def $build_dir/6_eco.def
    eco_extract $build_dir/6_eco_$round.spef
    lassign [eco_report $round] setup hold limits port_skew on_trunks shift_hold
    if {$setup >= 0 && $hold >= 0 && $limits == 0 && $port_skew <= $eco_port_skew && $on_trunks == 0
            && $shift_hold >= 0} {
        puts "eco: met after $round rounds"
        break
    }
    if {$round == $eco_rounds} {
        puts "eco: still short after $round rounds"
        break
    }
    set previous $round
    incr round

    # Each net is known by its pins before the repair, so that every net
    # whose pins changed, or whose cells moved or changed size, is routed
    # again. A cell that only changed its threshold flavour keeps its pins
    # and wires.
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

    global_route -start_incremental

    # Registers that the balance after the tree hung on trunk nets get a
    # buffer each, timed on the extracted trunk
    buffer_trunk_registers clk $timing_corners $trunk_register_buffers $trunk_driver_cells \
        $build_dir/reports/6_eco_trunk_registers_$round.rpt

    # Port registers that the routed clock wires put too far off the mean
    # move to other leaf nets of the tree, and those are routed again too
    balance_port_registers clk $timing_corners $eco_port_skew $port_balance_radius \
        $build_dir/reports/6_eco_port_balance.rpt 0 0
    unset_case_analysis [get_ports $scan_enable_port]
    repair_design

    # Shift mode checks hold between ring_clk and clk, which the functional
    # constraints leave out. Its repair sees only the shift period, so it
    # runs ahead of the functional repairs, which keep the last word.
    eco_read_spef $build_dir/6_eco_$previous.spef
    read_shift_sdc
    repair_timing -hold -hold_margin $eco_hold_margin

    eco_read_spef $build_dir/6_eco_$previous.spef
    repair_timing -setup -setup_margin $eco_setup_margin
    eco_read_spef $build_dir/6_eco_$previous.spef
    repair_timing -hold -hold_margin $eco_hold_margin

    # An end that the hold repair leaves failing gets a delay buffer
    # right before its pin
    with_output_to_variable ends {report_checks -path_delay min -slack_max 0 \
        -group_path_count 200 -endpoint_path_count 1 -format end}
    foreach line [split $ends \n] {
        if {[regexp {^(\S+/\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
            insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $pin] \
                -buffer_name eco_hold -net_name eco_hold
            puts "eco: delay buffer before $pin ($slack ps)"
        }
    }

    # Cells that were there and kept their size stay where they are
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name]
                && [regsub $vt_suffix [lindex [dict get $cells $name] 0] ""] eq [regsub $vt_suffix [[$inst getMaster] getName] ""]
                && [$inst getPlacementStatus] eq "PLACED"} {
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

    set changed {}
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
                if {[regsub $::vt_suffix [lindex $was 0] ""] ne [regsub $::vt_suffix [[$cell getMaster] getName] ""]
                        || [lindex $was 1] ne [$cell getLocation]} {
                    set renewed 1
                    break
                }
            }
        }
        if {$renewed} {
            lappend changed $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: [llength $changed] nets routed again"
    global_route -end_incremental

    detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer \
        -droute_end_iter $route_iterations
}
