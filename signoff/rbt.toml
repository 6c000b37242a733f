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

# GOALS OF RELEASE 1.1
# Power and area recovery on the 1.0 outline. The 66 mW are the 3 mW that the
# specification adds to each of the 22 macros, so the macros' own Liberty
# power is what lies above them in macro_power_mw.
[[goal]]
figure = "power_mw"
max = 116

[[goal]]
figure = "macro_own_power_mw"
value = "macro_power_mw - 66.0"
max = 10

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 40

[[goal]]
figure = "cell_area_um2"
max = 20000

# Margins of release 1.0.1 kept, less 5 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0086

[[goal]]
figure = "hold_slack_ns"
min = 0.0042

# Bench figures of release 1.0.1, none worse
[[goal]]
figure = "bench_rx_beats_per_kcycle"
min = 970

[[goal]]
figure = "bench_hit_pieces_per_kcycle"
min = 2000

[[goal]]
figure = "bench_random_page_pieces_per_kcycle"
min = 2000

[[goal]]
figure = "bench_sustained_hit_pieces_per_kcycle"
min = 500

[[goal]]
figure = "bench_lane_host_beats_per_kcycle"
min = 500

[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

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

# PORT BITS THAT THE INTERFACE LEAVES UNUSED
[[allow]]
what = "constant_output"
names = [
  "ats_req_data[79]", "ats_req_data[80]",
  "ats_req_data[81]", "ats_req_data[82]", "ats_req_data[83]", "ats_req_data[84]",
  "ats_req_data[85]", "ats_req_data[86]", "ats_req_data[87]", "ats_req_data[88]",
  "ats_req_data[89]", "ats_req_data[90]", "ats_req_data[91]", "ats_req_data[92]",
  "ats_req_data[93]", "ats_req_data[94]", "ats_req_data[95]", "ats_req_data[96]",
  "ats_req_data[97]", "ats_req_data[98]", "ats_req_data[99]", "ats_req_data[100]",
  "ats_req_data[101]", "ats_req_data[102]", "ats_req_data[103]", "ats_req_data[104]",
  "ats_req_data[105]", "ats_req_data[106]", "ats_req_data[107]", "ats_req_data[108]",
  "ats_req_data[109]", "ats_req_data[110]", "ats_req_data[111]", "ats_req_data[112]",
  "ats_req_data[113]", "ats_req_data[114]", "ats_req_data[115]", "ats_req_data[116]",
  "ats_req_data[117]", "ats_req_data[118]", "ats_req_data[119]", "ats_req_data[120]",
  "ats_req_data[121]", "ats_req_data[122]", "ats_req_data[123]", "ats_req_data[124]",
  "ats_req_data[125]", "ats_req_data[126]", "ats_req_data[127]", "axil_bresp[0]",
  "axil_bresp[1]", "axil_rresp[0]", "axil_rresp[1]"
]
reason = "bits above the VPN belong to no request field and are sent as 0, and every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = [
  "ats_rsp_data[84]", "ats_rsp_data[85]", "ats_rsp_data[86]", "ats_rsp_data[87]",
  "ats_rsp_data[88]", "ats_rsp_data[89]", "ats_rsp_data[90]", "ats_rsp_data[91]",
  "ats_rsp_data[92]", "ats_rsp_data[93]", "ats_rsp_data[94]", "ats_rsp_data[95]",
  "ats_rsp_data[96]", "ats_rsp_data[97]", "ats_rsp_data[98]", "ats_rsp_data[99]",
  "ats_rsp_data[100]", "ats_rsp_data[101]", "ats_rsp_data[102]", "ats_rsp_data[103]",
  "ats_rsp_data[104]", "ats_rsp_data[105]", "ats_rsp_data[106]", "ats_rsp_data[107]",
  "ats_rsp_data[108]", "ats_rsp_data[109]", "ats_rsp_data[110]", "ats_rsp_data[111]",
  "ats_rsp_data[112]", "ats_rsp_data[113]", "ats_rsp_data[114]", "ats_rsp_data[115]",
  "ats_rsp_data[116]", "ats_rsp_data[117]", "ats_rsp_data[118]", "ats_rsp_data[119]",
  "ats_rsp_data[120]", "ats_rsp_data[121]", "ats_rsp_data[122]", "ats_rsp_data[123]",
  "ats_rsp_data[124]", "ats_rsp_data[125]", "ats_rsp_data[126]", "ats_rsp_data[127]",
  "axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"
]
reason = "response bits above the invalidation size field belong to no field and are ignored, and registers are 32-bit words, so the two low AXI address bits are ignored"

# FAULTS
# Each patch takes one kind of access out of a macro clock gate's enable and
# leaves the chip enable alone, so the wrapper check must fail the bench.
[[fault]]
patch = "tests/faults/region_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/region_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/region_after_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/region_row_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/region_row_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/region_lookup.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cache_lookup.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cache_fill_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cache_fill_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cache_walk.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stage_park.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stage_replay.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stage_cancel.patch"
fails = "bench"
