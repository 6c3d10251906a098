rtl/ame_clock_gate.sv
rtl/ame_sync.sv
rtl/ame_reset.sv
rtl/ame_sram_256x128.sv
rtl/ame_sram_256x32.sv
rtl/ame_passthru.sv
rtl/ame_ring_node.sv
rtl/ame_ring_send.sv
rtl/ame_ring.sv
rtl/ame_cfg.sv
rtl/ame_input_queue.sv
rtl/ame_input_window.sv
rtl/ame_input_source.sv
rtl/ame_input.sv
rtl/ame_mem.sv
rtl/ame_result.sv
rtl/ame_search_lane.sv
rtl/ame_search_align.sv
rtl/ame_search_rowbank.sv
rtl/ame_search_min.sv
rtl/ame_search.sv
rtl/ame_fit_context.sv
rtl/ame_fit_sched.sv
rtl/ame_fit_loader.sv
rtl/ame_fit_regfile.sv
rtl/ame_fit_sums.sv
rtl/ame_fit_solver.sv
rtl/ame_fit_residual.sv
rtl/ame_fit_divider.sv
rtl/ame_fit_vectors.sv
rtl/ame_fit_queue.sv
rtl/ame_fit.sv
rtl/ame_warp_vector.sv
rtl/ame_warp_fetch.sv
rtl/ame_warp_sad.sv
rtl/ame_warp_record.sv
rtl/ame_warp.sv
rtl/ame.sv
