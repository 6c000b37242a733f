# SCAN CLOCK
# The root mux selects scan_clk and the test enable opens every clock gate, so scan_clk is the only clock
# and reaches the core, h and q registers alike.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# FORWARDED CLOCKS
# The open gates pass scan_clk to the forwarded clock pins unchanged.
create_generated_clock -name clk_h_out -source [get_ports scan_clk] -combinational [get_ports clk_h_out]
create_generated_clock -name clk_q_out -source [get_ports scan_clk] -combinational [get_ports clk_q_out]
set_clock_uncertainty -setup 300 [get_clocks {clk_h_out clk_q_out}]
set_clock_uncertainty -hold 8 [get_clocks {clk_h_out clk_q_out}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: the root mux selects scan_clk and the clock gates are held open. scan_en stays free, so
# shift and capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]

# PORTS
set scan_ports_in [get_ports {scan_en scan_in*}]
set scan_ports_out [get_ports scan_out*]
set rx_in [get_ports {rx_valid rx_sop rx_eop rx_data* rx_key* rx_va* rx_len* rx_pasid*}]
set rx_out [get_ports rx_ready]
set host_in [get_ports host_credit]
set host_out [get_ports {host_valid host_sop host_eop host_addr* host_be* host_data* host_up}]
set axil_in [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp* axil_irq}]
set ats_in [get_ports {ats_req_ready ats_rsp_valid ats_rsp_data*}]
set ats_out [get_ports {ats_req_valid ats_req_data* ats_rsp_ready ats_up}]
set test_in [concat $rx_in $host_in $axil_in $ats_in]
set test_out [concat $rx_out $host_out $axil_out $ats_out]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $scan_ports_in $test_in [get_ports {rst_core_n rst_h_n rst_q_n}]]
set_load 4 $rx_out
set_load 8 [concat $host_out $axil_out]
set_load 10 [concat $ats_out $scan_ports_out [get_ports {clk_h_out clk_q_out}]]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their delays get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]

# PORT BUDGETS, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# scan, south, from the tester
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 2000 $scan_ports_out
set_output_delay {*}$outside -min 0 $scan_ports_out

# functional ports, driven and strobed by the tester on scan_clk with the scan budget
set_input_delay {*}$outside -max 2000 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 2000 $test_out
set_output_delay {*}$outside -min 0 $test_out

# RESETS
# The reset pins are asynchronous. Each is bounded by one core period to the first stage of its
# synchronizer, and its hold check is dropped because that stage resolves a pin edge at either clock edge.
set reset_pins [get_ports {rst_core_n rst_h_n rst_q_n}]
set reset_first [get_pins {*u_clock_gen?u_sync_core?first*/D *u_clock_gen?u_sync_h?first*/D *u_clock_gen?u_sync_q?first*/D}]
set_max_delay 666.7 -ignore_clock_latency -from $reset_pins -to $reset_first
set_false_path -hold -from $reset_pins -to $reset_first
