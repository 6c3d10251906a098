# ==========================================================================
# 2_floorplan.tcl
# Outline, macro row, pins, taps, scan flops, power grid
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_libraries SS
read_verilog $::env(AME_NETLIST)
link_design $top_module
read_sdc $::env(AME_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

scan_swap_flops

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set block [ord::get_db_block]

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width  0.054
set row_height  0.270
if {$core_rows eq "" || $core_sites eq ""} {
    set core_target [expr {($cell_area * $area_growth + $macro_area) / $core_utilization}]
    set core_sites [expr {int(round(sqrt($core_target * $core_aspect) / $site_width))}]
    set core_rows  [expr {int(round(sqrt($core_target / $core_aspect) / $row_height))}]
}
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %d rows x %d sites (%.2f x %.2f um)" \
    $cell_area $macro_area $core_rows $core_sites $core_width $core_height]
puts [format "outline: utilization %.1f%% now, %.1f%% with %.0f%% growth" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100 * ($cell_area * $area_growth + $macro_area) / ($core_width * $core_height)}] \
    [expr {100 * ($area_growth - 1)}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] \
                    [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Macro row and unit guides
# --------------------------------------------------------------------------

# Signal pin edge of a macro master as placed R0
proc pin_edge {master} {
    set box [$master getPlacementBoundary]
    set xs {}
    set ys {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$mterm getBBox]
        lappend xs [$pin_box xMin] [$pin_box xMax]
        lappend ys [$pin_box yMin] [$pin_box yMax]
    }
    set edges {}
    if {[tcl::mathfunc::max {*}$xs] <= [$box xMin] + 100} { lappend edges W }
    if {[tcl::mathfunc::min {*}$xs] >= [$box xMax] - 100} { lappend edges E }
    if {[tcl::mathfunc::max {*}$ys] <= [$box yMin] + 100} { lappend edges S }
    if {[tcl::mathfunc::min {*}$ys] >= [$box yMax] - 100} { lappend edges N }
    if {[llength $edges] != 1} {
        error "macro [$master getName] has signal pins on edges {$edges}, expected one"
    }
    return [lindex $edges 0]
}

# Query for the floorplan script: core, macros, unit areas
set core [ord::get_db_core]
set query [open $build_dir/floorplan_query.txt w]
puts $query "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
puts $query "site $site_width $row_height"
puts $query "halo $macro_halo"
puts $query "pin_track [um [[[ord::get_db_tech] findLayer $macro_pin_layer] getPitch]]"
puts $query "channels $pair_channel_min $field_channel $edge_strip"
puts $query "density $guide_density $unit_density_max $area_growth"

# Cells are in a unit when their name starts with its prefix. Synthesis
# leaves some gates unnamed, at the top or in the module that holds a
# unit: such a gate joins the unit of the first named register whose input
# cone reaches it.
proc register_master {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc label_units {} {
    global unit_prefixes unit_of
    set block [ord::get_db_block]
    array unset unit_of
    set frontier {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        foreach {unit prefix} $unit_prefixes {
            if {[regexp "^${prefix}\[./\]" [$inst getName]]} {
                set unit_of([$inst getName]) $unit
                if {[register_master $master]} {
                    lappend frontier $inst $unit
                }
                break
            }
        }
    }
    while {[llength $frontier] > 0} {
        set next {}
        foreach {inst unit} $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                set name [$source getName]
                set parent [regsub {^(.*)[./][^./]*$} $name {\1}]
                if {$parent eq $name} {
                    set parent ""
                }
                set prefix [dict get $unit_prefixes $unit]
                if {[info exists unit_of($name)] || [register_master [$source getMaster]] \
                        || [[$source getMaster] isBlock] \
                        || ($parent ne "" && ![regexp "^${parent}\[./\]" $prefix])} {
                    continue
                }
                set unit_of($name) $unit
                lappend next $source $unit
            }
        }
        set frontier $next
    }
}

label_units
set unit_area [dict create]
foreach {unit prefix} $unit_prefixes {
    dict set unit_area $unit 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        puts $query [list macro $name [$master getName] \
            [um [$master getWidth]] [um [$master getHeight]] [pin_edge $master]]
        continue
    }
    if {[info exists unit_of($name)]} {
        set unit $unit_of($name)
        dict set unit_area $unit [expr {[dict get $unit_area $unit] \
            + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
foreach {unit prefix} $unit_prefixes {
    puts $query [list unit $unit $prefix [dict get $unit_area $unit]]
}
close $query

exec $python_exe $flow_dir/floorplan.py $build_dir/floorplan_query.txt \
    $build_dir/floorplan_place.tcl >@ stdout

# One fenced group per unit; the placer keeps other cells out of its boxes
proc unit_region {unit prefix boxes} {
    global unit_of
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
    set group [odb::dbGroup_create $region $unit]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists unit_of($name)] && $unit_of($name) eq $unit} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "unit $unit: no instance under $prefix"
    }
    puts "unit $unit: $count instances in [llength $boxes] box(es)"
}

source $build_dir/floorplan_place.tcl

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set die [$block getDieArea]
set query [open $build_dir/pins_query.txt w]
puts $query "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $query "layers $pin_layer_ns $pin_layer_ew $pin_layer_pt"
foreach layer [list $pin_layer_ns $pin_layer_ew $pin_layer_pt] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    puts $query "layer $layer [um [$tech_layer getPitch]] [um [$tech_layer getWidth]]"
}
foreach bterm [$block getBTerms] {
    puts $query [list port [$bterm getName] [$bterm getIoType]]
}
set row_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set y [um [[$inst getBBox] yMin]]
        if {$row_bottom eq "" || $y < $row_bottom} {
            set row_bottom $y
        }
    }
}
puts $query "macro_row_bottom $row_bottom"
close $query

exec $python_exe $flow_dir/pins.py $build_dir/pins_query.txt \
    $build_dir/pins_place.tcl >@ stdout
source $build_dir/pins_place.tcl

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

source $flow_dir/pdn.tcl
pdngen

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
