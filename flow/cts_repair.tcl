set stage_corners {slow fast}
set stage_after_tree 1
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set before [timing_figures]

# REPAIR BEHIND THE TREE
# Setup at SS, then hold at both corners with a margin for what routing and
# flat timing at the top take away. Hold buffers may not break setup.
# Placement holds each cell's threshold voltage, and that setting stays with
# the database. Repair here may choose SLVT again, and the cap follows it.
set_opt_config -keep_sizing_vt 0
repair_design
source $flow_dir/slvt.tcl
fast_gates $setup_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

cap_slvt $slvt_share_limit

estimate_parasitics -placement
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
