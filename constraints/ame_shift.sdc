# ==========================================================================
# ame_shift.sdc
# Scan shift mode constraints of ame
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The tester drives both clock pins from one tester clock, in phase. The two
# clocks are therefore one synchronous pair with no exception between them,
# and the lockup latch of chain 0 is timed for setup and hold like any other
# scan path.
create_clock -name clk      -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift: every scan flop takes SI, and the test enable of every clock
# gate holds its gate open.
set_case_analysis 1 [get_ports scan_en]

# The tester reaches the scan ports through the top's pads, which take 40%
# of the 10 ns shift period each way.
set scan_input_ps  4000
set scan_output_ps 4000

source constraints/ame_common.sdc
