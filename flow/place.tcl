source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

set_opt_config -default_max_fanout $scan_en_fanout

# TIMING-DRIVEN PLACEMENT
# It goes on from the placement that the chains were stitched on, so the
# chains stay short.
global_placement -timing_driven -skip_initial_place -density $place_density

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, and repair leaves a net under
# case analysis alone. Its loads are cut by location into groups of at most
# the fanout, each behind a buffer at its centre, level by level up to the
# port.
proc split_by_place {items fanout axis} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$axis + 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout [expr {1 - $axis}]] \
                 [split_by_place [lrange $sorted $half end] $fanout [expr {1 - $axis}]]]
}

proc buffer_tree {net fanout master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set level 0
  while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [split_by_place $loads $fanout 0] {
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set loads $next
    incr level
  }
  puts "$prefix: $level levels"
}
buffer_tree [[$block findBTerm scan_en] getNet] $scan_en_fanout $scan_en_buffer scan_en_buffer

# Setup repair at global route took two leaves down to BUFx2, whose SE pins
# then broke the slew limit. Under the functional constraints no repair sees
# that net, so the tree buffers keep their size from here on.
set_dont_touch [get_cells scan_en_buffer_*]

# PORT BUFFERS
# Every switching port meets a buffer before any logic. The chain inputs are
# under case analysis in the functional constraints, which buffer_ports
# leaves out, so they get theirs one by one.
buffer_ports
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain
}

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

source $flow_dir/slvt.tcl
cap_slvt $slvt_share_limit
set_opt_config -keep_sizing_vt 1
check_placement

# ROUTABILITY
set routable [check_routability -allow_congestion -report_file $report_dir/$stage.congestion.rpt]

estimate_parasitics -placement
set figures [dict merge [area_figures] [timing_figures]]
dict set figures routable $routable
write_figures $figures
report_checks -path_delay max -group_path_count 5 -format full_clock > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > $report_dir/$stage.hold.rpt
save_stage
