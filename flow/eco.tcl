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

# CLOCK SKEW
# The domain's skew over its registers at SS is held to 60 ps (make
# check-clocks), and the tree leaves it close to that: 60.1 ps in the clock
# report of e60232a's layout, 58.6 ps on this stage's extraction, from a
# leaf of the formatter's entry registers at 318.6 ps (321.4 here) to the
# queue and miss-entry leaves west of the cache at 378.7 ps (380.0 here).
# The late side is at the insertion cap and cannot wait. A larger late leaf
# was tried: the stage routes again every net of a resized cell, the parent
# net of that leaf among them, and its siblings then came 3 ps later (60.4
# ps after the stage). So the functional round slows the earliest leaf
# instead, one threshold step at a time (SLVT to LVT to RVT), which keeps
# its footprint, pins and wires, while the skew at the slow corner is over
# the target; the repair below then times the new arrivals. The target
# leaves room for the clock report's extraction, which read 1.5 ps more
# skew than this stage's on that layout.
set eco_skew_target 55.0
set eco_skew_steps 16

# Late arrival at the clock pin of every clk_core register (macros and the
# divided domains apart, as the clock report counts them), earliest first.
# With both corners loaded the late arrival is the slow corner's.
proc core_clock_arrivals {} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk_core" ni $names || "clk_h" in $names || "clk_q" in $names} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend rows [list [get_property $pin arrival_max_rise] $inst [get_name [get_property $pin liberty_port]]]
  }
  return [lsort -real -index 0 $rows]
}

proc core_clock_skew {} {
  set rows [core_clock_arrivals]
  if {![llength $rows]} {
    return none
  }
  return [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
}

# The next slower threshold of a cell with the same footprint, or nothing.
proc slower_vt {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *$from $master]} {
      set slower [string range $master 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$slower]]} {
        return $slower
      }
      return ""
    }
  }
  return ""
}

proc balance_core_clock {target steps} {
  set slowed 0
  for {set step 0} {1} {incr step} {
    set rows [core_clock_arrivals]
    set early [lindex $rows 0 0]
    set late [lindex $rows end 0]
    set skew [expr {$late - $early}]
    puts [format "ECO: clk_core skew %.1f ps at the slow corner, %.1f to %.1f ps" $skew $early $late]
    if {$skew <= $target || $step == $steps} {
      break
    }
    lassign [lindex $rows 0] - inst port
    set driver ""
    foreach other [[[$inst findITerm $port] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
      puts "ECO: the earliest register [$inst getName] is not driven by a tree buffer"
      break
    }
    set master [[$driver getMaster] getName]
    set slower [slower_vt $master]
    if {$slower eq ""} {
      puts "ECO: the earliest register's leaf [$driver getName] ($master) has no slower threshold"
      break
    }
    if {![replace_cell [$driver getName] $slower]} {
      error "ECO: could not swap [$driver getName] to $slower"
    }
    puts "ECO: clock leaf [$driver getName] $master -> $slower"
    incr slowed
  }
  return [list $skew $slowed]
}

# EXTRACTED TIMING
extract_for_timing
set before [dict merge [timing_figures] [limit_figures]]
set skew_before [core_clock_skew]
dict set before clock_skew_ps [expr {$skew_before eq "none" ? "none" : [format %.1f $skew_before]}]
set skew_misses [expr {$skew_before ne "none" && $skew_before > $eco_skew_target}]
set setup_misses [expr {[dict get $before setup_wns_ps] ne "none" && [dict get $before setup_wns_ps] < $eco_setup_margin}]
set hold_misses [expr {[dict get $before hold_wns_ps] ne "none" && [dict get $before hold_wns_ps] < $eco_hold_margin}]
set limit_misses [expr {[dict get $before slew_violations] + [dict get $before capacitance_violations] \
                        + [dict get $before fanout_violations]}]

# NOTHING TO MEND
# The database passes through untouched. The copies take the time of now,
# since a copy keeps its source's and make would then run the stage again.
if {!$setup_misses && !$hold_misses && !$limit_misses && !$skew_misses} {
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
set leaves_slowed 0
if {$skew_misses} {
  lassign [balance_core_clock $eco_skew_target $eco_skew_steps] - leaves_slowed
  # The registers of a slowed leaf launch later, so setup is read again.
  set setup_now [dict get [timing_figures] setup_wns_ps]
  if {$setup_now ne "none" && $setup_now < $eco_setup_margin} {
    set setup_misses 1
  }
}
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
dict set figures clock_leaves_slowed $leaves_slowed
set skew_after [core_clock_skew]
dict set figures clock_skew_ps [expr {$skew_after eq "none" ? "none" : [format %.1f $skew_after]}]
dict set figures eco_nets_rerouted $rerouted
dict set figures router_violations $router_violations
dict set figures antenna_violations $antennas
dict for {name value} $before {
  if {[string match {*wns_ps} $name] || [string match {*tns_ps} $name] || [string match {*_violations} $name]
      || $name eq "clock_skew_ps"} {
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
