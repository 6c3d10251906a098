# Sign-off limits of the affine motion estimator (ame), from its specification.

kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                     # static drop, each rail

[routing]
top_layer = "M7"                    # M8 and M9 carry the top's power

[power.macro_mw]
fakeram_256x128 = 4.0               # every window and source SRAM active
fakeram7_256x32 = 1.5               # every motion-field SRAM active

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                   # 1.1 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0                     # 250 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.027]

# Port drive and load, every port and mode

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Port budgets, functional mode

[[timing.port]]
name = ["win_*", "src_*", "cmd_*"]  # north: window and source writes, CTU command
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["res_*"]                    # south: per-CU results to mode decision
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["pt_*"]                     # west to east: reference-pixel pass-through and credit
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]  # configuration ring, on ring_clk
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

# Throughput on the sustained workload (FIGURE cycles_per_ctu)

[[goal]]
figure = "bench_cycles_per_ctu"
max = 8800

# Outline fixed at RTL freeze: 53% utilization at 1.4:1, die 229.45 x 164.43 um

[[goal]]
figure = "die_area_um2"
max = 37728
