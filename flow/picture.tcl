# ==========================================================================
# picture.tcl
# Layout picture of a DEF for the documents
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set def_file $::env(AME_PICTURE_DEF)
set png_file $::env(AME_PICTURE_PNG)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# Without -area the offscreen view has no extent and nothing is written
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $png_file
if {![file exists $png_file]} {
    error "picture: $png_file not written"
}
puts "picture: $png_file"
