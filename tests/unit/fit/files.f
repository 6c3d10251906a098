rtl/ame_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
rtl/ame_sram_256x32.sv
rtl/ame_fit_loader.sv
rtl/ame_fit_regfile.sv
rtl/ame_fit_context.sv
rtl/ame_fit_sched.sv
rtl/ame_fit_sums.sv
rtl/ame_fit_solver.sv
rtl/ame_fit_residual.sv
rtl/ame_fit_divider.sv
rtl/ame_fit_vectors.sv
rtl/ame_fit_queue.sv
rtl/ame_fit.sv
tests/assert/ame_fit_port_assert.sv
tests/assert/ame_fit_port_bind.sv
tests/unit/fit/ame_fit_tb.sv
