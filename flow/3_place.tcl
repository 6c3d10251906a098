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
# Timing-driven placement
# --------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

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
