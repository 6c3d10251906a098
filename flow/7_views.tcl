# ==========================================================================
# 7_views.tcl
# Hand-off views of the finished block
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# The routed database of the release that the views describe
set database $build_dir/6_final.odb
if {[info exists ::env(AME_DB)] && $::env(AME_DB) ne ""} {
    set database $::env(AME_DB)
}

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
    read_db $database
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
read_db $database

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
# so the model is written from a copy of the constraints without it. The
# model's constraints are the hand-off file, which reads alone.
set sdc_file $::env(AME_SDC)
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell} $sdc_text]} {
    stop "$sdc_file sets a driving cell"
}
if {[regexp -line {(?:^|[;\[\{])\s*source\s+(\S+)} $sdc_text -> sourced]} {
    stop "$sdc_file sources $sourced"
}

# Port budgets count from the register clock pin that the file names for
# each clock. Its early and late arrival go to the log for the budget check.
set references [dict create]
foreach {match clock pin} [regexp -all -inline {\-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $sdc_text] {
    dict set references $clock $pin 1
}
read_sdc $sdc_file

foreach clock {clk ring_clk} {
    if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
        stop "$sdc_file must name one reference pin for $clock"
    }
    set reference [get_pins [dict keys [dict get $references $clock]]]
    with_output_to_variable text [list report_arrival -digits 3 $reference]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        stop "no arrival at [get_full_name $reference]"
    }
    puts "views: reference arrival $view $clock [get_full_name $reference] early $early late $late ps"
}

write_timing_model -library_name ame_$view -cell_name ame $views/ame_$view.lib
