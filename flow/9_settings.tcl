# ==========================================================================
# 9_settings.tcl
# Spare cell settings of release 1.3
# ==========================================================================

# --------------------------------------------------------------------------
# Cluster
# --------------------------------------------------------------------------

# Master and count of one cluster, in the design's main flavour and drive
# strengths. The kit has no two-input mux, so the AO22 serves as one with
# a cluster inverter on its select. The cluster's tie cell drives every
# spare input and gives a fix its constant 0.
set spare_cells {
    SDFHx1_ASAP7_75t_R      1
    XOR2x1_ASAP7_75t_R      1
    AO22x1_ASAP7_75t_R      1
    AOI21x1_ASAP7_75t_R     1
    OAI21x1_ASAP7_75t_R     1
    NAND2x1_ASAP7_75t_R     1
    NOR2x1_ASAP7_75t_R      1
    BUFx2_ASAP7_75t_R       1
    INVx1_ASAP7_75t_R       2
}
set spare_tie_cell      TIELOx1_ASAP7_75t_R

# --------------------------------------------------------------------------
# Spread
# --------------------------------------------------------------------------

# Grid over the band below the macro row as columns and lines, and the
# farthest that any cell may then lie from a cluster (um, Manhattan). A pin
# channel, or the area under a macro above the row's bottom edge, gets a
# cluster at its middle if it is at least this wide beside its strips.
set spare_grid          {4 2}
set spare_reach         59.0
set spare_channel_min   4.0

# A grid point in an excluded area moves to the nearest free site within
# the anchor radius, and the rest of its cluster lies within the search
# radius of that site (um)
set spare_anchor_radius 30.0
set spare_search_radius 4.0

# Excluded: each macro with its halo and the strip along its pin edge,
# the pass-through strips and the register file's box
set spare_pin_strip     4.32
set spare_excluded_regions {pt_west pt_east regfile}

# Units with much control logic, by the pattern of their cell names, and
# those that get a cluster of their own at their register centroid
set spare_control_units {
    search_control  {^u_search\.(?!u_)}
    fit_sched       {^u_fit\.u_sched\.}
    warp_check      {^u_warp\.u_record\.}
    input_queue     {^u_input\.u_queue\.}
    result_queue    {^u_result\.}
    configuration   {^u_(cfg|ring)\.}
}
set spare_unit_clusters {search_control fit_sched}
