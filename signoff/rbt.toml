include = "signoff/rbt.limits.toml"
design = "design.json"
patience = 3

# CI gives an earlier checkpoint with -D def=..., and a flow in another
# build folder comes in with -D flow=... as well.
[vars]
flow = "build/flow"
def = "build/flow/final/rbt.def"

[files]
synth = "$flow/synth/rbt.v"
def = "$def"
gds = "$flow/final/rbt.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after a first global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_h_n", "rst_q_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized on the root clock before any functional flop"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_h_n", "rst_q_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers are part of the chains and the pins are held"

[power]
workload = "test=workload"

# PORTS THAT THE SPECIFICATION'S TABLE LEAVES OUT
# The reset pins and forwarded clocks need a driver and a load, and the
# functional ports are held to a budget against scan_clk in shift mode.
[[timing.port]]
name = ["rst_core_n", "rst_h_n", "rst_q_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["clk_h_out", "clk_q_out"]
modes = ["func", "shift"]
load_ff = 10

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["host_*", "axil_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "ats_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
