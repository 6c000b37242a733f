set stage_corners {slow fast}
set stage_after_tree 1
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# M8 and M9 carry only the supply mesh, so no signal goes above M7.
global_route -congestion_report_file $report_dir/$stage.congestion.rpt
detailed_route -output_drc $report_dir/$stage.drc.rpt -top_routing_layer $route_top_layer

# ANTENNAS
# The technology LEF has no antenna rules, so the check must come out empty.
set antennas [check_antennas -report_file $report_dir/$stage.antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $report_dir/$stage.drc.rpt -top_routing_layer $route_top_layer
  set antennas [check_antennas -report_file $report_dir/$stage.antenna.rpt]
}

estimate_parasitics -placement
set figures [dict merge [area_figures] [timing_figures]]
dict set figures antenna_violations $antennas
write_figures $figures
save_stage
