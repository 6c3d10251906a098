# ==========================================================================
# ame_eco.toml
# Sign-off configuration of release 1.2, the search tie ECO
# ==========================================================================

include = ["signoff/ame.limits.toml", "signoff/ame_power.toml", "signoff/ame_eco_frozen.toml"]
design  = "build/eco/src/design.json"

# The patched copy of the sources, the netlist that the ECO gives, and
# its layout. The patched RTL's own netlist differs from release 1.1's in
# every unit, and the equivalence check leaves 35 of the fit's product
# registers undecided against it (run r11), so the reference is release
# 1.1's netlist with the proven patch of flow/8_patch.py applied. The rtl
# check proves the final netlist against the patched RTL.
[files]
synth = "build/eco/flow/ame_patched.v"
def   = "build/eco/flow/8_final.def"
gds   = "build/eco/flow/8_final.gds"

# --------------------------------------------------------------------------
# Frozen layout of release 1.1
# --------------------------------------------------------------------------

# The removed cells are listed in signoff/ame_eco_frozen.toml, which the
# patch writes. The clock tree keeps its cells and sinks, because the patch
# adds no register.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch replaces the logic in front of 36 register inputs of the search minimum, and removes the released cells that then drive nothing"

# Budget of section 6.6 of the specification
[[goal]]
figure = "cells_added"
max    = 680

[[goal]]
figure = "cells_removed"
max    = 350

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed"
max    = 1030

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ame_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ame_shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets that the specification derives
# --------------------------------------------------------------------------

[[timing.port]]
name      = ["rst_n"]               # north, with the window and command ports
modes     = ["func"]
input_ns  = [0.0, 0.410]

[[timing.port]]
name      = ["ring_rst_n"]          # west, with the ring words
modes     = ["func"]
input_ns  = [0.0, 1.600]

[[timing.port]]
name      = ["scan_en", "scan_in*"] # south, held or unused in functional mode
modes     = ["func"]
input_ns  = [0.0, 0.365]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = ["win_*", "src_*", "cmd_*", "rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = ["res_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = ["pt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 1.600]
output_ns = [0.0, 1.600]

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]  # 40% of the shift period
modes     = ["shift"]
input_ns  = [0.0, 4.000]
output_ns = [0.0, 4.000]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# --------------------------------------------------------------------------
# Configuration crossing
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_send.cfg_req*", "u_cfg.cfg_ack*", "u_cfg.cfg_need*"]
reason = "handshake request into clk, acknowledge and request for values into ring_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_send.cfg_hold*"]
reason = "holding register, loaded only while the handshake is idle and captured when the synchronized request rises"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latch where scan chain 0 passes from the ring_clk flops to the clk flops"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and their chains are inserted and stitched after the first global placement"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Each rail is fed where the top's M8 straps cross the block's M7 straps of
# the same net; signoff/ame_power.toml lists the points for the final layout.
[power]
workload = "+test=workload +case_root=build/eco/src/tests/cases/"

# --------------------------------------------------------------------------
# Worst-case rate
# --------------------------------------------------------------------------

# Every CU passes its fit, so the warp has its most blocks. The bench's list
# of twelve runs is full, so the case runs here and in make bench-worst,
# which holds its rate to the limit.
[[extra_bench]]
top      = "ame_tb"
files    = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_L.sv", "build/eco/src/tb/ame_tb_pkg.sv",
            "build/eco/src/tb/ame_tb_passthru.sv", "build/eco/src/tb/ame_tb_ring.sv", "build/eco/src/tb/ame_tb.sv"]
plusargs = ["+test=worst +case_root=build/eco/src/tests/cases/"]

# Every CU passes, with warped blocks at every stored byte and window edge
[[extra_bench]]
top      = "ame_tb"
files    = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_L.sv", "build/eco/src/tb/ame_tb_pkg.sv",
            "build/eco/src/tb/ame_tb_passthru.sv", "build/eco/src/tb/ame_tb_ring.sv", "build/eco/src/tb/ame_tb.sv"]
plusargs = ["+test=worst +case=stress +case_root=build/eco/src/tests/cases/"]

# Flat CTUs and CTUs with one flat half, whose vectors lie nearest the
# predictor
[[extra_bench]]
top      = "ame_tb"
files    = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_L.sv", "build/eco/src/tb/ame_tb_pkg.sv",
            "build/eco/src/tb/ame_tb_passthru.sv", "build/eco/src/tb/ame_tb_ring.sv", "build/eco/src/tb/ame_tb.sv"]
plusargs = ["+test=directed +case=flat +case_root=build/eco/src/tests/cases/"]
