set stage_corners {slow fast}
set stage_after_tree 1
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl
source $flow_dir/slvt.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# FIRST ROUTE
# Overflow is judged here: a route that does not close stops the stage.
global_route -congestion_report_file $report_dir/$stage.congestion.rpt
estimate_parasitics -global_routing
set before [timing_figures]

# REPAIR ON ROUTED WIRES
# Placement holds each cell's threshold voltage, and that setting stays with
# the database. Repair here may choose SLVT again, and the cap follows it.
set_opt_config -keep_sizing_vt 0
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
cap_slvt $slvt_share_limit

# ROUTE AGAIN around the repaired cells
global_route -congestion_report_file $report_dir/$stage.congestion.rpt
estimate_parasitics -global_routing

set figures [dict merge [area_figures] [timing_figures]]
dict for {name value} $before {
  if {[string match {*wns_ps} $name] || [string match {*tns_ps} $name]} {
    dict set figures before_$name $value
  }
}
write_figures $figures
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock > $report_dir/$stage.hold.rpt
save_stage
