# CORE CLOCK
create_clock -name clk_core -period 666.7 -waveform {0 333.35} [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DIVIDED CLOCKS
# clk_h and clk_q are created on the outputs of their clock gates, which pass every second and every
# fourth core pulse whole, so each rises with a core edge and stays high for half a core period. The
# source is the clk_core port, because OpenSTA does not return from a source on the gate's own clock pin.
set gate_h *u_clock_gen?u_gate_h?u_icg
set gate_q *u_clock_gen?u_gate_q?u_icg
create_generated_clock -name clk_h -source [get_ports clk_core] -edges {1 2 5} [get_pins $gate_h/GCLK]
create_generated_clock -name clk_q -source [get_ports clk_core] -edges {1 2 9} [get_pins $gate_q/GCLK]
set_clock_uncertainty -setup 40 [get_clocks clk_h]
set_clock_uncertainty -hold 8 [get_clocks clk_h]
set_clock_uncertainty -setup 80 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks clk_q]

# FORWARDED CLOCKS
# Their own gates open with the same enables as the internal ones outside a core reset, so they are
# created on the output ports with the same edges.
create_generated_clock -name clk_h_out -source [get_ports clk_core] -edges {1 2 5} [get_ports clk_h_out]
create_generated_clock -name clk_q_out -source [get_ports clk_core] -edges {1 2 9} [get_ports clk_q_out]
set_clock_uncertainty -setup 40 [get_clocks clk_h_out]
set_clock_uncertainty -hold 8 [get_clocks clk_h_out]
set_clock_uncertainty -setup 80 [get_clocks clk_q_out]
set_clock_uncertainty -hold 8 [get_clocks clk_q_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the root mux selects clk_core and the test enables of the clock gates are off.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the chain inputs are held at 0.
set_case_analysis 0 [get_ports scan_in*]

# PORTS
set rx_in [get_ports {rx_valid rx_sop rx_eop rx_data* rx_key* rx_va* rx_len* rx_pasid*}]
set rx_out [get_ports rx_ready]
set host_in [get_ports host_credit]
set host_out [get_ports {host_valid host_sop host_eop host_addr* host_be* host_data* host_up}]
set axil_in [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp* axil_irq}]
set ats_in [get_ports {ats_req_ready ats_rsp_valid ats_rsp_data*}]
set ats_out [get_ports {ats_req_valid ats_req_data* ats_rsp_ready ats_up}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $rx_in $host_in $axil_in $ats_in [get_ports {rst_core_n rst_h_n rst_q_n}]]
set_load 4 $rx_out
set_load 8 [concat $host_out $axil_out]
set_load 10 [concat $ats_out [get_ports {clk_h_out clk_q_out}]]
set_load 10 [get_ports scan_out*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their delays get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]

# PORT BUDGETS, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# receive, west, clk_core
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 300 $rx_in
set_input_delay {*}$outside -min 0 $rx_in
set_output_delay {*}$outside -max 300 $rx_out
set_output_delay {*}$outside -min 0 $rx_out

# host write, east, clk_h
set outside [at_mean_arrival clk_h]
set_input_delay {*}$outside -max 600 $host_in
set_input_delay {*}$outside -min 0 $host_in
set_output_delay {*}$outside -max 600 $host_out
set_output_delay {*}$outside -min 0 $host_out

# control, north, clk_h
set_input_delay {*}$outside -max 650 $axil_in
set_input_delay {*}$outside -min 0 $axil_in
set_output_delay {*}$outside -max 650 $axil_out
set_output_delay {*}$outside -min 0 $axil_out

# ATS, north, clk_q
set outside [at_mean_arrival clk_q]
set_input_delay {*}$outside -max 1450 $ats_in
set_input_delay {*}$outside -min 0 $ats_in
set_output_delay {*}$outside -max 1450 $ats_out
set_output_delay {*}$outside -min 0 $ats_out

# RESETS
# The reset pins are asynchronous. Each is bounded by one core period to the first stage of its
# synchronizer, and its hold check is dropped because that stage resolves a pin edge at either clock edge.
set reset_pins [get_ports {rst_core_n rst_h_n rst_q_n}]
set reset_first [get_pins {*u_clock_gen?u_sync_core?first*/D *u_clock_gen?u_sync_h?first*/D *u_clock_gen?u_sync_q?first*/D}]
set_max_delay 666.7 -ignore_clock_latency -from $reset_pins -to $reset_first
set_false_path -hold -from $reset_pins -to $reset_first

# SCAN OUTPUTS
# In functional mode the chain ends carry functional register values to the
# tester pins. They get the receive budget against clk_core, which also bounds
# the chains of the slow domains, whose edges are core edges.
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
