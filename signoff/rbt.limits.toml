# Kilwinning-RBT, one flat level: the specification's limits
kind = "block"
kit = "asap7"
cells = 170000                     # ceiling: twice the planned 85,000 instances

[limits]
ir_drop_pct = 2                    # static drop per rail, each macro at 3 mW

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram_256x64 = 3.0 }

[timing]
max_delay_ns = 0.6667              # asynchronous reset inputs to their first synchronizer stage

# CLOCKS: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_h*"                   # clk_h and its forwarded copy
modes = ["func"]
period_ns = 1.3334
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_q*"                   # clk_q and its forwarded copy
modes = ["func"]
period_ns = 2.6668
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS: budgets from the mean clock arrival at the port registers
[[timing.port]]
name = "rx_*"                      # west, receive, clk_core; the parser abuts
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "host_*"                    # east, host write and credit, clk_h
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "ats_*"                     # north, ATS, clk_q; the PCIe controller sits across the die
modes = ["func"]
input_ns = [0.0, 1.45]
output_ns = [0.0, 1.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axil_*"                    # north, AXI4-Lite control, clk_h
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]   # south, tester, scan_clk
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk_core", "scan_clk"]    # south centre clock pins
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

# THROUGHPUT AND LATENCY, from the bench's FIGURE lines
[[goal]]
figure = "bench_rx_beats_per_kcycle"       # 4 KiB writes at random alignment, all hits
min = 800

[[goal]]
figure = "bench_hit_pieces_per_kcycle"     # lookup rate with two hit pieces waiting in different banks
min = 2000

[[goal]]
figure = "bench_hit_latency_cycles"        # first receive beat to first host beat, worst clk_h phase
max = 16

# Outline at RTL freeze: 62% utilization of the frozen netlist's synthesized cells
# and 22 macros gives a 1.4:1 core of 78,892 um2 and a die of 239.3 x 334.8 um,
# 80,127 um2. The bounds allow about half a percent of utilization either way.
[[goal]]
figure = "die_area_um2"
min = 79700
max = 80500
