# ==========================================================================
# 7_clock_report.tcl
# Clock arrival and skew by register group, one corner
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

proc stop {message} {
    puts "clock_report: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner   [string toupper [setting AME_CORNER ""]]
set database [setting AME_DB $build_dir/6_final.odb]
set spef     [setting AME_SPEF ""]
set report   [setting AME_CLOCK_REPORT $build_dir/reports/clock_$corner.rpt]
if {$corner ni {SS TT FF}} {
    stop "AME_CORNER must be SS, TT or FF, not '$corner'"
}
file mkdir [file dirname $report]

# --------------------------------------------------------------------------
# Design, parasitics and constraints
# --------------------------------------------------------------------------

read_libraries [list $corner]
read_db $database

# Without a SPEF the routed wires are extracted here, with the cut
# resistances of the platform's RC table as in the final stage. Timing
# takes the extraction only through a SPEF file.
if {$spef ne ""} {
    read_spef $spef
    set parasitics $spef
} else {
    foreach {layer ohms} $via_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics [file rootname $report].spef
    write_spef $parasitics
    read_spef $parasitics
}

set ::clock_tree_built 1
read_sdc $::env(AME_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Clock pins and their groups
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
if {[llength $clocks] == 0} {
    stop "no clocks in $::env(AME_SDC)"
}

# SRAM clock pins
set sram_pins [dict create]
foreach pin [get_pins -quiet u_mem.u_*.u_macro/clk] {
    dict set sram_pins [get_full_name $pin] 1
}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
if {[dict size $sram_pins] != $macros} {
    stop "[dict size $sram_pins] SRAM clock pins match u_mem.u_*.u_macro/clk, but the block has $macros macros"
}

# Port registers: an end of a path from an input, or a start of a path to
# an output. Clock ports are left out, and scan_en, which is held by case
# analysis. Registers reached only from scan_in or scan_out, the ends of the
# chains, form a group of their own.
set skip_ports [list $scan_enable_port]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skip_ports [get_full_name $source]
    }
}
foreach kind {port scan} {
    set inputs($kind) {}
    set outputs($kind) {}
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skip_ports} {
        continue
    }
    set kind port
    if {[string match $scan_in_port* $name] || [string match $scan_out_port* $name]} {
        set kind scan
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs($kind) $port
    } else {
        lappend outputs($kind) $port
    }
}
foreach kind {port scan} {
    set registers($kind) [dict create]
    set pins {}
    if {[llength $inputs($kind)] > 0} {
        lappend pins {*}[get_fanout -from $inputs($kind) -endpoints_only -flat]
    }
    if {[llength $outputs($kind)] > 0} {
        lappend pins {*}[get_fanin -to $outputs($kind) -startpoints_only -flat]
    }
    foreach pin $pins {
        if {![get_property $pin is_port]} {
            dict set registers($kind) [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}

set latch_pins [dict create]
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latch_pins [get_full_name $pin] 1
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        stop "clock [get_name $clock] is ideal"
    }
}

# Drivers without parasitics, listed one pin a line
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
set counted ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set counted $count
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
        continue
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
        dict set unannotated [string map {\\ ""} $pin] 1
    } elseif {[string trim $line] ne ""} {
        stop "unexpected line in the parasitics annotation report: $line"
    }
}
if {$counted eq "" || $counted < [dict size $unannotated]} {
    stop "the parasitics annotation report could not be read"
}

# Every clock pin hangs on a leaf of a built tree: its net is driven by a
# buffer or an inverter, and every net back to the clock port is annotated.
proc tree_cell {master} {
    global tree_cells
    if {![dict exists $tree_cells $master]} {
        set cell [get_lib_cells -quiet */$master]
        dict set tree_cells $master [expr {[llength $cell] == 1
            && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return [dict get $tree_cells $master]
}
set tree_cells [dict create]

proc tree_nets_annotated {net} {
    global checked_nets unannotated
    if {$net eq "NULL"} {
        return 1
    }
    set name [$net getName]
    if {[dict exists $checked_nets $name]} {
        return [dict get $checked_nets $name]
    }
    set result 1
    foreach bterm [$net getBTerms] {
        if {[dict exists $unannotated [$bterm getName]]} {
            set result 0
        }
    }
    set driver [$net getFirstOutput]
    if {$result && $driver ne "NULL"} {
        set cell [$driver getInst]
        if {[dict exists $unannotated "[$cell getName]/[[$driver getMTerm] getName]"]} {
            set result 0
        }

        # on to the input that carries the clock
        foreach iterm [$cell getITerms] {
            if {$result && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                    && [llength [get_property [get_pins "[get_full_name [get_cells [$cell getName]]]/[[$iterm getMTerm] getName]"] clocks]] > 0} {
                set result [tree_nets_annotated [$iterm getNet]]
            }
        }
    }
    dict set checked_nets $name $result
    return $result
}
set checked_nets [dict create]

set problems [dict create]
proc problem {kind pin} {
    global problems
    dict lappend problems $kind $pin
}

set members [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1} {
        problem "clock pins with [llength $pin_clocks] clocks" $name
        continue
    }
    set clock [get_name $pin_clocks]

    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
            || $early <= 0.0 || $late <= 0.0} {
        problem "clock pins with an ideal or zero arrival" $name
        continue
    }

    set iterm [$block findITerm [string map {\\ ""} $name]]
    if {$iterm eq "NULL"} {
        stop "no pin $name in the database"
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![tree_cell [[[$driver getInst] getMaster] getName]]} {
        problem "clock pins not driven by a tree buffer" $name
        continue
    }
    if {![tree_nets_annotated $net]} {
        problem "clock pins behind a net without parasitics" $name
        continue
    }

    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $sram_pins $name]} {
        set group sram
    } elseif {[dict exists $registers(port) $instance]} {
        set group port
    } elseif {[dict exists $registers(scan) $instance]} {
        set group scan
    } else {
        set group other
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict lappend members $clock $group [list $arrival $name [dict exists $latch_pins $name]]
}

puts "clock_report: [dict size $checked_nets] clock nets traced, [dict size $unannotated] drivers without parasitics in the design"
if {[dict size $problems] > 0} {
    dict for {kind pins} $problems {
        puts [format "clock_report: %d %s, such as %s" [llength $pins] $kind [lindex $pins 0]]
    }
    stop "no built tree in $database"
}

# --------------------------------------------------------------------------
# Arrival by group
# --------------------------------------------------------------------------

# The arrival of a pin is the midpoint of its early and late rise arrival.
# A clock's mean counts its flops and SRAMs, not the lockup latch, as the
# port budgets do.
set out [open $report w]
puts $out "# clock arrival by group, ps, midpoint of early and late rise arrival"
puts $out "corner $corner"
puts $out "database $database"
puts $out "parasitics $parasitics"
puts $out "constraints $::env(AME_SDC)"

foreach clock $clocks {
    if {![dict exists $members $clock]} {
        stop "no clock pins of $clock"
    }
    set sum 0.0
    set count 0
    foreach {group entry} [dict get $members $clock] {
        lassign $entry arrival name latch
        if {!$latch} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    set mean [expr {$sum / $count}]
    set budget_mean [mean_clock_arrival $clock]
    if {abs($mean - $budget_mean) > 0.5} {
        stop [format "mean arrival of %s is %.2f ps over its flops and SRAMs, but %.2f ps for the port budgets" \
            $clock $mean $budget_mean]
    }
    puts $out [format "clock %s period %.3f mean %.3f budget_mean %.3f" \
        $clock [get_property [get_clocks $clock] period] $mean $budget_mean]

    foreach group {sram port scan other all} {
        set pins 0
        set sum 0.0
        set low inf
        set high -inf
        set off 0.0
        set off_pin -
        foreach {member entry} [dict get $members $clock] {
            if {$group ne "all" && $member ne $group} {
                continue
            }
            lassign $entry arrival name
            incr pins
            set sum [expr {$sum + $arrival}]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            if {abs($arrival - $budget_mean) >= $off} {
                set off [expr {abs($arrival - $budget_mean)}]
                set off_pin $name
            }
        }
        if {$pins == 0} {
            # SRAMs hang on clk alone, and a chain end may be a port register
            if {$group eq "scan" || ($group eq "sram" && $clock ne "clk")} {
                continue
            }
            stop "no $group clock pins of $clock"
        }
        puts $out [format "group %s %s pins %d min %.3f mean %.3f max %.3f skew %.3f off_mean %.3f at %s" \
            $clock $group $pins $low [expr {$sum / $pins}] $high [expr {$high - $low}] $off $off_pin]
    }
}
puts $out "end"
close $out
puts "clock_report: $corner written to $report"
