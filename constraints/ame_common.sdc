# ==========================================================================
# ame_common.sdc
# Margins and port budgets shared by both modes
# ==========================================================================

# --------------------------------------------------------------------------
# Margins
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# --------------------------------------------------------------------------
# Boundary
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# The layout flow closes the clk inputs with a margin of its own, so that
# the block's timing models, which cannot credit the clock path that the
# reference register shares with the capturing one, still meet the
# budgets. Sign-off and the views read the budgets as they are.
if {![info exists ::input_margin_ps]} {
    set ::input_margin_ps 0
}

# North: window, source, command and rst_n
set north_in  [get_ports -filter "direction == input"  {win_* src_* cmd_* rst_n}]
set north_out [get_ports -filter "direction == output" {win_* src_* cmd_*}]
set_input_delay  {*}$clk_outside -max [expr {410 + $::input_margin_ps}] $north_in
set_input_delay  {*}$clk_outside -min 0   $north_in
set_output_delay {*}$clk_outside -max 410 $north_out
set_output_delay {*}$clk_outside -min 0   $north_out

# South: results
set south_in  [get_ports -filter "direction == input"  {res_*}]
set south_out [get_ports -filter "direction == output" {res_*}]
set_input_delay  {*}$clk_outside -max [expr {365 + $::input_margin_ps}] $south_in
set_input_delay  {*}$clk_outside -min 0   $south_in
set_output_delay {*}$clk_outside -max 365 $south_out
set_output_delay {*}$clk_outside -min 0   $south_out

# Pass-through: beats west to east, credit east to west
set pass_in  [get_ports -filter "direction == input"  {pt_*}]
set pass_out [get_ports -filter "direction == output" {pt_*}]
set_input_delay  {*}$clk_outside -max [expr {500 + $::input_margin_ps}] $pass_in
set_input_delay  {*}$clk_outside -min 0   $pass_in
set_output_delay {*}$clk_outside -max 500 $pass_out
set_output_delay {*}$clk_outside -min 0   $pass_out

# Ring: words, frame and ring_rst_n on ring_clk
set ring_in  [get_ports {ring_in_* ring_rst_n}]
set ring_out [get_ports {ring_out_*}]
set_input_delay  {*}$ring_outside -max 1600 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 1600 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# Scan: chain 0 starts on the ring_clk flops, the other chains on clk flops,
# and every chain ends on a clk flop.
set scan_ring_in [get_ports {scan_in[0]}]
set scan_clk_in  [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                             scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                             scan_in[14] scan_in[15]}]
set scan_out     [get_ports {scan_out[*]}]
set_input_delay  {*}$ring_outside -max $scan_input_ps  $scan_ring_in
set_input_delay  {*}$ring_outside -min 0               $scan_ring_in
set_input_delay  {*}$clk_outside  -max $scan_input_ps  $scan_clk_in
set_input_delay  {*}$clk_outside  -min 0               $scan_clk_in
set_output_delay {*}$clk_outside  -max $scan_output_ps $scan_out
set_output_delay {*}$clk_outside  -min 0               $scan_out
