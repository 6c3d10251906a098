# ==========================================================================
# pdn.tcl
# Power grid: rails, M5 to M7 straps, SRAM grids
# ==========================================================================

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# M7 straps are the block's supply pins, where the top's M8 lands.
# M8 and M9 stay empty. Each net has a strap every 5.4 um, VSS from a
# quarter pitch inside the core and VDD half a pitch after it (2.43 and
# 5.13 um from the die's west edge), and the top's feed points are taken
# from these positions.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width \
    -pitch $pdn_m5_pitch -offset [expr {$pdn_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width \
    -pitch $pdn_m6_pitch -offset [expr {$pdn_m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width \
    -pitch $pdn_m7_pitch -offset [expr {$pdn_m7_pitch / 4}] -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 break the V6 cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $pdn_v6_cut_pitch $pdn_v6_cut_pitch]

# --------------------------------------------------------------------------
# SRAM grids
# --------------------------------------------------------------------------

# M5 straps across each SRAM's M4 supply stripes, joined to the core grid's
# M6. The grid's halo is half the row halo, so that the core straps still
# reach the last rail below each SRAM.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
    -orient {R0 MY MX R180} -halo [list [expr {$macro_halo / 2}] [expr {$macro_halo / 2}]]
add_pdn_stripe -grid sram -layer M5 -width $pdn_sram_m5_width \
    -pitch $pdn_sram_m5_pitch -offset [expr {$pdn_sram_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
