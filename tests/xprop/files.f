tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tests/xprop/ame_xprop_tb.sv
