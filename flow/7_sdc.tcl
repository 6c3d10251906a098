# ==========================================================================
# 7_sdc.tcl
# Hand-off constraints of one mode, reference resolved
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# The routed database of the release that the views describe
set database $build_dir/6_final.odb
if {[info exists ::env(AME_DB)] && $::env(AME_DB) ne ""} {
    set database $::env(AME_DB)
}

set views    $::env(AME_VIEWS)
set mode     $::env(AME_MODE)
set corners  $::env(AME_CORNERS)
set clocks   {clk ring_clk}
set sdc_file constraints/ame_$mode.sdc

proc stop {message} {
    puts "sdc: $message"
    exit 1
}

foreach corner $corners {
    if {$corner ni {SS TT FF}} {
        stop "AME_CORNERS must hold SS, TT or FF, not '$corner'"
    }
}
if {![llength $corners]} {
    stop "AME_CORNERS is empty"
}

# --------------------------------------------------------------------------
# Design and sign-off constraints
# --------------------------------------------------------------------------

read_libraries $corners
read_db $database
if {[llength $corners] == 1} {
    read_spef $views/ame.spef
} else {
    foreach corner $corners {
        read_spef -corner [string tolower $corner] $views/ame.spef
    }
}

# Budgets as the specification gives them, on the built tree
set ::input_margin_ps 0
set ::clock_tree_built 1
read_sdc $sdc_file

proc reference_pin {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        stop "at_mean_arrival $clock gave '$words', without a reference pin"
    }
    return [get_full_name [lindex $words $at+1]]
}

# --------------------------------------------------------------------------
# One corner: mean, own reference and every register's arrival
# --------------------------------------------------------------------------

# The arrival of a clock pin is the midpoint of its early and late rise
# arrival, as the budgets take it.
if {[llength $corners] == 1} {
    set arrival_file $views/arrival_${mode}_$corners.txt
    set out [open $arrival_file.new w]
    foreach clock $clocks {
        puts $out [list mean $clock [mean_clock_arrival $clock]]
        puts $out [list pick $clock [reference_pin $clock]]
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            puts $out [list pin $clock [get_full_name $pin] \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
    }
    close $out
    file rename -force $arrival_file.new $arrival_file
    puts "sdc: $corners arrivals written to $arrival_file"
    exit
}

# --------------------------------------------------------------------------
# Every corner: one reference for the file
# --------------------------------------------------------------------------

# Sign-off resolves each corner in a session of its own, and each finds
# another register. A file holds one pin, so it takes the register that
# at_mean_arrival finds nearest the mean at every corner at once. The
# corners' own sessions give the means and arrivals that judge it.
foreach corner $corners {
    set channel [open $views/arrival_${mode}_$corner.txt]
    while {[gets $channel line] >= 0} {
        switch -- [lindex $line 0] {
            mean {
                dict set means [lindex $line 1] $corner [lindex $line 2]
            }
            pick {
                dict set picks [lindex $line 1] $corner [lindex $line 2]
            }
            pin {
                lassign $line kind clock name early late
                dict set arrivals $clock $corner $name [expr {($early + $late) / 2.0}]
            }
            default {
                stop "unexpected line in arrival_${mode}_$corner.txt: $line"
            }
        }
    }
    close $channel
}

proc offset {clock corner pin} {
    global arrivals means
    if {![dict exists $arrivals $clock $corner $pin]} {
        stop "$pin is no rising-edge register of $clock at $corner"
    }
    expr {[dict get $arrivals $clock $corner $pin] - [dict get $means $clock $corner]}
}

foreach clock $clocks {
    set pin [reference_pin $clock]
    dict set references $clock $pin
    foreach corner $corners {
        set mean [dict get $means $clock $corner]
        set joint [mean_clock_arrival $clock [string tolower $corner]]
        if {abs($joint - $mean) > 0.01} {
            stop [format "%s mean at %s is %.3f ps with every corner loaded and %.3f ps alone" \
                $clock $corner $joint $mean]
        }
        # the views' budgets are to stay within 1 ps of sign-off's
        set off [offset $clock $corner $pin]
        if {abs($off) > 1.0} {
            stop [format "%s at %s arrives %.3f ps off the mean" $pin $corner $off]
        }
        dict set offsets $clock $corner $off
    }

    # The corners' own picks, judged at every corner, for the log
    foreach corner $corners {
        set own [dict get $picks $clock $corner]
        set figures [lmap other $corners { format %s%+.3f $other [offset $clock $other $own] }]
        puts "sdc: $clock own pick at $corner $own, off the mean by $figures ps"
    }
    set figures [lmap corner $corners { format %s%+.3f $corner [dict get $offsets $clock $corner] }]
    puts "sdc: $clock written $pin, off the mean by $figures ps"
}

# --------------------------------------------------------------------------
# Plain SDC
# --------------------------------------------------------------------------

# The sign-off files are rewritten command by command. Sourced files of
# the project are inlined, the helper and the variables that hold numbers
# or references go, and their values are written into the commands.
# Anything else that is not a plain SDC command stops the stage.
set numbers    [dict create input_margin_ps 0]
set collections {}
set reference_vars [dict create]

proc reference_text {clock} {
    global references
    return "-clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]"
}

proc reference_comment {} {
    global clocks corners means offsets
    set lines {
        "# The budgets count from the clock pin of the register nearest the mean"
        "# clock arrival at every corner, each corner timed in its own session."
        "# Mean arrival at the registers and that pin's offset from it, ps"
    }
    foreach clock $clocks {
        set line [format "# %-9s" $clock]
        foreach corner $corners {
            append line [format "  %s %7.2f (%+.2f)" $corner \
                [dict get $means $clock $corner] [dict get $offsets $clock $corner]]
        }
        lappend lines $line
    }
    return $lines
}

proc resolve {command file} {
    global numbers collections reference_vars
    set text $command

    # numbers and sums of numbers
    foreach {name value} $numbers {
        regsub -all [format {\$(::)?%s\y} $name] $text $value text
    }
    while {[regexp {\[expr \{([^\[\]\{\}]*)\}\]} $text whole body]} {
        if {![regexp {^[0-9.+\-*/ ()]+$} $body]} {
            stop "$file: cannot reduce \[expr {$body}\]"
        }
        set value [expr $body]
        if {$value == int($value)} {
            set value [expr {int($value)}]
        }
        set text [string map [list $whole $value] $text]
    }

    # what is left of variables must be collections or references
    foreach {match expand name} [regexp -all -inline {(\{\*\})?\$(?:::)?(\w+)} $text] {
        if {$expand ne "" && [dict exists $reference_vars $name]} {
            continue
        }
        if {$expand eq "" && $name in $collections} {
            continue
        }
        stop "$file: cannot write '$match' out in: $command"
    }
    if {[regexp {\yexpr\y|\yinfo\y|\yproc\y|\ysource\y|\yif\y} $text]} {
        stop "$file: not plain SDC: $text"
    }
    # the columns no longer line up once the pins are written in
    dict for {name clock} $reference_vars {
        if {[string first "{*}\$$name" $text] >= 0 && [string first \n $text] < 0} {
            set text [string map [list "{*}\$$name" [reference_text $clock]] $text]
            regsub -all { {2,}} $text { } text
        }
    }
    if {[string first "{*}" $text] >= 0} {
        stop "$file: not plain SDC: $text"
    }
    return $text
}

# {kind lines} items of one file; the banner goes, blocks of comments
# travel with the command below them
proc plain_sdc {file} {
    global numbers collections reference_vars
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel

    set items {}
    set comments {}
    set command ""
    set banner start
    foreach line $lines {
        if {$command eq ""} {
            if {$banner eq "start" && [regexp {^# ====} $line]} {
                set banner inside
                continue
            }
            if {$banner eq "inside"} {
                if {[regexp {^# ====} $line]} {
                    set banner done
                }
                continue
            }
            set banner done
            if {[regexp {^\s*#} $line]} {
                lappend comments $line
                continue
            }
            if {[string trim $line] eq ""} {
                if {[llength $comments]} {
                    lappend items [list comment $comments]
                    set comments {}
                }
                lappend items {blank {}}
                continue
            }
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set command [string trimright $command \n]
        set words [regexp -inline -all {\S+} $command]
        set head [lindex $words 0]

        if {$head eq "source"} {
            set sourced [lindex $words 1]
            if {$sourced eq "/opt/signoff/sdc.tcl"} {
                # the helper's side effect on the clocks is written out
            } elseif {[string match constraints/* $sourced]} {
                lappend items [list comment $comments] {*}[plain_sdc $sourced]
            } else {
                stop "$file sources $sourced"
            }
        } elseif {$head eq "set" && [regexp {^set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]$} $command -> name clock]} {
            if {![dict size $reference_vars]} {
                lappend items [list comment [reference_comment]]
            }
            dict set reference_vars $name $clock
        } elseif {$head eq "set" && [regexp {^set\s+(\S+)\s+([0-9.]+)$} $command -> name value]} {
            dict set numbers $name $value
        } elseif {$head eq "set" && [regexp {^set\s+(\w+)\s+\[(get|all)_} $command -> name]} {
            lappend collections $name
            lappend items [list comment $comments] [list command [list [resolve $command $file]]]
        } elseif {$head eq "if" && [regexp {^if \{!\[info exists (?:::)?(\w+)\]\}} $command -> name]
                  && [dict exists $numbers $name]} {
            # a default that the views set
        } elseif {[regexp {^(create|set|all|get|current|group|reset)_} $head]} {
            lappend items [list comment $comments] [list command [list [resolve $command $file]]]
        } else {
            stop "$file: not plain SDC: $command"
        }
        set comments {}
        set command ""
    }
    if {$command ne ""} {
        stop "$file ends inside a command"
    }
    if {[llength $comments]} {
        lappend items [list comment $comments]
    }
    return $items
}

set items [plain_sdc $sdc_file]
foreach kind {numbers reference_vars} {
    if {![dict size [set $kind]]} {
        stop "$sdc_file gave no $kind"
    }
}
if {[lsort [dict values $reference_vars]] ne [lsort $clocks]} {
    stop "$sdc_file takes references of [dict values $reference_vars], not of $clocks"
}

# The helper propagates every clock once the tree is built, so the
# file does so after its last clock.
set last [lindex [lsearch -all -regexp [lmap item $items { lindex $item 1 0 }] {^create_clock}] end]
if {$last eq ""} {
    stop "$sdc_file creates no clock"
}
set propagated [list {blank {}} \
    [list comment {"# The clock tree is built, so clock latencies are propagated."}] \
    [list command {"set_propagated_clock [all_clocks]"}]]
set items [linsert $items $last+1 {*}$propagated]

# --------------------------------------------------------------------------
# Hand-off file
# --------------------------------------------------------------------------

set channel [open $sdc_file]
set banner [lrange [split [read $channel] \n] 0 3]
close $channel
if {![regexp {^# (.+)$} [lindex $banner 2] -> title]} {
    stop "$sdc_file has no banner"
}

set rule "# [string repeat = 74]"
set output $views/ame_$mode.sdc
set out [open $output.new w]
puts $out $rule
puts $out "# ame_$mode.sdc"
puts $out "# $title for hand-off"
puts $out $rule
puts $out ""
puts $out "# Written by flow/7_sdc.tcl from $sdc_file, on the routed database"
puts $out "# $database and $views/ame.spef at [join [lrange $corners 0 end-1] {, }] and [lindex $corners end]."
puts $out "# Times are in ps and loads in fF, the units of the cell libraries."
set blank 0
foreach item $items {
    lassign $item kind lines
    if {$kind eq "blank"} {
        if {!$blank} {
            puts $out ""
        }
        set blank 1
    } elseif {[llength $lines]} {
        puts $out [join $lines \n]
        set blank 0
    }
}
close $out
file rename -force $output.new $output
puts "sdc: written $output"
