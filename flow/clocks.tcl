# ==========================================================================
# clocks.tcl
# SRAM clock buffers and port register balance
# ==========================================================================

# --------------------------------------------------------------------------
# Tree structure
# --------------------------------------------------------------------------

proc clock_is_buffer {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc clock_is_register {master} {
    return [string match SDFH* [$master getName]]
}

# Leaf nets below a clock net: nets of tree buffers that drive registers
proc clock_leaf_nets {root} {
    set block [ord::get_db_block]
    set leaves {}
    set frontier [list [$block findNet $root]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[clock_is_buffer $master]} {
                    set output [[$iterm getInst] getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } elseif {[clock_is_register $master]} {
                    incr registers
                }
            }
            if {$registers > 0 && [$net getFirstOutput] ne "NULL"} {
                lappend leaves $net
            }
        }
        set frontier $next
    }
    return $leaves
}

# Net at the head of a run of tree buffers: the output of a clock gate, or
# the clock port's net
proc clock_gating_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![clock_is_buffer [[$driver getInst] getMaster]]} {
            return $net
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            return $net
        }
        set net $input
    }
}

# --------------------------------------------------------------------------
# SRAM clocks
# --------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that launch into them. Their clock pins are
# taken off before the tree is built: returns {instance clock_net ...}.
proc sram_clock_detach {} {
    set sram_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm clk]
        lappend sram_clocks $inst [[$iterm getNet] getName]
        $iterm disconnect
    }
    return $sram_clocks
}

# Each SRAM clock pin gets a buffer of its own beside the pin, driven from
# the net that feeds the leaf buffer nearest to it. The SRAM is then clocked
# as the registers around it, and no leaf carries the long wire to its pin.
proc sram_clock_attach {sram_clocks buffer_cell} {
    foreach {inst root} $sram_clocks {
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found pin_x pin_y
        set best ""
        set best_distance inf
        foreach net [clock_leaf_nets $root] {
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clocks: no leaf of $root near [$inst getName]"
        }
        set feed [[$best findITerm A] getNet]
        $pin connect $feed

        # beside the macro edge that holds the pin
        set box [$inst getBBox]
        set halo [ord::microns_to_dbu [expr {$::macro_halo + 1.0}]]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x [expr {[$box xMin] - $halo}]
        } else {
            set x [expr {[$box xMax] + $halo}]
        }
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_y]]
        set name [string map {. _} [$inst getName]]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$inst getName]/clk] \
            -location $location -buffer_name ${name}_clkbuf -net_name ${name}_clk
        puts [format "clocks: [$inst getName] clk on its own buffer, fed from [$feed getName] (leaf %.1f um away)" \
            [ord::dbu_to_microns $best_distance]]
    }
}

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

# Clock arrival of a register clock pin at each corner, midway between
# early and late, as the port budgets count it: {corner time ...}
proc clock_pin_arrival {pin corners clock} {
    set times {}
    foreach corner $corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "clocks: no arrival of $clock at [get_full_name $pin] ($corner)"
        }
        lappend times $corner [expr {($early + $late) / 2.0}]
    }
    return $times
}

# Registers on paths from or to the ports, other than clocks and the scan
# enable, whose paths are held by case analysis
proc port_register_names {skip_ports} {
    set names [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $skip_ports} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            set full_name [string map {\\ ""} [get_full_name $pin]]
            set slash [string last / $full_name]
            if {$slash > 0} {
                dict set names [string range $full_name 0 [expr {$slash - 1}]] 1
            }
        }
    }
    return $names
}

proc clock_port_names {clock} {
    set ports [list $clock $::scan_enable_port]
    foreach other [all_clocks] {
        foreach source [get_property $other sources] {
            lappend ports [get_full_name $source]
        }
    }
    return $ports
}

# Arrivals of every register of a clock: {instance {corner time ...}}
proc clock_register_arrivals {clock corners} {
    set arrival [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![clock_is_register [$inst getMaster]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [scan_clock_root $net] ne $clock} {
            continue
        }
        dict set arrival $inst [clock_pin_arrival [get_pins [$inst getName]/CLK] $corners $clock]
    }
    return $arrival
}

# Registers of a clock that arrive within the tolerance of the mean
proc clock_registers_near_mean {clock corners tolerance} {
    set arrival [clock_register_arrivals $clock $corners]
    foreach corner $corners {
        dict set mean $corner [clock_mean_arrival $arrival $corner]
    }
    set near [dict create]
    dict for {inst times} $arrival {
        if {[clock_off $times $mean $corners] <= $tolerance} {
            dict set near $inst 1
        }
    }
    return $near
}

proc clock_mean_arrival {arrival corner} {
    set sum 0.0
    dict for {inst times} $arrival {
        set sum [expr {$sum + [dict get $times $corner]}]
    }
    return [expr {$sum / [dict size $arrival]}]
}

# --------------------------------------------------------------------------
# Port register balance
# --------------------------------------------------------------------------

# Nets of the tree below a root net, through tree buffers, with the
# arrival at their first load: {net {corner time ...}}
proc clock_tree_nets {root corners clock} {
    set found [dict create]
    set frontier [list $root]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            set first ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {$first eq ""} {
                    set first "[$inst getName]/[[$iterm getMTerm] getName]"
                }
                if {[clock_is_buffer [$inst getMaster]]} {
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            if {$first ne "" && [$net getFirstOutput] ne "NULL"} {
                dict set found $net [clock_pin_arrival [get_pins $first] $corners $clock]
            }
        }
        set frontier $next
    }
    return $found
}

# Common offset from the mean of a group of registers, at the worst corner
proc clock_group_off {insts mean corners clock} {
    set off 0.0
    foreach corner $corners {
        set sum 0.0
        foreach inst $insts {
            set times [clock_pin_arrival [get_pins [$inst getName]/CLK] [list $corner] $clock]
            set sum [expr {$sum + [dict get $times $corner]}]
        }
        set off [expr {max($off, abs($sum / [llength $insts] - [dict get $mean $corner]))}]
    }
    return $off
}

# Places of the driver and loads of a net
proc clock_net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [[$iterm getInst] getLocation]
    }
    return $points
}

proc clock_off {times mean corners} {
    set off 0.0
    foreach corner $corners {
        set off [expr {max($off, abs([dict get $times $corner] - [dict get $mean $corner]))}]
    }
    return $off
}

# Port budgets count from the mean clock arrival of the registers, so every
# register on a port path is brought within the tolerance of that mean at
# each corner. Where the port registers behind a clock gate are off in
# common, the gate moves to the net of the tree that puts them nearest the
# mean. A register still off then moves to the net of the tree near it,
# under the same gate, that arrives nearest the mean, and a net takes a
# few such registers at most. Without trunks, only leaf nets take them.
proc balance_port_registers {clock corners tolerance radius report {move_gates 1} {trunks 1}} {
    set block [ord::get_db_block]
    set port_names [port_register_names [clock_port_names $clock]]
    set out [open $report w]
    puts $out "# port registers of $clock against the mean arrival, ps"

    # gates whose port registers are off in common
    set arrival [clock_register_arrivals $clock $corners]
    foreach corner $corners {
        dict set mean $corner [clock_mean_arrival $arrival $corner]
    }
    puts $out "# mean before: $mean"
    set shifts [dict create]
    set behind [dict create]
    set port_behind [dict create]
    dict for {inst times} $arrival {
        set gate_net [clock_gating_root [[$inst findITerm CLK] getNet]]
        set driver [$gate_net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        dict incr behind [$driver getInst]
        if {![dict exists $port_names [string map {\\ ""} [$inst getName]]]} {
            continue
        }
        dict lappend port_behind [$driver getInst] $inst
        foreach corner $corners {
            dict lappend shifts [$driver getInst] $corner [expr {[dict get $times $corner] - [dict get $mean $corner]}]
        }
    }
    set gates_moved 0
    set tree_nets ""
    dict for {gate list} $shifts {
        # only a gate whose registers are all port registers
        if {!$move_gates || [llength $list] / [llength $corners] < [dict get $behind $gate]} {
            continue
        }
        set sums [dict create]
        set counts [dict create]
        foreach {corner value} $list {
            dict incr counts $corner
            if {![dict exists $sums $corner]} {
                dict set sums $corner 0.0
            }
            dict set sums $corner [expr {[dict get $sums $corner] + $value}]
        }
        set shift {}
        set common 0.0
        foreach corner $corners {
            set value [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
            lappend shift $corner $value
            set common [expr {max($common, abs($value))}]
        }
        if {$common <= $tolerance / 2.0} {
            continue
        }
        if {$tree_nets eq ""} {
            set tree_nets [clock_tree_nets [$block findNet $clock] $corners $clock]
        }
        set pin [$gate findITerm CLK]
        set net [$pin getNet]
        set now [clock_pin_arrival [get_pins [$gate getName]/CLK] $corners $clock]
        set target {}
        foreach corner $corners {
            lappend target $corner [expr {[dict get $now $corner] - [dict get $shift $corner]}]
        }
        # The wire to a farther net adds to its arrival. The likeliest nets
        # are tried in turn, and the one whose registers then arrive
        # nearest the mean is kept.
        lassign [$gate getLocation] x y
        set ranked {}
        dict for {candidate times} $tree_nets {
            set driver [$candidate getFirstOutput]
            if {$candidate eq $net || ![clock_is_buffer [[$driver getInst] getMaster]]} {
                continue
            }
            lassign [[$driver getInst] getLocation] dx dy
            set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
            if {$distance <= $::gate_balance_radius} {
                lappend ranked [list [expr {[clock_off $times $target $corners] + 0.1 * $distance}] $candidate]
            }
        }
        set samples [lrange [dict get $port_behind $gate] 0 15]
        set best $net
        set best_off [clock_group_off $samples $mean $corners $clock]
        set before_off $best_off
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::gate_balance_tries - 1}]] {
            set candidate [lindex $entry 1]
            $pin disconnect
            $pin connect $candidate
            estimate_parasitics -placement
            set candidate_off [clock_group_off $samples $mean $corners $clock]
            if {$candidate_off < $best_off - 2.0} {
                set best $candidate
                set best_off $candidate_off
            }
        }
        $pin disconnect
        $pin connect $best
        if {$best ne $net} {
            incr gates_moved
        }
        estimate_parasitics -placement
        puts $out [format "gate %s common %.1f, from %s to %s, its port registers %.1f off the mean, %.1f before" \
            [$gate getName] $common [$net getName] [$best getName] $best_off $before_off]
    }
    if {$gates_moved > 0} {
        estimate_parasitics -placement
        set arrival [clock_register_arrivals $clock $corners]
        foreach corner $corners {
            dict set mean $corner [clock_mean_arrival $arrival $corner]
        }
    }

    # leaf nets: arrival of their registers, gate and place of their driver
    set leaves [dict create]
    dict for {inst times} $arrival {
        set net [[$inst findITerm CLK] getNet]
        dict lappend members $net $times
    }
    dict for {net list} $members {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![clock_is_buffer [[$driver getInst] getMaster]]} {
            continue
        }
        set times {}
        foreach corner $corners {
            set sum 0.0
            foreach entry $list {
                set sum [expr {$sum + [dict get $entry $corner]}]
            }
            lappend times $corner [expr {$sum / [llength $list]}]
        }
        dict set leaves $net [list $times [clock_gating_root $net] [clock_net_points $net]]
    }

    # and the nets above the leaves, under every gate that has a port
    # register off the mean: a register may also hang on a trunk that
    # arrives near the mean. On routed wires it may not, since the new
    # tap's wire is not timed and the trunk's slow edge needs a buffer.
    set roots [dict create]
    dict for {inst times} $arrival {
        if {$trunks && [dict exists $port_names [string map {\\ ""} [$inst getName]]]
                && [clock_off $times $mean $corners] > $tolerance} {
            dict set roots [clock_gating_root [[$inst findITerm CLK] getNet]] 1
        }
    }
    foreach root [dict keys $roots] {
        dict for {net times} [clock_tree_nets $root $corners $clock] {
            set driver [$net getFirstOutput]
            if {![dict exists $leaves $net] && $driver ne "NULL" && [clock_is_buffer [[$driver getInst] getMaster]]} {
                dict set leaves $net [list $times $root [clock_net_points $net]]
            }
        }
    }

    puts $out "# mean: $mean"
    puts $out "# register before_off after_off from_net to_net"
    set count 0
    set moved 0
    set worst_after 0.0
    set taken [dict create]
    set moves {}
    dict for {inst times} $arrival {
        if {![dict exists $port_names [string map {\\ ""} [$inst getName]]]} {
            continue
        }
        incr count
        set off [clock_off $times $mean $corners]
        if {$off <= $tolerance} {
            set worst_after [expr {max($worst_after, $off)}]
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set gate [clock_gating_root $net]
        lassign [$inst getLocation] x y
        set best $net
        set best_off $off
        dict for {leaf entry} $leaves {
            lassign $entry leaf_times leaf_gate leaf_points
            if {$leaf_gate ne $gate
                    || ([dict exists $taken $leaf] && [dict get $taken $leaf] >= $::port_balance_leaf_extra)} {
                continue
            }
            set distance inf
            foreach point $leaf_points {
                lassign $point leaf_x leaf_y
                set distance [expr {min($distance, abs($leaf_x - $x) + abs($leaf_y - $y))}]
            }
            set distance [ord::dbu_to_microns $distance]
            if {$distance > $radius} {
                continue
            }
            set leaf_off [expr {[clock_off $leaf_times $mean $corners] + 0.1 * $distance}]
            if {$leaf_off < $best_off} {
                set best $leaf
                set best_off $leaf_off
            }
        }
        if {$best ne $net} {
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect $best
            dict incr taken $best
            incr moved
            lappend moves [list $inst $net $off]
        }
        set worst_after [expr {max($worst_after, $best_off)}]
        puts $out [format "%s %.1f %.1f %s %s" [$inst getName] $off $best_off [$net getName] [$best getName]]
    }

    # A move that the estimate then shows worse is taken back
    set taken_back 0
    if {$moved > 0} {
        estimate_parasitics -placement
        foreach move $moves {
            lassign $move inst net off
            set times [clock_pin_arrival [get_pins [$inst getName]/CLK] $corners $clock]
            if {[clock_off $times $mean $corners] > $off} {
                set iterm [$inst findITerm CLK]
                $iterm disconnect
                $iterm connect $net
                incr taken_back
            }
        }
        if {$taken_back > 0} {
            estimate_parasitics -placement
        }
    }
    set moved [expr {$moved - $taken_back}]

    puts $out [format "# %d port registers, %d gates and %d registers moved (%d taken back), worst expected after %.1f ps" \
        $count $gates_moved $moved $taken_back $worst_after]
    close $out
    puts [format "clocks: %d port registers of %s, %d gates and %d registers moved, worst expected off the mean %.1f ps" \
        $count $clock $gates_moved $moved $worst_after]
}

# Port registers of a clock and how far each arrives from the mean, for
# the reports of later stages
proc report_port_skew {clock corners report} {
    set port_names [port_register_names [clock_port_names $clock]]
    set arrival [clock_register_arrivals $clock $corners]
    set out [open $report w]
    set worst_all 0.0
    foreach corner $corners {
        set mean [clock_mean_arrival $arrival $corner]
        set worst 0.0
        set worst_name ""
        dict for {inst times} $arrival {
            if {![dict exists $port_names [string map {\\ ""} [$inst getName]]]} {
                continue
            }
            set off [expr {abs([dict get $times $corner] - $mean)}]
            if {$off > $worst} {
                set worst $off
                set worst_name [$inst getName]
            }
        }
        set line [format "port_skew %s %s mean %.1f worst %.1f %s" $clock $corner $mean $worst $worst_name]
        puts $out $line
        puts $line
        set worst_all [expr {max($worst_all, $worst)}]
    }
    close $out
    return $worst_all
}

# --------------------------------------------------------------------------
# Registers on trunk nets
# --------------------------------------------------------------------------

# A net of the tree that also drives tree buffers is a trunk. A register
# that the balance hangs there sees the trunk's slow edge at the end of its
# long wire, over the clock pin slew limit at typical.
proc clock_net_is_trunk {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_is_buffer [[$iterm getInst] getMaster]]} {
            return 1
        }
    }
    return 0
}

proc clock_trunk_registers {clock} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![clock_is_register [$inst getMaster]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [clock_net_is_trunk $net] && [scan_clock_root $net] eq $clock} {
            lappend found $inst
        }
    }
    return $found
}

# Registers clocked through tree buffers from a net
proc clock_subtree_registers {net} {
    set registers {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[clock_is_register [$inst getMaster]]} {
                    lappend registers $inst
                } elseif {[clock_is_buffer [$inst getMaster]]} {
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $registers
}

# Offset from the mean of a register, and the worst of it and of the port
# registers among others: {worst own}
proc clock_worst_off {inst others port_names mean corners clock} {
    set own [clock_off [clock_pin_arrival [get_pins [$inst getName]/CLK] $corners $clock] $mean $corners]
    set off $own
    foreach other $others {
        if {$other ne $inst && [dict exists $port_names [string map {\\ ""} [$other getName]]]} {
            set times [clock_pin_arrival [get_pins [$other getName]/CLK] $corners $clock]
            set off [expr {max($off, [clock_off $times $mean $corners])}]
        }
    }
    return [list $off $own]
}

# Each register on a trunk gets a buffer of its own beside its clock pin.
# The buffer's input takes the trunk at the register's routed tap, so its
# arrival there is the extracted one, and the buffer's delay comes on top.
# Behind the trunk's slow edge that delay is 60 ps or more at the slow
# corner for a standard-threshold buffer. Each flavour of the buffer is
# tried, with the trunk's driver at its own size and at the larger tree
# buffers, which make the trunk earlier and its edge faster. The choice
# that puts the register and the port registers below the trunk nearest
# the mean is kept. Run on extracted parasitics, ahead of any other change
# to the tree, since a new tap has no extracted wire.
proc buffer_trunk_registers {clock corners buffer_cells driver_cells report} {
    set registers [clock_trunk_registers $clock]
    set out [open $report w]
    puts $out "# registers of $clock on trunk nets, ps off the mean"
    if {[llength $registers] == 0} {
        puts $out "# none"
        close $out
        return 0
    }
    set port_names [port_register_names [clock_port_names $clock]]
    set arrival [clock_register_arrivals $clock $corners]
    foreach corner $corners {
        dict set mean $corner [clock_mean_arrival $arrival $corner]
    }
    puts $out "# mean: $mean"
    puts $out "# register trunk driver buffer worst, then the register's offset at each corner on the trunk and behind the buffer"
    set db [ord::get_db]
    foreach inst $registers {
        set trunk [[$inst findITerm CLK] getNet]
        set before [dict get $arrival $inst]
        set driver [[$trunk getFirstOutput] getInst]
        set driver_was [[$driver getMaster] getName]
        set others [clock_subtree_registers $trunk]
        set name [string map {. _ \\ "" [ _ ] _ $ _} [$inst getName]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell [lindex $buffer_cells 0] -load_pins [get_pins [$inst getName]/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${name}_clkbuf -net_name ${name}_clk
        set buffer [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]

        # The trunk's driver keeps its size unless a larger one gains, and
        # between equal worst offsets the register's own decides
        set best {}
        set best_off inf
        set best_own inf
        foreach driver_cell [lsort -unique [concat [list $driver_was] $driver_cells]] {
            $driver swapMaster [$db findMaster $driver_cell]
            set gain [expr {$driver_cell eq $driver_was ? 0.0 : 2.0}]
            foreach cell $buffer_cells {
                $buffer swapMaster [$db findMaster $cell]
                lassign [clock_worst_off $inst $others $port_names $mean $corners $clock] off own
                puts $out [format "  %s tried %s %s: worst %.1f, own %.1f" [$inst getName] $driver_cell $cell $off $own]
                if {$off < $best_off - $gain - 0.5 || ($off < $best_off + 0.5 - $gain && $own < $best_own - $gain)} {
                    set best [list $driver_cell $cell]
                    set best_off $off
                    set best_own $own
                }
            }
        }
        lassign $best driver_cell cell
        $driver swapMaster [$db findMaster $driver_cell]
        $buffer swapMaster [$db findMaster $cell]
        set after [clock_pin_arrival [get_pins [$inst getName]/CLK] $corners $clock]

        set line [format "%s %s %s %s %.1f" [$inst getName] [$trunk getName] $driver_cell $cell $best_off]
        foreach corner $corners {
            append line [format " %s %+.1f %+.1f" $corner \
                [expr {[dict get $before $corner] - [dict get $mean $corner]}] \
                [expr {[dict get $after $corner] - [dict get $mean $corner]}]]
        }
        puts $out $line
        puts [format "clocks: %s behind its own %s on the trunk %s (driver %s, was %s), %.1f ps off the mean" \
            [$inst getName] $cell [$trunk getName] $driver_cell $driver_was $best_off]
    }
    close $out
    return [llength $registers]
}

# --------------------------------------------------------------------------
# Shift mode
# --------------------------------------------------------------------------

# In shift both clock pins take one tester clock, and chain 0 passes from
# the ring_clk registers to the clk registers on the same edge. The ring_clk
# tree, far smaller, would arrive a quarter of a nanosecond early, so
# buffers go in at its root, one at a time, while each brings its registers
# nearer the mean arrival of the other clock at every corner. A buffer that
# does not is taken out again.
proc clock_match_insertion {clock reference corners buffer_cell report} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock] getNet]
    set target [dict create]
    set reference_arrival [clock_register_arrivals $reference $corners]
    foreach corner $corners {
        dict set target $corner [clock_mean_arrival $reference_arrival $corner]
    }
    set out [open $report w]
    puts $out "# mean arrival of $clock against that of $reference, ps"
    puts $out "# $reference: $target"

    set added 0
    set best_off [clock_insertion_off $clock $corners $target $out $added]
    while {1} {
        set load [[lindex [$root getITerms] 0] getInst]
        lassign [$load getLocation] x y
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [$root getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
        set buffer [[lindex [$root getITerms] 0] getInst]
        estimate_parasitics -placement
        set off [clock_insertion_off $clock $corners $target $out [expr {$added + 1}]]
        if {$off >= $best_off} {
            clock_remove_root_buffer $buffer
            estimate_parasitics -placement
            break
        }
        set best_off $off
        incr added
    }
    puts $out [format "# %d buffers added, %.1f ps off at the worst corner" $added $best_off]
    close $out
    puts [format "clocks: %d buffers at the root of %s, %.1f ps off the mean arrival of %s" \
        $added $clock $best_off $reference]
    return $best_off
}

# Worst distance over the corners between a clock's mean register arrival
# and the target, written to the report with each corner's
proc clock_insertion_off {clock corners target out added} {
    set arrival [clock_register_arrivals $clock $corners]
    set off 0.0
    set line "$added buffers:"
    foreach corner $corners {
        set gap [expr {[clock_mean_arrival $arrival $corner] - [dict get $target $corner]}]
        append line [format " %s %+.1f" $corner $gap]
        set off [expr {max($off, abs($gap))}]
    }
    puts $out $line
    return $off
}

# Loads of a buffer back on its input net, and the buffer taken out
proc clock_remove_root_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# A later read_sdc keeps the exceptions of an earlier one, so the
# functional crossing exceptions are taken back before the shift
# constraints are read.
proc read_shift_sdc {} {
    set sdc constraints/ame_shift.sdc
    if {[info exists ::env(AME_SHIFT_SDC)] && $::env(AME_SHIFT_SDC) ne ""} {
        set sdc $::env(AME_SHIFT_SDC)
    }
    unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks clk]
    unset_path_exceptions -from [get_clocks clk] -to [get_clocks ring_clk]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
