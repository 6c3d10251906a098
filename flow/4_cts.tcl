# ==========================================================================
# 4_cts.tcl
# Clock tree, SRAM clocks on the register tree, repair
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clocks.tcl

read_libraries {SS FF}
read_db $build_dir/3_place.odb
read_sdc $::env(AME_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um; the tree runs on M5 and up
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

set sram_clocks [sram_clock_detach]

clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffers \
    -sink_clustering_enable

sram_clock_attach $sram_clocks $cts_buffer

# --------------------------------------------------------------------------
# Constraints behind the tree
# --------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the constraints
# take from the tree once it is built. The wires are estimated first, or the
# mean comes from a tree without loads.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# ring_clk insertion matched to clk
# --------------------------------------------------------------------------

clock_match_insertion $scan_lead_clock clk $timing_corners [lindex $cts_buffers 0] \
    $build_dir/reports/4_cts_insertion.rpt

# --------------------------------------------------------------------------
# Scan order behind the tree
# --------------------------------------------------------------------------

scan_reorder_chains $build_dir/reports/scan_chains_cts.txt \
    [clock_registers_near_mean clk $timing_corners $port_skew_target]

# --------------------------------------------------------------------------
# Port registers to the mean arrival
# --------------------------------------------------------------------------

balance_port_registers clk $timing_corners $port_skew_target $port_balance_radius \
    $build_dir/reports/4_cts_port_balance.rpt
estimate_parasitics -placement
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The scan enable's tree, which the case analysis keeps out of the repairs
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]
report_port_skew clk $timing_corners $build_dir/reports/4_cts_port_skew.rpt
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

# Shift hold on the same estimates
read_shift_sdc
set shift_hold [format "shift wns min %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set out [open $report a]
puts $out $shift_hold
close $out
puts $shift_hold
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]
report_design_area

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
