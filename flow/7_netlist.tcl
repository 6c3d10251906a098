# ==========================================================================
# 7_netlist.tcl
# Netlist of a layout database, without physical cells
# ==========================================================================

read_db $::env(AME_DB)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(AME_VERILOG)
