../../../rtl/ame_clock_gate.sv
../../../rtl/ame_sync.sv
../../../rtl/ame_reset.sv
../../../rtl/ame_sram_256x128.sv
../../../rtl/ame_sram_256x32.sv
../../../rtl/ame_passthru.sv
../../../rtl/ame_ring_node.sv
../../../rtl/ame_ring_send.sv
../../../rtl/ame_ring.sv
../../../rtl/ame_cfg.sv
../../../rtl/ame_input_queue.sv
../../../rtl/ame_input_window.sv
../../../rtl/ame_input_source.sv
../../../rtl/ame_input.sv
../../../rtl/ame_mem.sv
../../../rtl/ame_result.sv
../../../rtl/ame.sv
../../../tb/models/ICGx1_ASAP7_75t_L.sv
../../../tb/models/fakeram_256x128.sv
../../../tb/models/fakeram7_256x32.sv
stubs/ame_search.sv
stubs/ame_fit.sv
stubs/ame_warp.sv
ame_top_ring_test.sv
ame_top_passthru_test.sv
ame_top_input_test.sv
ame_top_tb.sv
