../../../rtl/ame_clock_gate.sv
../../../rtl/ame_sram_256x128.sv
../../../tb/models/ICGx1_ASAP7_75t_L.sv
../../../tb/models/fakeram_256x128.sv
../../../rtl/ame_search_lane.sv
../../../rtl/ame_search_align.sv
../../../rtl/ame_search_rowbank.sv
../../../rtl/ame_search_min.sv
../../../rtl/ame_search.sv
ame_search_tb.sv
ame_search_tb_12.sv
