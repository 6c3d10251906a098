../../../rtl/ame_clock_gate.sv
../../../tb/models/ICGx1_ASAP7_75t_L.sv
../../../tb/models/fakeram_256x128.sv
../../../rtl/ame_sram_256x128.sv
../../../rtl/ame_warp_vector.sv
../../../rtl/ame_warp_fetch.sv
../../../rtl/ame_warp_sad.sv
../../../rtl/ame_warp_record.sv
../../../rtl/ame_warp.sv
ame_warp_tb.sv
