# ==========================================================================
# 4_cts.tcl
# Clock tree, SRAM clocks on the register tree, repair
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

read_libraries {SS FF}
read_db $build_dir/3_place.odb
read_sdc $::env(AME_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um; the tree runs on M5 and up
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that launch into them. Their clock pins are
# taken off, and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend sram_clocks $inst [[$iterm getNet] getName]
    $iterm disconnect
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffers \
    -sink_clustering_enable

# Leaf nets below a clock net: nets of tree buffers that drive registers
proc leaf_nets {root} {
    set block [ord::get_db_block]
    set leaves {}
    set frontier [list [$block findNet $root]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                    set output [[$iterm getInst] getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } elseif {[string match SDFH* [$master getName]]} {
                    incr registers
                }
            }
            if {$registers > 0 && [$net getFirstOutput] ne "NULL"} {
                lappend leaves $net
            }
        }
        set frontier $next
    }
    return $leaves
}

foreach {inst root} $sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach net [leaf_nets $root] {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $root near [$inst getName]"
    }
    $pin connect $best
    puts [format "cts: [$inst getName] clk on [$best getName], driver %.1f um away" \
        [ord::dbu_to_microns $best_distance]]
}

# --------------------------------------------------------------------------
# Scan order behind the tree
# --------------------------------------------------------------------------

scan_reorder_chains $build_dir/reports/scan_chains_cts.txt

# --------------------------------------------------------------------------
# Constraints behind the tree
# --------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the constraints
# take from the tree once it is built.
set ::clock_tree_built 1
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/reports/4_cts_timing.rpt
report_clock_skew > $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count $worst_path_count \
    -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count $worst_path_count \
    -endpoint_path_count 1 -format end -digits 1 >> $report
report_wns -digits 1
report_tns -digits 1
report_wns -min -digits 1
report_design_area

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
