# ==========================================================================
# 7_views.tcl
# Hand-off views of the finished block
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set views $::env(AME_VIEWS)
set view  $::env(AME_VIEW)

proc stop {message} {
    puts "views: $message"
    exit 1
}

# --------------------------------------------------------------------------
# Abstract and netlist
# --------------------------------------------------------------------------

if {$view eq "layout"} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views/ame.lef
    write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $views/ame.v
    exit
}

# --------------------------------------------------------------------------
# Timing model of one corner
# --------------------------------------------------------------------------

# One corner a session, because with several loaded the fast model takes
# the slow clock-to-output.
if {$view ni {SS TT FF}} {
    stop "AME_VIEW must be layout, SS, TT or FF, not '$view'"
}
read_libraries [list $view]
read_db $build_dir/6_final.odb

# Every flavour of flop must be loaded. A cell without Liberty has no arcs,
# and the ports that reach it silently drop out of the model.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
}
set unmodelled {}
foreach master [dict keys $masters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend unmodelled $master
    }
}
if {[llength $unmodelled]} {
    stop "no Liberty at $view for [lsort $unmodelled]"
}

read_spef $views/ame.spef

# The driving cell names the slow library and would count into every arc,
# so the model is written from a copy of the constraints without it.
set sdc_file $::env(AME_SDC)
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell} $sdc_text]} {
    stop "$sdc_file sets a driving cell"
}
foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(\S+)} $sdc_text] {
    if {$sourced ne "/opt/signoff/sdc.tcl"} {
        stop "$sdc_file sources $sourced, which must be inlined"
    }
}

# The views carry the budgets as the specification gives them, without the
# layout stages' input margin.
set ::input_margin_ps 0
set ::clock_tree_built 1
read_sdc $sdc_file

# Port budgets count from the clock arrival at the register nearest the
# mean. Its early and late arrival go to the log for the budget check.
foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text [list report_arrival -digits 3 $reference]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        stop "no arrival at [get_full_name $reference]"
    }
    puts "views: reference arrival $view $clock [get_full_name $reference] early $early late $late ps"
}

write_timing_model -library_name ame_$view -cell_name ame $views/ame_$view.lib
