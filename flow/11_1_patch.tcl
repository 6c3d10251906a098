# ==========================================================================
# 11_1_patch.tcl
# Crossing patch connected, dead cells removed
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(AME_R15_START)
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
    puts "eco patch: $message"
    exit 1
}

# One line a cell (name, master, then pin and reference pairs) or a
# register input (cell, pin, reference). The patch names its cells and nets
# eco_*, as release 1.4's did, so they are renamed eco15_* here to keep
# them apart from that release's cells and nets.
set patch_cells {}
set patch_sinks {}
set handle [open $::env(AME_ECO_PATCH) r]
foreach line [split [read $handle] \n] {
    set line [regsub {^cell eco_} [string trim $line] {cell eco15_}]
    set words [split [regsub -all { net eco_} $line { net eco15_}]]
    switch [lindex $words 0] {
        cell {lappend patch_cells [lrange $words 1 end]}
        sink {lappend patch_sinks [lrange $words 1 end]}
        ""   {}
        default {fail "unread line $line"}
    }
}
close $handle

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# Cells that drive nothing before the patch, the spares among them, are
# not the patch's to sweep
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set idle_before [dict create]
foreach inst [$block getInsts] {
    if {[drives_nothing $inst]} {
        dict set idle_before [$inst getName] 1
    }
}

# Earlier repairs left their released cells dont_touch in the database.
# The patch lifts that while it edits, and gives it back to every cell and
# net that keeps it.
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_cells [$inst getName]
        $inst setDoNotTouch 0
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets [$net getName]
        $net setDoNotTouch 0
    }
}

# --------------------------------------------------------------------------
# New logic
# --------------------------------------------------------------------------

# A reference is a new net, a pin of a released register or macro, a port
# or a constant, each constant pin with a tie cell of its own
set ties {}
proc patch_net {kind value} {
    global block db ties
    switch $kind {
        net {
            set net [$block findNet $value]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $value]
            }
            return $net
        }
        pin {
            set split [string last / $value]
            set inst_name [string range $value 0 [expr {$split - 1}]]
            set pin_name [string range $value [expr {$split + 1}] end]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                fail "no cell $inst_name in the database"
            }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net eq "NULL"} {
                fail "$inst_name/$pin_name is not connected"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $value]
            if {$bterm eq "NULL"} {
                fail "no port $value"
            }
            return [$bterm getNet]
        }
        tie {
            set index [llength $ties]
            set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set tie [odb::dbInst_create $block $master eco15_tie_$index]
            set net [odb::dbNet_create $block eco15_tie_net_$index]
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
            lappend ties $tie
            return $net
        }
    }
    fail "unknown reference $kind $value"
}

set added {}
foreach cell $patch_cells {
    set pins [lassign $cell name master_name]
    if {[$block findInst $name] ne "NULL"} {
        fail "a cell named $name is already in the database"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach {pin kind value} $pins {
        [$inst findITerm $pin] connect [patch_net $kind $value]
    }
}

# Each changed register input leaves its released cone for the new one
foreach sink $patch_sinks {
    lassign $sink inst_name pin kind value
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no register $inst_name"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $kind $value]
}

# --------------------------------------------------------------------------
# Dead cells
# --------------------------------------------------------------------------

# Released cells that now drive nothing are removed, until none is left
set removed {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
        }
        if {[$master isSequential] || [dict exists $idle_before [$inst getName]]} {
            continue
        }
        if {[drives_nothing $inst]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    foreach inst $dead {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

set kept 0
foreach name $held_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
puts "eco patch: dont_touch given back to $kept of [llength $held_cells] cells and to the nets that remain"

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set new_cells [lsort [concat [lmap inst $added {$inst getName}] [lmap inst $ties {$inst getName}]]]
set handle [open $build_dir/reports/11_new_cells.txt w]
puts $handle [join $new_cells \n]
close $handle

# Nets whose pins changed, new nets among them, get their wires again
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend touched $name
    }
}
set handle [open $build_dir/reports/11_touched_nets.txt w]
puts $handle [join [lsort $touched] \n]
close $handle

set report [open $build_dir/reports/11_patch.txt w]
puts $report "register inputs changed: [llength $patch_sinks]"
puts $report "cells added: [llength $new_cells] ([llength $ties] tie cells)"
puts $report "cells removed: [llength $removed]"
puts $report "nets touched: [llength $touched]"
foreach name [lsort $removed] {
    puts $report "removed $name"
}
close $report

# The sign-off's frozen table lists the removed cells, which it would count
# as moved. Written here, and compared with the committed copy by make.
set handle [open $build_dir/frozen_except.toml w]
puts $handle "# Cells of release 1.4's layout that the crossing patch removes"
puts $handle "# Generated by flow/11_1_patch.tcl; make crossing-except compares it with the build"
puts $handle ""
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach name [lsort $removed] {
    puts $handle "    \"$name\","
}
puts $handle "\]"
close $handle
puts "eco patch: [llength $patch_sinks] register inputs changed, [llength $new_cells] cells added,\
    [llength $removed] removed, [llength $touched] nets touched"

write_db $build_dir/11_1_patch.odb
write_def $build_dir/11_1_patch.def
