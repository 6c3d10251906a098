# ==========================================================================
# settings.tcl
# Flow settings of ame, by stage
# ==========================================================================

# --------------------------------------------------------------------------
# Run environment
# --------------------------------------------------------------------------

foreach {name default} {
    AME_BUILD    build/flow
    AME_THREADS  8
    AME_NETLIST  build/flow/1_synth.v
    AME_SDC      constraints/ame_func.sdc
} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        set ::env($name) $default
    }
}
set build_dir         $::env(AME_BUILD)
file mkdir $build_dir
file mkdir $build_dir/reports
set_thread_count $::env(AME_THREADS)

set flow_dir          [file dirname [file normalize [info script]]]
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set python_exe        python3

set top_module        ame

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags           {R L SL}
set vt_suffix         {_(R|L|SL)$}
set macro_cells       {fakeram_256x128 fakeram7_256x32}

set cell_lefs         {}
foreach vt $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
    lappend cell_lefs $platform_dir/lef/$macro.lef
}

# Liberty files of one corner (SS or FF) for every threshold flavour
proc corner_libs {corner} {
    set lib_dir $::platform_dir/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::macro_cells {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

# Timing at SS alone up to placement, SS and FF from the clock tree on
proc read_libraries {corners} {
    if {[llength $corners] == 1} {
        foreach file [corner_libs [lindex $corners 0]] {
            read_liberty $file
        }
        return
    }
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
        foreach file [corner_libs $corner] {
            read_liberty -corner [string tolower $corner] $file
        }
    }
}

# Cells that the repairs may not pick: the platform's thin and odd cells,
# flops without a scan twin, and scan cells other than SDFH.
set dont_use_cells    {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* ICG*
}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The core is sized from the scan netlist: 53% utilization at 1.4:1 once
# repair, tree and hold cells have added their share. Once the outline is
# frozen, core_rows and core_sites fix it.
set core_utilization  0.53
set core_aspect       1.4
set area_growth       1.10
set core_rows         601
set core_sites        4209
set site_name         asap7sc7p5t
set core_margin       1.08

# Macro row along the north edge
set macro_halo        1.08
set macro_pin_layer   M4
set pair_channel_min  14.0
set field_channel     7.02
set edge_strip        10.8

# Placement guides by instance prefix. The register file and its lanes
# are guided to the centre, and the rest of the fit unit, unguided, fills
# the band around them.
set unit_prefixes     {
    pt_west  u_pt_west
    pt_east  u_pt_east
    search   u_search
    warp     u_warp
    result   u_result
    regfile  u_fit.u_regfile
    lanes    u_fit.u_sums
}
set guide_density     0.55
set unit_density_max  0.70

# Pins
set pin_layer_ns      M5
set pin_layer_ew      M4
set pin_layer_pt      M6

# Routing
set signal_layers     M2-M7
set clock_layers      M4-M7
set top_signal_layer  M7

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set pdn_rail_width    0.018
set pdn_m5_width      0.216
set pdn_m5_pitch      2.7
set pdn_m6_width      0.288
set pdn_m6_pitch      5.4
set pdn_m7_width      0.544
set pdn_m7_pitch      5.4
set pdn_sram_m5_width 0.12
set pdn_sram_m5_pitch 2.7
set pdn_v6_cut_pitch  0.078

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_chains       16
set lockup_cell       DLLx1_ASAP7_75t_R
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_enable_port  scan_en
set scan_lead_clock   ring_clk
set scan_sync_first   {[./]u_sync[^./]*[./]meta\y}
set scan_reset_register {\$_SDFF(C?E)?_}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density     0.60
set pt_repeater_cell  BUFx4_ASAP7_75t_R
set setup_margin      0.0
set worst_path_count  20

# --------------------------------------------------------------------------
# Clock tree, routing and finishing
# --------------------------------------------------------------------------

set cts_buffer        BUFx12_ASAP7_75t_R
set cts_buffers       {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set timing_corners    {ss ff}

# Port registers are held this close to the mean clock arrival (ps) after
# the tree, and within the ECO's bound on extracted wires; the
# specification's limit is 5% of the period. A register further off moves
# to a net of the tree within the radius (um).
set port_skew_target  10
set port_balance_radius 60
set port_balance_leaf_extra 4

# A clock gate whose registers are all port registers, and arrive off the
# mean in common, tries the likeliest nets of the tree within this radius
# (um) and keeps the best
set gate_balance_radius 150
set gate_balance_tries 6

set hold_margin       10
set route_adjustment  0.25
set antenna_passes    5
set route_iterations  64

# ECO on extracted parasitics: slack to reach (ps), and the cut
# resistances of the platform's RC table (ohm). The port registers' bound
# leaves 5 ps of the specification's 45 ps, since the flow's extraction
# reads port skew within 1 ps of sign-off's.
set eco_setup_margin  5

# Added to the clk input budgets in every layout stage (constraints,
# port budgets). The timing models read those inputs 11 to 18 ps worse
# than sign-off at SS in run r04.
set ::input_margin_ps 25
set eco_hold_margin   5
set eco_port_skew     40
set eco_rounds        3
set eco_hold_cell     BUFx2_ASAP7_75t_R

# A register on a trunk net gets a buffer of one of these flavours, and
# the trunk's driver may grow to one of these sizes
set trunk_register_buffers {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
set trunk_driver_cells     {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

set via_resistance    {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2}

set gds_files         {}
foreach vt $vt_tags {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# Fill of every threshold flavour, since a row takes the implant of its cells
set fill_cells        {}
foreach vt $vt_tags {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
