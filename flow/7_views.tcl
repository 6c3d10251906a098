# ==========================================================================
# 7_views.tcl
# Hand-off views of the finished block
# ==========================================================================

set build    $::env(AME_BUILD)
set views    $::env(AME_VIEWS)
set view     $::env(AME_VIEW)

read_db $build/6_final.odb

# --------------------------------------------------------------------------
# Abstract and netlist
# --------------------------------------------------------------------------

if {$view eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views/ame.lef
    write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $views/ame.v
    exit
}

# --------------------------------------------------------------------------
# Timing model of one corner
# --------------------------------------------------------------------------

# One corner a session, because with several loaded the fast model takes
# the slow clock-to-output.
foreach library $::env(AME_LIBS) {
    read_liberty $library
}
read_spef $views/ame.spef

set ::clock_tree_built 1
read_sdc $::env(AME_SDC)
write_timing_model -library_name ame_$view -cell_name ame $views/ame_$view.lib
