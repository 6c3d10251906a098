# ==========================================================================
# 11_settings.tcl
# Settings of release 1.5's crossing ECO
# ==========================================================================

# Target density of the global placer for the new cells, and the sites
# that it keeps free on each side of one
set eco_density 0.9
set eco_padding 1

# Setup slack (ps) that the repairs keep on the patched paths: release
# 1.4's worst path as this flow's extraction reads it (22.2 ps, where the
# sign-off reads 25.2)
set eco_setup_target 22
