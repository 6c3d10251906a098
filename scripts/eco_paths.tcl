# ==========================================================================
# eco_paths.tcl
# Worst paths through the ECO's cells, both corners
# ==========================================================================

source flow/settings.tcl
source flow/clocks.tcl

set database $::env(AME_DB)
set spef     $::env(AME_SPEF)
set report   $::env(AME_REPORT)

read_libraries {SS FF}
read_db $database
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]

# Outputs of every cell that the patch added: eco_*, or the cells that a
# list names
if {[info exists ::env(AME_ECO_LIST)]} {
    set handle [open $::env(AME_ECO_LIST) r]
    set cells [get_cells [split [string trim [read $handle]] \n]]
    close $handle
} else {
    set cells [get_cells eco_*]
}
set pins [get_pins -of_objects $cells -filter "direction == output"]
puts "eco paths: [llength $cells] cells"

set out [open $report w]
foreach {corner delay} {ss max ff min ss min} {
    with_output_to_variable text {
        report_checks -through $pins -path_delay $delay -corner $corner \
            -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    }
    puts $out "== $corner $delay"
    puts $out $text
}
with_output_to_variable text {report_checks -through $pins -path_delay max -corner ss -digits 1}
puts $out "== ss max, worst path"
puts $out $text
close $out
