# ==========================================================================
# 9_2_place.tcl
# Spare clusters placed in free sites
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] 9_settings.tcl]

read_db $build_dir/9_1_unfill.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "spare place: $message"
    exit 1
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Every released cell is held where it is while the spares go in, and
# gets its own status back afterwards
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set released [dict size $statuses]

# --------------------------------------------------------------------------
# Excluded areas
# --------------------------------------------------------------------------

# Boxes in um as x1 y1 x2 y2: each macro with its halo, and the strip
# along the edge that holds its pins, where pin access and hold buffers
# sit; then the excluded unit regions
set excluded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    lappend excluded [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
        [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + [um [$pin_box xCenter]]}]
        incr pins
    }
    if {!$pins} {
        fail "macro [$inst getName] has no signal pin"
    }
    if {$pin_x / $pins < ($x1 + $x2) / 2} {
        lappend excluded [list [expr {$x1 - $macro_halo - $spare_pin_strip}] [expr {$y1 - $macro_halo}] \
            $x1 [expr {$y2 + $macro_halo}]]
    } else {
        lappend excluded [list $x2 [expr {$y1 - $macro_halo}] \
            [expr {$x2 + $macro_halo + $spare_pin_strip}] [expr {$y2 + $macro_halo}]]
    }
}

foreach name $spare_excluded_regions {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        fail "no region $name"
    }
    foreach box [$region getBoundaries] {
        lappend excluded [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set core [$block getCoreArea]

proc excluded_at {x1 y1 x2 y2} {
    foreach box $::excluded {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 1
        }
    }
    return 0
}

# --------------------------------------------------------------------------
# Free sites
# --------------------------------------------------------------------------

# The row segments at each height, and each height's occupied spans in
# dbu, from every placed cell and macro
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] \
        [$row getSpacing] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set row_ys [lsort -integer [dict keys $rows]]
set spans [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach y $row_ys {
        if {$y >= [$box yMax]} {
            break
        }
        if {$y + $row_height > [$box yMin]} {
            dict lappend spans $y [list [$box xMin] [$box xMax]]
        }
    }
}

# Free spans of one row segment, sorted
proc free_spans {y row_x1 row_x2} {
    set taken [expr {[dict exists $::spans $y] ? [lsort -integer -index 0 [dict get $::spans $y]] : {}}]
    set free {}
    set x $row_x1
    foreach span $taken {
        lassign $span x1 x2
        if {$x2 <= $row_x1 || $x1 >= $row_x2} {
            continue
        }
        if {$x1 > $x} {
            lappend free [list $x $x1]
        }
        set x [expr {max($x, $x2)}]
    }
    if {$x < $row_x2} {
        lappend free [list $x $row_x2]
    }
    return $free
}

# The free site nearest to a point that takes a cell of the width, within
# the search radius, as {x y orientation}, or {} if there is none
proc nearest_site {target_x target_y width radius} {
    set radius [dbu $radius]
    set best {}
    set best_cost 1e18
    foreach y $::row_ys {
        set dy [expr {abs($y + $::row_height / 2 - $target_y)}]
        if {$dy > $radius || $dy >= $best_cost} {
            continue
        }
        foreach segment [dict get $::rows $y] {
            lassign $segment row_x1 row_x2 site orient
            foreach span [free_spans $y $row_x1 $row_x2] {
                lassign $span x1 x2
                if {$x2 - $x1 < $width} {
                    continue
                }
                set x [expr {min(max($target_x - $width / 2, $x1), $x2 - $width)}]
                set x [expr {$row_x1 + int(ceil(($x - $row_x1) / double($site))) * $site}]
                if {$x + $width > $x2} {
                    continue
                }
                set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
                if {$cost < $best_cost && $cost <= $radius
                    && ![excluded_at [um $x] [um $y] [um [expr {$x + $width}]] [um [expr {$y + $::row_height}]]]} {
                    set best [list $x $y $orient]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# --------------------------------------------------------------------------
# Cluster points
# --------------------------------------------------------------------------

# The centres of a grid over the band below the macro row; the middle of
# each pin channel between macros that leaves room beside its strips, and
# of the area under each macro that stands above the row's bottom edge;
# then the register centroid of each unit that gets a cluster of its own
set points {}
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]]]
    }
}
set macros [lsort -real -index 0 $macros]
set band_top [expr {[tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]] - $macro_halo}]

lassign $spare_grid columns lines
set step_x [expr {($core_x2 - $core_x1) / $columns}]
set step_y [expr {($band_top - $core_y1) / $lines}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list grid [expr {$core_x1 + ($column + 0.5) * $step_x}] \
            [expr {$core_y1 + ($line + 0.5) * $step_y}]]
    }
}

# A gap between macros too narrow for a cluster is a pin channel in full
set row_middle [expr {($band_top + $core_y2) / 2}]
for {set index 1} {$index < [llength $macros]} {incr index} {
    set left [lindex $macros [expr {$index - 1}] 2]
    set right [lindex $macros $index 0]
    if {$right - $left - 2 * ($macro_halo + $spare_pin_strip) >= $spare_channel_min} {
        lappend points [list channel [expr {($left + $right) / 2}] $row_middle]
    } else {
        lappend excluded [list $left $band_top $right $core_y2]
    }
}

# The free area under a macro that stands above the row's bottom edge
foreach macro $macros {
    lassign $macro x1 y1 x2
    if {$y1 - $macro_halo - $band_top >= $spare_channel_min} {
        lappend points [list pocket [expr {($x1 + $x2) / 2}] [expr {($band_top + $y1 - $macro_halo) / 2}]]
    }
}

foreach unit $spare_unit_clusters {
    if {![dict exists $spare_control_units $unit]} {
        fail "no pattern for unit $unit"
    }
    set pattern [dict get $spare_control_units $unit]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [um [$box xCenter]]}]
            set sum_y [expr {$sum_y + [um [$box yCenter]]}]
            incr count
        }
    }
    if {!$count} {
        fail "no register matches $pattern"
    }
    lappend points [list $unit [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Within a cluster the widest cells go first, and each takes the free site
# nearest the cluster's point. A point with no room within the search
# radius fails the stage.
set tie_master [$db findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
    fail "no master $spare_tie_cell"
}
set masters {}
foreach {name count} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        fail "no master $name"
    }
    set kind [string tolower [lindex [split $name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
        lappend masters [list [$master getWidth] $master ${kind}_$index]
    }
}
set masters [lsort -integer -decreasing -index 0 $masters]
lappend masters [list [$tie_master getWidth] $tie_master tie]

# The first and widest cell anchors the cluster, and the rest take the
# free sites nearest to it
set report [open $build_dir/reports/9_spares.txt w]
foreach box $excluded {
    puts $report [format "excluded %.3f %.3f %.3f %.3f" {*}$box]
}
set cluster 0
set added 0
set area 0.0
foreach point $points {
    lassign $point source x y
    set cluster_name [format "spare_%02d" $cluster]
    set radius $spare_anchor_radius
    foreach entry $masters {
        lassign $entry width master suffix
        set site [nearest_site [dbu $x] [dbu $y] $width $radius]
        if {![llength $site]} {
            fail "$cluster_name: no free site for [$master getName] within $radius um of $x $y"
        }
        lassign $site site_x site_y orient
        if {$radius == $spare_anchor_radius} {
            puts $report [format "cluster %s %s point %.2f %.2f anchor %.2f %.2f" $cluster_name $source \
                $x $y [um $site_x] [um $site_y]]
            set x [um [expr {$site_x + $width / 2}]]
            set y [um [expr {$site_y + $row_height / 2}]]
            set radius $spare_search_radius
        }
        set inst [odb::dbInst_create $block $master ${cluster_name}_$suffix]
        $inst setOrient $orient
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus PLACED
        dict lappend spans $site_y [list $site_x [expr {$site_x + $width}]]
        set area [expr {$area + [um $width] * [um [$master getHeight]]}]
        incr added
        puts $report [format "cell %s %s %.3f %.3f" [$inst getName] [$master getName] [um $site_x] [um $site_y]]
    }
    incr cluster
}
close $report
puts [format "spare place: %d clusters, %d cells, %.2f um2, %d released cells locked" \
    $cluster $added $area $released]

check_placement -verbose
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}

write_db $build_dir/9_2_place.odb
