# Repair on the routed database, timed on its own extraction. The stage runs
# first with the shift constraints, which leave scan_en free, and then with
# the functional ones, as its name tells. Under the shift constraints every
# functional path has slack to spare, so hold repair there may slow them, and
# the functional round comes last to win that back.
set stage_corners {slow fast}
set stage_after_tree 1
if {[string match *shift* $::env(STAGE)]} {
  set ::env(SDC) $::env(SHIFT_SDC)
}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl
source $flow_dir/slvt.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
# The inputs' budgets are read again on the extracted wires
# (extract_for_timing), where they agree with sign-off's, so this stage
# gives the shift inputs no lead.

# EXTRACTED TIMING
extract_for_timing
set before [dict merge [timing_figures] [limit_figures]]
set setup_misses [expr {[dict get $before setup_wns_ps] ne "none" && [dict get $before setup_wns_ps] < $eco_setup_margin}]
set hold_misses [expr {[dict get $before hold_wns_ps] ne "none" && [dict get $before hold_wns_ps] < $eco_hold_margin}]
set limit_misses [expr {[dict get $before slew_violations] + [dict get $before capacitance_violations] \
                        + [dict get $before fanout_violations]}]

# NOTHING TO MEND
# The database passes through untouched. The copies take the time of now,
# since a copy keeps its source's and make would then run the stage again.
if {!$setup_misses && !$hold_misses && !$limit_misses} {
  foreach extension {odb def} {
    file copy -force [file rootname $::env(STAGE_INPUT)].$extension $build_dir/$stage.$extension
    file mtime $build_dir/$stage.$extension [clock seconds]
  }
  dict set before eco_cells_changed 0
  dict set before eco_nets_rerouted 0
  write_figures $before
  exit
}

# Each cell as it stands: master, place and the net on each pin. A Vt swap
# keeps the footprint and the pins, so it does not count as a change.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    set footprint [regsub {_(SL|L|R)$} [$master getName] {}]
    dict set states [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# REPAIR
# Placement holds each cell's threshold voltage, and that setting stays with
# the database. Repair here may choose SLVT again, and the cap follows it.
set_opt_config -keep_sizing_vt 0
global_route -start_incremental
set old_states [cell_states]
repair_design

# HOLD BUFFERS ON LATE PATHS
# Hold repair before routing pads on estimated wires, and on the receive
# port's paths the extracted hold slack was then 40 to 50 ps over the margin
# while setup missed. The hold buffers on paths short of the setup margin
# come out, and the hold repair below puts back what the extracted wires need.
set late_hold_buffers {}
if {$setup_misses} {
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      if {[string match hold* $name]} {
        lappend late_hold_buffers $name
      }
    }
  }
}
set late_hold_buffers [lsort -unique $late_hold_buffers]
puts "ECO: [llength $late_hold_buffers] hold buffers on paths short of the setup margin"
# An empty list would strip every buffer of the design.
if {[llength $late_hold_buffers]} {
  remove_buffers {*}$late_hold_buffers
}

# The repair's price of area for period comes from a hook of the layout
# tool's settings (ECO_REPAIR_HOOK, given by the make include), since the
# last picoseconds of a near miss are worth more area here than its default
# grants: the cell area goal leaves about 2% of room.
if {$setup_misses} {
  fast_gates $eco_setup_margin
  if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
    source $::env(ECO_REPAIR_HOOK)
  }
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_hold $eco_hold_margin $eco_setup_margin
cap_slvt $slvt_share_limit

# LEGALIZE THE NEW CELLS
# Cells that repair left alone are locked, so only new, resized and moved
# cells take part and the wires of the rest stay valid.
set locked {}
set middle_states [cell_states]
dict for {name state} $middle_states {
  if {[dict exists $old_states $name] && [dict get $old_states $name] eq $state} {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS TO ROUTE AGAIN
# Every net on a cell that is new, gone, moved, resized or rewired loses its
# wires, and the router lays it anew.
set new_states [cell_states]
set touched {}
set changed 0
foreach name [lsort -unique [concat [dict keys $old_states] [dict keys $new_states]]] {
  set old [expr {[dict exists $old_states $name] ? [dict get $old_states $name] : ""}]
  set new [expr {[dict exists $new_states $name] ? [dict get $new_states $name] : ""}]
  if {$old eq $new} {
    continue
  }
  incr changed
  foreach state [list $old $new] {
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: $changed cells changed, $rerouted nets to route again"

# ROUTE
global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt
detailed_route -output_drc $report_dir/$stage.drc.rpt -top_routing_layer $route_top_layer
set drc_file [open $report_dir/$stage.drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set antennas [check_antennas -report_file $report_dir/$stage.antenna.rpt]

# EXTRACTED TIMING AFTER THE ECO
extract_for_timing
set figures [dict merge [area_figures] [timing_figures] [limit_figures]]
dict set figures eco_cells_changed $changed
dict set figures eco_nets_rerouted $rerouted
dict set figures router_violations $router_violations
dict set figures antenna_violations $antennas
dict for {name value} $before {
  if {[string match {*wns_ps} $name] || [string match {*tns_ps} $name] || [string match {*_violations} $name]} {
    dict set figures before_$name $value
  }
}
write_figures $figures
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > $report_dir/$stage.hold.rpt
if {$router_violations > 0 || $antennas > 0} {
  error "ECO routing left $router_violations router and $antennas antenna violations"
}
save_stage
