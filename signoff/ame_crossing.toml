# ==========================================================================
# ame_crossing.toml
# Sign-off configuration of release 1.5, the crossing ECO
# ==========================================================================

include = ["signoff/ame.limits.toml", "signoff/ame_power.toml", "signoff/ame_crossing_frozen.toml"]
design  = "build/r15/src/design.json"

# Release 1.4's sources with the crossing's clk side changed by the patch
# of eco/release15, the netlist that the ECO gives, and its layout. The
# equivalence reference is release 1.4's reference with the proven patch
# of the crossing applied, as flow/8_patch.py writes it.
[files]
synth = "build/r15/flow/ame_patched.v"
def   = "build/r15/flow/11_final.def"
gds   = "build/r15/flow/11_final.gds"

# --------------------------------------------------------------------------
# Frozen layout of release 1.4
# --------------------------------------------------------------------------

# The removed cells are listed in signoff/ame_crossing_frozen.toml, which
# the patch writes. The clock tree keeps its cells and sinks, because the
# patch adds no register, and the spare clusters stay as they are.
[frozen]
start  = "build/r14/flow/10_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch replaces the logic in front of the crossing's acknowledge and request synchronizer in the clk domain, and removes the released cells that then drive nothing; those cells are the except list"

# Budget of section 6.9 of the specification
[[goal]]
figure = "cells_added"
max    = 12

[[goal]]
figure = "cells_removed"
max    = 8

[[goal]]
figure = "cells_moved"
max    = 0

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
workload = "+test=workload +case_root=build/r15/src/tests/cases/"

# --------------------------------------------------------------------------
# Worst-case rate
# --------------------------------------------------------------------------

# Every CU passes its fit, so the warp has its most blocks. The bench's list
# of twelve runs is full, so the case runs here and in make bench-worst,
# which holds its rate to the limit.
[[extra_bench]]
top      = "ame_tb"
files    = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_L.sv", "build/r15/src/tb/ame_tb_pkg.sv",
            "build/r15/src/tb/ame_tb_passthru.sv", "build/r15/src/tb/ame_tb_ring.sv", "build/r15/src/tb/ame_tb.sv"]
plusargs = ["+test=worst +case_root=build/r15/src/tests/cases/"]

# Every CU passes, with warped blocks at every stored byte and window edge
[[extra_bench]]
top      = "ame_tb"
files    = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_L.sv", "build/r15/src/tb/ame_tb_pkg.sv",
            "build/r15/src/tb/ame_tb_passthru.sv", "build/r15/src/tb/ame_tb_ring.sv", "build/r15/src/tb/ame_tb.sv"]
plusargs = ["+test=worst +case=stress +case_root=build/r15/src/tests/cases/"]

# CUs in fallback: the random case's CTU with tag 0x11, whose 8x8 CU at pel
# (16, 24) fails the warped check with its centre vector, and steep fields
# in which CUs change result both ways
[[extra_bench]]
top      = "ame_tb"
files    = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_L.sv", "build/r15/src/tb/ame_tb_pkg.sv",
            "build/r15/src/tb/ame_tb_passthru.sv", "build/r15/src/tb/ame_tb_ring.sv", "build/r15/src/tb/ame_tb.sv"]
plusargs = ["+test=directed +case=fallback +case_root=build/r15/src/tests/cases/"]

# Flat CTUs and CTUs with one flat half, whose vectors lie nearest the
# predictor
[[extra_bench]]
top      = "ame_tb"
files    = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_L.sv", "build/r15/src/tb/ame_tb_pkg.sv",
            "build/r15/src/tb/ame_tb_passthru.sv", "build/r15/src/tb/ame_tb_ring.sv", "build/r15/src/tb/ame_tb.sv"]
plusargs = ["+test=directed +case=flat +case_root=build/r15/src/tests/cases/"]

# Writes made around a clk reset: during a long reset, across the start of
# a reset while a transfer is under way, from power-up with rst_n held, and
# from power-up with clk standing still. Every command must take the
# written values. Then a clk reset while ring_clk is stopped, and writes
# whose data word meets the edge that starts a transfer.
[[extra_bench]]
top      = "ame_tb"
files    = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_L.sv", "build/r15/src/tb/ame_tb_pkg.sv",
            "build/r15/src/tb/ame_tb_passthru.sv", "build/r15/src/tb/ame_tb_ring.sv", "build/r15/src/tb/ame_tb.sv"]
plusargs = ["+test=reset_write +case_root=build/r15/src/tests/cases/",
            "+test=reset_transfer +case_root=build/r15/src/tests/cases/",
            "+test=powerup_write +case_root=build/r15/src/tests/cases/",
            "+test=powerup_idle +case_root=build/r15/src/tests/cases/",
            "+test=ring_stop +case_root=build/r15/src/tests/cases/",
            "+test=write_launch +case_root=build/r15/src/tests/cases/"]
