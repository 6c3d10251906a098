# ==========================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==========================================================================

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and threshold flavour.
# Both have an inverting output, so the function is kept. Any other
# register type stops the flow, since it would stay out of the chains.
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [scan_port_net $::scan_enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
            if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDFH* $master_name]} {
                error "scan: [$inst getName] is a $master_name, which has no scan swap"
            }
            continue
        }
        set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFH$drive in flavour $vt"
        }
        set name [$inst getName]
        set connections {}
        foreach pin {CLK D QN} {
            lappend connections $pin [[$inst findITerm $pin] getNet]
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH"
}

# Net of a scalar port, made if the port drives nothing yet
proc scan_port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# --------------------------------------------------------------------------
# Clock domains
# --------------------------------------------------------------------------

# Port that a clock pin's net comes from, through buffers, inverters and
# clock gates
proc scan_clock_root {net} {
    global scan_root_cache
    set start $net
    set visited {}
    while {1} {
        set key [$net getName]
        if {[info exists scan_root_cache($key)]} {
            set root $scan_root_cache($key)
            break
        }
        lappend visited $key
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan: clock net [$start getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock of [$start getName] passes $master [$inst getName]"
        }
    }
    foreach key $visited {
        set scan_root_cache($key) $root
    }
    return $root
}

# Registers in the input cone of a data net, through gates, within a depth
proc scan_cone_registers {net depth} {
    set registers {}
    set frontier [list $net]
    set seen [dict create]
    for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach net $frontier {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            set master [$inst getMaster]
            if {[regexp {^(SDFH|DFF|DHL|DLL)} [$master getName]]} {
                lappend registers $inst
                continue
            }
            if {[$master isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return $registers
}

# Registers that are the first stage of a synchronizer: named so, or
# taking data from a register of the other clock
proc scan_first_stages {domain} {
    set first_stages [dict create]
    foreach inst [dict keys $domain] {
        if {[regexp $::scan_sync_first [$inst getName]]} {
            dict set first_stages $inst 1
            continue
        }
        foreach source [scan_cone_registers [[$inst findITerm D] getNet] 4] {
            if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
                dict set first_stages $inst 1
                break
            }
        }
    }
    return $first_stages
}

# Registers with a synchronous reset, by the names that synthesis gives them
proc scan_has_reset {inst} {
    return [regexp $::scan_reset_register [$inst getName]]
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over horizontal stripes, west to east in even stripes
proc scan_serpentine {items stripes y_min y_max} {
    set height [expr {double($y_max - $y_min) / $stripes}]
    set keyed {}
    foreach item $items {
        lassign [lindex $item 1] x y
        set stripe [expr {min($stripes - 1, int(($y - $y_min) / $height))}]
        set along [expr {$stripe % 2 == 0 ? $x : -$x}]
        lappend keyed [list $stripe $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Nearest-neighbour walk from the item closest to a point
proc scan_walk {items x y} {
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            lassign [lindex $item 1] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        lassign [lindex $item 1] x y
        set items [lreplace $items $best $best]
    }
    return $order
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm Q]
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

# The scan-out port leaves its tie cell and takes the chain's last output
proc scan_drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set driver [$old getFirstOutput]
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
            if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$driver getInst]
            }
            if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

proc scan_stitch_chains {report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [ord::get_db_core]
    set chains $::scan_chains

    # Registers by clock, and the first stages of crossings
    set lead {}
    set main {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        dict set domain $inst $root
        set item [list $inst [scan_centre $inst]]
        if {$root eq $::scan_lead_clock} {
            lappend lead $item
        } else {
            lappend main $item
        }
    }
    set roots [lsort -unique [dict values $domain]]
    if {[llength $roots] > 2} {
        error "scan: registers on clocks {$roots}, expected two"
    }
    set first_stages [scan_first_stages $domain]
    puts "scan: [llength $lead] $::scan_lead_clock and [llength $main] other registers,\
          [dict size $first_stages] first synchronizer stages"

    # Balanced lengths; the lead clock's registers open chain 0
    set total [expr {[llength $lead] + [llength $main]}]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    }
    if {[llength $lead] >= [lindex $lengths 0]} {
        error "scan: [llength $lead] lead registers exceed one chain"
    }
    set ordered [scan_serpentine $main [expr {$chains / 2}] [$core yMin] [$core yMax]]

    set lead_order {}
    if {[llength $lead] > 0} {
        set lead_y 0
        foreach item $lead {
            set lead_y [expr {$lead_y + [lindex $item 1 1]}]
        }
        set lead_order [scan_walk $lead [$core xMin] [expr {$lead_y / [llength $lead]}]]
        lassign [lindex $lead_order end 1] lead_x lead_y
    }

    # Chain 0 goes on from the last lead register, so the serpentine is
    # turned to start at the main register nearest it
    if {[llength $lead] > 0} {
        set start 0
        set best inf
        set index 0
        foreach item $ordered {
            lassign [lindex $item 1] x y
            set distance [expr {abs($x - $lead_x) + abs($y - $lead_y)}]
            if {$distance < $best} {
                set best $distance
                set start $index
            }
            incr index
        }
        set ordered [concat [lrange $ordered $start end] [lrange $ordered 0 [expr {$start - 1}]]]
    }

    # Chain ends. Each chain ends on a register with a reset, so that
    # scan_out is known once the reset has been applied, and never on a
    # first synchronizer stage. The end is the reset register nearest the
    # place in the serpentine where the chain would have ended.
    set counts {}
    set ends {}
    set position 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set count [lindex $lengths $chain]
        if {$chain == 0} {
            set count [expr {$count - [llength $lead]}]
        }
        lappend counts $count
        incr position $count
        lappend ends [expr {$position - 1}]
    }
    set tails {}
    set taken [dict create]
    foreach end $ends {
        set best -1
        set best_gap inf
        set index 0
        foreach item $ordered {
            set inst [lindex $item 0]
            if {![dict exists $taken $index] && [scan_has_reset $inst]
                    && ![dict exists $first_stages $inst] && abs($index - $end) < $best_gap} {
                set best $index
                set best_gap [expr {abs($index - $end)}]
            }
            incr index
        }
        if {$best < 0} {
            error "scan: too few registers with a reset to end $chains chains"
        }
        dict set taken $best 1
        lappend tails [lindex $ordered $best]
    }
    set body {}
    set index 0
    foreach item $ordered {
        if {![dict exists $taken $index]} {
            lappend body $item
        }
        incr index
    }

    set chain_items {}
    set position 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set count [expr {[lindex $counts $chain] - 1}]
        set items [lrange $body $position [expr {$position + $count - 1}]]
        lappend items [lindex $tails $chain]
        lappend chain_items $items
        incr position $count
    }

    set out [open $report w]
    puts $out "# chain element clock x_um y_um"
    set lockup_master [$db findMaster $::lockup_cell]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set items [lindex $chain_items $chain]
        if {$chain == 0 && [llength $lead] > 0} {
            set items [concat $lead_order [list lockup] $items]
        }


        set previous [scan_port_net $::scan_in_port\[$chain\]]
        set previous_inst ""
        set index 0
        foreach item $items {
            if {$item eq "lockup"} {
                set lead_last $previous_inst
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
                [$latch findITerm CLK] connect [[$lead_last findITerm CLK] getNet]
                [$latch findITerm D] connect $previous
                set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
                [$latch findITerm Q] connect $latch_net
                lassign [scan_centre $lead_last] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                puts $out "$chain [incr index] scan_lockup_$chain $::scan_lead_clock\
                    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
                set previous $latch_net
                continue
            }
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $inst]
            set previous_inst $inst
            lassign [lindex $item 1] x y
            puts $out "$chain [incr index] [$inst getName] [dict get $domain $inst]\
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
        }
        scan_drive_port $::scan_out_port\[$chain\] $previous
    }
    close $out
    puts "scan: $chains chains of [lindex $lengths end] to [lindex $lengths 0] registers, listed in $report"
}

# --------------------------------------------------------------------------
# Reorder behind the clock tree
# --------------------------------------------------------------------------

# Next chain element after a net: an SI pin, a lockup latch or the
# scan-out port, through buffers and inverters
proc scan_next {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend found [list inst $inst]
                } elseif {[string match DLL* $master] && $pin eq "D"} {
                    lappend found [list inst $inst]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc scan_trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $::scan_in_port\[$chain\]] getNet]
    set items {}
    while {1} {
        set found [scan_next $net]
        if {[llength $found] != 1} {
            error "scan: chain $chain has [llength $found] successors after [llength $items] elements"
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "port"} {
            if {$object ne "$::scan_out_port\[$chain\]"} {
                error "scan: chain $chain ends at $object"
            }
            return $items
        }
        lappend items $object
        if {[string match DLL* [[$object getMaster] getName]]} {
            set net [[$object findITerm Q] getNet]
        } else {
            set net [scan_output_net $object]
        }
    }
}

# Buffers left driving nothing once their scan load moved
proc scan_remove_dangling {nets} {
    foreach net $nets {
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0} {
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                odb::dbNet_destroy $net
                break
            }
            set inst [$driver getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                break
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $input
        }
    }
}

proc scan_nearest {items x y} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
        lassign [scan_centre $item] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

# Each chain keeps its registers, but takes them leaf net by leaf net of the
# clock tree, so that neighbours in a chain share a clock driver and the
# shift paths need no hold cells for skew. The lead clock's registers and
# the lockup latch stay in front.
proc scan_reorder_chains {report {heads {}}} {
    set block [ord::get_db_block]
    set domain [dict create]
    set chains_items {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set items [scan_trace_chain $chain]
        lappend chains_items $items
        foreach inst $items {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                dict set domain $inst [scan_clock_root [[$inst findITerm CLK] getNet]]
            }
        }
    }
    set first_stages [scan_first_stages $domain]

    set out [open $report w]
    puts $out "# chain element clock_net x_um y_um"
    set moved {}
    set transitions 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set items [lindex $chains_items $chain]
        set split 0
        for {set index 0} {$index < [llength $items]} {incr index} {
            if {[string match DLL* [[[lindex $items $index] getMaster] getName]]} {
                set split [expr {$index + 1}]
            }
        }
        set prefix [lrange $items 0 [expr {$split - 1}]]
        set rest [lrange $items $split end-1]
        set tail [lindex $items end]
        if {![scan_has_reset $tail] || [dict exists $first_stages $tail]} {
            error "scan: chain $chain ends on [$tail getName], which has no reset or is a first synchronizer stage"
        }

        set groups [dict create]
        foreach inst $rest {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set order {}
        if {$split > 0} {
            lassign [scan_centre [lindex $prefix end]] x y
        } else {
            # The first register takes the scan input's port budget, so
            # it is one whose clock arrives near the mean, if given.
            set first [lindex $rest 0]
            lassign [scan_centre $first] x y
            if {[dict size $heads] > 0} {
                set near [lmap inst $rest {expr {[dict exists $heads $inst] ? $inst : [continue]}}]
                if {[llength $near] > 0} {
                    set first [lindex $near [lindex [scan_nearest $near $x $y] 0]]
                }
            }
            set name [[[$first findITerm CLK] getNet] getName]
            dict set groups $name [lsearch -all -inline -not -exact [dict get $groups $name] $first]
            if {[llength [dict get $groups $name]] == 0} {
                dict unset groups $name
            }
            lappend order $first
            lassign [scan_centre $first] x y
        }
        while {[dict size $groups] > 0} {
            set best_group ""
            set best_distance inf
            dict for {name members} $groups {
                lassign [scan_nearest $members $x $y] index distance
                if {$distance < $best_distance} {
                    set best_group $name
                    set best_distance $distance
                }
            }
            set members [dict get $groups $best_group]
            dict unset groups $best_group
            while {[llength $members] > 0} {
                lassign [scan_nearest $members $x $y] index distance
                set inst [lindex $members $index]
                lappend order $inst
                lassign [scan_centre $inst] x y
                set members [lreplace $members $index $index]
            }
            incr transitions
        }

        lappend order $tail

        # The chain starts from the net that fed its first register, behind
        # the scan input's port buffer
        if {$split > 0} {
            set previous [[[lindex $prefix end] findITerm Q] getNet]
        } else {
            set previous [[[lindex $rest 0] findITerm SI] getNet]
        }
        set index 0
        foreach inst $prefix {
            lassign [scan_centre $inst] x y
            puts $out "$chain [incr index] [$inst getName] [[[$inst findITerm CLK] getNet] getName]\
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
        }
        foreach inst $order {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne $previous} {
                $si disconnect
                $si connect $previous
                lappend moved $old
            }
            set previous [scan_output_net $inst]
            lassign [scan_centre $inst] x y
            puts $out "$chain [incr index] [$inst getName] [[[$inst findITerm CLK] getNet] getName]\
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
        }
        # The tail stays where it is, so the scan output and its port
        # buffer keep their connection
    }
    close $out
    scan_remove_dangling $moved
    puts "scan: chains reordered by clock leaf, $transitions leaf changes in all"
}
