# ==========================================================================
# port_slacks.tcl
# Reads one SDC on the final netlist, writes port slacks
# ==========================================================================

set sdc_file $::env(AME_CHECK_SDC)
set out [open $::env(AME_CHECK_OUT) w]

foreach library $::env(AME_CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(AME_CHECK_NETLIST)
link_design ame
read_spef $::env(AME_CHECK_SPEF)

# The sign-off files need the helper's settings; a hand-off file is read
# with none, as an integrator would read it.
if {$::env(AME_CHECK_SIGNOFF)} {
    set ::clock_tree_built 1
    set ::input_margin_ps 0
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Every message of read_sdc is kept, and every file that it sources
set ::sourced {}
trace add execution source enter {apply {{command operation} { lappend ::sourced [lindex $command end] }}}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
trace remove execution source enter {apply {{command operation} { lappend ::sourced [lindex $command end] }}}

puts $out [list read_sdc [expr {$failed ? "failed" : "done"}] $message]
foreach line [split [string trimright $text \n] \n] {
    if {$line ne ""} {
        puts $out [list message $line]
    }
}
foreach file $::sourced {
    puts $out [list sourced $file]
}

# --------------------------------------------------------------------------
# References and slacks
# --------------------------------------------------------------------------

# The registers that the budgets count from, as the constraints were read.
# This version of the timer crashes on an arrival asked for before the
# first timing update.
if {!$failed} {
    sta::redirect_string_begin
    report_wns
    sta::redirect_string_end
    set written $::env(AME_CHECK_OUT).sdc
    write_sdc $written
    set channel [open $written]
    set text [read $channel]
    close $channel
    set pattern {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]}
    set references [dict create]
    set port_clocks [dict create]
    foreach {match clock name} [regexp -all -inline -line -- $pattern $text] {
        dict set references $clock $name 1
    }
    set pattern {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$}
    foreach {match clock name} [regexp -all -inline -line -- $pattern $text] {
        dict set port_clocks $name $clock
    }
    dict for {name clock} $port_clocks {
        puts $out [list port_clock $name $clock]
    }
    dict for {clock names} $references {
        foreach name [dict keys $names] {
            set pin [get_pins $name]
            puts $out [list reference $clock $name \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
    }
}

# A port held by case analysis has no paths, and its own slack figure
# means nothing.
if {!$failed} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            puts $out [list clock_port [get_full_name $source]]
        }
    }
    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set name [get_full_name $pin]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            puts $out [list constant $name]
            continue
        }
        puts $out [list port $name [sta::pin_direction $pin] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    $pins finish
}
puts $out end
close $out
