# ==========================================================================
# 5_route.tcl
# Global route, repair on routes, antennas, detailed route
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries {SS FF}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt

# The mean clock arrival of the port budgets is taken again on routed
# estimates. Hold is repaired after the tree and again on extracted wires
# in the ECO: the estimates of global routing put some port registers'
# clocks late and drew hold buffers that setup could not afford.
estimate_parasitics -global_routing
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# --------------------------------------------------------------------------
# Antennas and detailed route
# --------------------------------------------------------------------------

repair_antennas -iterations $antenna_passes
check_antennas

detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer \
    -droute_end_iter $route_iterations

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]
set report $build_dir/reports/5_route_timing.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_wns -digits 1
report_tns -digits 1
report_wns -min -digits 1

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
