# ==========================================================================
# 11_6_finish.tcl
# Fill, extraction, timing and GDS of the crossing ECO
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries {SS FF}
read_db $build_dir/11_5_repair.odb
set ::clock_tree_built 1
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db  $build_dir/11_final.odb
write_def $build_dir/11_final.def
write_verilog $build_dir/11_final.v

# --------------------------------------------------------------------------
# Extraction and timing
# --------------------------------------------------------------------------

# One extraction serves both corners; each reads it for its own delays.
# The cut resistances come from the platform's RC table, as in the repair.
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_final.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/11_final.spef
}
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]

set report $build_dir/reports/11_final_timing.rpt
report_wns -digits 1 > $report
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

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

exec klayout -zz -r $flow_dir/gds_merge.py \
    -rd def_file=$build_dir/11_final.def \
    -rd lef_files=[join [concat [list $tech_lef] $cell_lefs] ,] \
    -rd gds_files=[join $gds_files ,] \
    -rd layer_map=$platform_dir/KLayout/asap7.lyt \
    -rd out_file=$build_dir/11_final.gds >@ stdout
