# Worst setup or hold paths of one mode at one corner on the routed,
# extracted database, each with its depth, wire run and cause.
set ::stage_after_tree 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

set corner $::env(PATH_CORNER)
set mode $::env(PATH_MODE)
set delay $::env(PATH_DELAY)
set count $::env(PATH_COUNT)
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

extract_for_timing

# PIN LOCATIONS
# A cell pin stands at its cell's origin plus half the cell, a port at its
# first pin shape.
proc pin_location {pin} {
  global dbu block
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return {0 0}
  }
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_macro_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]
}

# CAUSE
# The first class that fits, in the order of the list below.
proc path_class {start end launch capture points} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[regexp {(^|[._])rst|reset} $start_name] || [regexp {/(RESETN|SETN|RN|SN)$} $end_name]} {
    return reset
  }
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port_budget
  }
  if {[regexp {/SI$} $end_name]} {
    return scan_chain
  }
  if {[regexp {/ENA$} $end_name]} {
    return clock_gate_enable
  }
  foreach point $points {
    if {[is_macro_pin [get_property $point pin]]} {
      return macro_access
    }
  }
  if {$launch ne $capture} {
    if {"clk_q" in [list $launch $capture]} {
      return crossing_4to1
    }
    return crossing_2to1
  }
  if {[regexp {u_split\.bus_beat|u_stage\.stored|u_fmt} "$start_name $end_name"]} {
    return eastward_bus
  }
  return logic
}

# PATHS
set out [open $::env(PATH_REPORT) w]
puts $out [format "# %s paths of mode %s at %s, routed and extracted (%s)" $delay $mode $corner [file tail $::env(STAGE_INPUT)]]
puts $out [format "%-4s %8s %-14s %-8s %-8s %5s %7s %7s %-17s %-17s %s" \
  rank slack_ps class launch capture depth wire_um span_um start_xy end_xy "start -> end"]
set rank 0
set classes {}
# The worst of every path group, then the worst of them all.
set ranked {}
foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
  lappend ranked [list [get_property $path slack] $path]
}
set paths [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
foreach path $paths {
  incr rank
  set slack [expr {[get_property $path slack] * 1.0}]
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property $path endpoint]
  set launch none
  set capture none
  set clock [get_property $path startpoint_clock]
  if {$clock ne ""} {
    set launch [get_name $clock]
  }
  set clock [get_property $path endpoint_clock]
  if {$clock ne ""} {
    set capture [get_name $clock]
  }

  # Depth counts cell outputs; the wire run adds the Manhattan distance
  # between successive pins, and the span is the path's bounding box.
  set depth 0
  set wire 0.0
  set previous ""
  set xs {}
  set ys {}
  foreach point $points {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set class [path_class $start $end $launch $capture $points]
  dict incr classes $class
  puts $out [format "%-4d %8.1f %-14s %-8s %-8s %5d %7.1f %7.1f %-17s %-17s %s -> %s" \
    $rank $slack $class $launch $capture $depth $wire $span \
    [format "%.1f,%.1f" [lindex $xs 0] [lindex $ys 0]] [format "%.1f,%.1f" [lindex $xs end] [lindex $ys end]] \
    [get_full_name $start] [get_full_name $end]]
}
if {$rank == 0} {
  puts $out "no paths found"
  close $out
  exit 1
}
puts $out "# by class: $classes"
close $out
