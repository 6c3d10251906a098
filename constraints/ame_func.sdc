# ==========================================================================
# ame_func.sdc
# Functional mode constraints of ame
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk      -period 909  [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# --------------------------------------------------------------------------
# Configuration crossing
# --------------------------------------------------------------------------

# ring_clk to clk is asynchronous. The request enters a two-flop
# synchronizer and the holding register is captured only once the request
# has passed it, so each path is bounded to one clk period instead.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# ring_clk and clk come from separate sources and have no common edge, so
# hold is not checked on the crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# clk to ring_clk is asynchronous. The acknowledge and the request for
# values enter two-flop synchronizers, bounded to one clk period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# No common edge in this direction either, so no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift is off in functional operation, so every scan flop takes D and
# every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Scan ports sit on the south edge and take the south budget here.
set scan_input_ps  365
set scan_output_ps 365

source constraints/ame_common.sdc
