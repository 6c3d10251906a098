# ==========================================================================
# 3_place.tcl
# Global placement, scan stitching, repair, legal placement
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

read_libraries SS
read_db $build_dir/2_floorplan.odb
read_sdc $::env(AME_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# First placement and scan chains
# --------------------------------------------------------------------------

# Chains are stitched by location, so a first placement without timing
# gives the register positions.
global_placement -skip_io -density $place_density
scan_stitch_chains $build_dir/reports/scan_chains.txt
global_connect

# --------------------------------------------------------------------------
# Pass-through repeaters
# --------------------------------------------------------------------------

# The pass-through wires cross the SRAM row between its two stages. Each
# gets a repeater in every pair channel, at its own height, and runs over
# the SRAMs between them. The repeaters stay fixed through the timing-driven
# placement and are kept by the repairs, which would otherwise buffer such
# a wire wherever legalization finds room.
set block [ord::get_db_block]
set macro_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_spans [list [$box xMin] [$box xMax]]
    }
}
set macro_spans [lsort -integer -index 0 $macro_spans]
set channels {}
foreach left [lrange $macro_spans 0 end-1] right [lrange $macro_spans 1 end] {
    if {[lindex $right 0] - [lindex $left 1] >= [ord::microns_to_dbu $pair_channel_min]} {
        lappend channels [ord::dbu_to_microns [expr {([lindex $left 1] + [lindex $right 0]) / 2}]]
    }
}

set west_prefix [dict get $unit_prefixes pt_west]
set east_prefix [dict get $unit_prefixes pt_east]
set crossings {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set source [[$driver getInst] getName]
    if {[regexp "^${west_prefix}\[./\]" $source]} {
        set target $east_prefix
    } elseif {[regexp "^${east_prefix}\[./\]" $source]} {
        set target $west_prefix
    } else {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp "^${target}\[./\]" [[$iterm getInst] getName]]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength $loads] > 0} {
        lassign [[$driver getInst] getLocation] x y
        lappend crossings [list $target [ord::dbu_to_microns $y] $loads]
    }
}

set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set repeater_sites [expr {[[[ord::get_db] findMaster $pt_repeater_cell] getWidth] / $site_dbu + 1}]
set core [ord::get_db_core]
set taken [dict create]
set repeaters {}
foreach crossing $crossings {
    lassign $crossing target y loads
    # from the loads back to the driver
    set order [lsort -real $channels]
    if {$target eq $east_prefix} {
        set order [lreverse $order]
    }
    set pins [get_pins $loads]
    foreach x $order {
        # on a free site of the row at that height, so that no two overlap
        set row [expr {([ord::microns_to_dbu $y] - [$core yMin]) / $row_dbu}]
        set site [expr {([ord::microns_to_dbu $x] - [$core xMin]) / $site_dbu}]
        while {[dict exists $taken $row,$site]} {
            incr site $repeater_sites
        }
        dict set taken $row,$site 1
        set location [list [ord::dbu_to_microns [expr {[$core xMin] + $site * $site_dbu}]] \
                           [ord::dbu_to_microns [expr {[$core yMin] + $row * $row_dbu}]]]
        set repeater [insert_buffer -buffer_cell $pt_repeater_cell -load_pins $pins \
            -location $location -buffer_name pt_repeater -net_name pt_repeater]
        lappend repeaters $repeater
        set pins [get_pins [get_full_name $repeater]/A]
    }
}
set_dont_touch $repeaters
foreach repeater $repeaters {
    [$block findInst [get_full_name $repeater]] setPlacementStatus FIRM
}
puts "place: [llength $crossings] pass-through wires, [llength $repeaters] repeaters in channels at x = $channels"

# --------------------------------------------------------------------------
# Timing-driven placement
# --------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
foreach repeater $repeaters {
    [$block findInst [get_full_name $repeater]] setPlacementStatus PLACED
}


# --------------------------------------------------------------------------
# Port buffers and the scan enable
# --------------------------------------------------------------------------

# Every port that switches meets a buffer. The scan enable is held by case
# analysis in the functional constraints, which would keep its net out of
# the repair, so the case is lifted until its tree is built.
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports

# The repairs would otherwise take some port buffers out again
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

estimate_parasitics -placement
repair_design
read_sdc $::env(AME_SDC)

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/reports/3_place_timing.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count $worst_path_count \
    -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count $worst_path_count \
    -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
report_wns -digits 1
report_tns -digits 1
report_design_area

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
