# ==========================================================================
# synth.tcl
# gatesyn script: ame at the slow corner
# ==========================================================================

set top       ame
set list_file $::env(AME_RTL_LIST)
set sdc_file  $::env(AME_SDC)
set netlist   $::env(AME_NETLIST)
set reports   $::env(AME_SYNTH_DIR)
set platform  $::env(AME_PLATFORM_DIR)

set_thread_count $::env(AME_THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The Makefile lists the slow-corner Liberty files with LVT first, which sets
# the units and gives the flops, then SLVT and RVT logic and the SRAM views.
foreach library $::env(AME_LIBS) {
    read_liberty $library
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# Every flop must have a scan twin of the same polarity (DFFHQNx1-3 to
# SDFHx1-3). Scan flops, lockup latches and further clock gates are added
# after synthesis, so only the instantiated ICGx1 stays in use. The x1p and
# xp sizes are barred as in the platform, to ease pin access.
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_L

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

set sources {}
set handle [open $list_file r]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $handle
read_rtl -top $top -ignore_assertions $sources

# Units stay apart in the report and in cell names, built in place.
set units {}
foreach source $sources {
    set module [file rootname [file tail $source]]
    if {$module in {ame_input ame_search ame_fit ame_warp ame_result ame_mem
                    ame_passthru ame_ring ame_cfg}} {
        lappend units $module
    }
}
if {[llength $units]} {
    set_keep_hierarchy -in_place $units
}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

# Registers keep their names and polarity, and none is joined or dropped as
# constant, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file
synthesize -effort $::env(AME_SYNTH_EFFORT) -stages $reports/stages

report_results           > $reports/results.txt
report_cell_usage        > $reports/cells_by_unit.txt
report_cell_usage -flat  > $reports/cells.txt
report_estimate          > $reports/estimate.txt
report_checks -path_count 4 > $reports/paths.txt
write_netlist -flat -paths $netlist

# --------------------------------------------------------------------------
# Cells and area by unit
# --------------------------------------------------------------------------

# Standard cells and their area for each kept unit, the SRAM macros apart;
# the two pass-through stages are one unit.
set handle [open $reports/cells_by_unit.txt r]
set usage [split [read $handle] "\n"]
close $handle

set unit_cells {}
set unit_area  {}
set unit ""
foreach line $usage {
    if {[string match "=== design hierarchy*" $line]} break
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        set unit [regsub {\$[0-9]+$} $module ""]
        continue
    }
    if {$unit eq "" || ![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_\S+)$} $line -> count area cell]} continue
    dict incr unit_cells $unit $count
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

set handle [open $reports/units.txt w]
puts $handle [format "%-14s %8s %12s %7s" unit cells area_um2 share]
set total_cells 0
set total_area  0.0
foreach unit [dict keys $unit_cells] {
    incr total_cells [dict get $unit_cells $unit]
    set total_area [expr {$total_area + [dict get $unit_area $unit]}]
}
foreach unit [lsort [dict keys $unit_cells]] {
    puts $handle [format "%-14s %8d %12.1f %6.1f%%" $unit [dict get $unit_cells $unit] \
        [dict get $unit_area $unit] [expr {100.0 * [dict get $unit_cells $unit] / $total_cells}]]
}
puts $handle [format "%-14s %8d %12.1f" total $total_cells $total_area]
close $handle
