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
# Mode
# --------------------------------------------------------------------------

# Scan shift is off in functional operation, so every scan flop takes D and
# every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Scan ports sit on the south edge and take the south budget here.
set scan_input_ps  365
set scan_output_ps 365

source constraints/ame_common.sdc
