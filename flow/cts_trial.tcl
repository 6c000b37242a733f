source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

# MACRO CLOCK GATES
# Every SRAM is clocked through a clock gate of its own, the driver of its
# clock net. The tree builder would give each gate a branch late against the
# registers around its macro, so the gate's clock pin leaves the net before
# the tree is built and is hung afterwards on a branch of the same net that
# reaches the macro in time. A macro that is not alone behind such a gate
# stops the stage.
set dbu [$block getDbUnitsPerMicron]
set macro_gates {}
foreach macro [macro_insts] {
  set name [$macro getName]
  set net [[$macro findITerm clk] getNet]
  set gate ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$gate eq "" || $loads != 1} {
    error "$name: its clock net [$net getName] has no driver or more loads than the macro"
  }
  set clock_inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [llength [get_property [sta::db_to_sta_pin $iterm] clocks]]} {
      lappend clock_inputs $iterm
    }
  }
  if {[llength $clock_inputs] != 1} {
    error "$name: the driver of its clock, [$gate getName], is not a clock gate with one clock input"
  }
  set clock_input [lindex $clock_inputs 0]
  lappend macro_gates $macro
  dict set gates $name [list $gate [[$clock_input getMTerm] getName] [[$clock_input getNet] getName]]
  lassign [[$macro findITerm clk] getAvgXY] found x y
  dict set pin_place $name [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Each gate stands at its macro's clock pin, so the wire from the gate to
# the macro is a few microns and the tree wire runs to the pin. Placement had
# drawn the gates towards their enables, up to 260 um away in the cache.
foreach macro $macro_gates {
  set gate [lindex [dict get $gates [$macro getName]] 0]
  lassign [[$macro findITerm clk] getAvgXY] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

detailed_placement

foreach macro $macro_gates {
  lassign [dict get $gates [$macro getName]] gate clock_pin
  [$gate findITerm $clock_pin] disconnect
}

# TREE
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -clock $cts_layers
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

# ROOT MUX
# The tree builder moves the root mux to the root of the tree, about 190 um
# north of the clock pins, and leaves its select inverter at the scan_mode
# pin. The inverted select is a constant net that no repair sees as timed,
# and sign-off's slew limit failed at the mux (347 ps against 320 at SS), so
# the inverter joins the mux; the legalization below places it. The select
# itself is buffered on its way, as the mux's other select pin shows.
set root_inv [$block findInst u_clock_gen.u_root_mux.u_inv]
set root_mux [$block findInst u_clock_gen.u_root_mux.u_mux]
if {$root_inv eq "NULL" || $root_mux eq "NULL"} {
  error "no root mux cells u_clock_gen.u_root_mux.u_inv and u_mux"
}
$root_inv setLocation {*}[$root_mux getLocation]
$root_inv setPlacementStatus PLACED
puts "root mux select inverter moved to the mux at [$root_mux getLocation]"

# The clock pin's own buffer can be left halfway to the mux, 90 um north of
# the pin in one run: the port's driver then charges that wire, the buffer's
# input slews slowly, and every register came 24 ps later at SS. It goes next
# to the pin. The mux takes the SLVT cell, as the tree's buffers do; it came
# out LVT in that run.
set clock_loads [[[$block findBTerm clk_core] getNet] getITerms]
if {[llength $clock_loads] != 1} {
  error "clk_core does not drive a single buffer after the tree"
}
set pin_buffer [[lindex $clock_loads 0] getInst]
set pin_box [[$block findBTerm clk_core] getBBox]
set core [$block getCoreArea]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$pin_buffer getMaster] getWidth] / 2}]
$pin_buffer setLocation $pin_x [$core yMin]
$pin_buffer setPlacementStatus PLACED
$root_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
puts "clock pin buffer [$pin_buffer getName] moved to [$pin_buffer getLocation], root mux [[$root_mux getMaster] getName]"
estimate_parasitics -placement

# TARGETS
# The target of a macro is the mean arrival at the registers around it less
# the lead.
set registers {}
set sum 0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set sum [expr {$sum + $arrival}]
  set box [$inst getBBox]
  lappend registers [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $arrival]
}
set mean [expr {$sum / [llength $registers]}]

foreach macro $macro_gates {
  lassign [dict get $pin_place [$macro getName]] x y
  set sum 0.0
  set count 0
  foreach register $registers {
    lassign $register register_x register_y arrival
    if {abs($register_x - $x) + abs($register_y - $y) <= $macro_clock_reach} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  dict set targets [$macro getName] [expr {($count ? $sum / $count : $mean) - $macro_clock_lead}]
}

# BRANCHES
# Branches of one clock net: the net itself and every net behind the tree
# buffers that were built on it. A branch of another net, a gated one above
# all, would change what clocks the macro.
proc tree_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
      return [$net getName]
    }
    set inst $driver
  }
  return ""
}

# A gate may join a branch wherever the branch has a pin: at the buffer that
# drives it, at the input of a tree buffer that it feeds, or at a gate that
# hangs on it. The arrival there already holds the branch wire up to that pin.
proc tap_of {net iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list $net [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc clock_taps {} {
  global block gates
  set taps {}
  set roots {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      set root [tree_root $inst]
      dict set roots $root 1
      set input [$inst findITerm A]
      dict lappend taps $root [tap_of [$input getNet] $input]
      set output [$inst findITerm Y]
      dict lappend taps $root [tap_of [$output getNet] $output]
    }
  }
  foreach root [dict keys $roots] {
    set net [$block findNet $root]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend taps $root [tap_of $net $iterm]
      }
    }
  }
  dict for {name gate} $gates {
    lassign $gate inst clock_pin root
    set iterm [$inst findITerm $clock_pin]
    if {[$iterm getNet] ne "NULL"} {
      dict lappend taps $root [tap_of [$iterm getNet] $iterm]
    }
  }
  return $taps
}

proc hang {gate clock_pin net cell} {
  [$gate findITerm $clock_pin] connect $net
  $gate swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
}

proc unhang {gate clock_pin} {
  [$gate findITerm $clock_pin] disconnect
  estimate_parasitics -placement
}

# How far the loads of a branch have moved since the tree was built, by all
# the gates hung on it so far
proc branch_shift {net} {
  global tree_arrivals
  set shift 0.0
  foreach iterm [$net getITerms] {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $tree_arrivals $key]} {
      set shift [expr {max($shift, [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] - [dict get $tree_arrivals $key])}]
    }
  }
  return $shift
}

# The enable's worst slack. Less the arrival at the gate's clock pin, it is
# the part that the cell sets (its setup), whatever branch the gate hangs on.
proc enable_slack {gate} {
  set paths [find_timing_paths -to [get_pins -of_objects [sta::db_to_sta_inst $gate] -filter "direction == input"] \
               -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "[$gate getName]: no timed path to its enable"
  }
  return [get_property [lindex $paths 0] slack]
}

proc miss {arrival target} {
  return [expr {$arrival < $target ? 2 * ($target - $arrival) : $arrival - $target}]
}

# GATE CELLS
# Hung for now on the nearest branch of its net, each gate is measured in
# every allowed cell: the delay from its clock pin to the macro, the slew at
# the macro and the cell's share of the enable's slack. A cell must keep the
# macro's clock pin within the slew limit.
set gate_insts [lmap macro $macro_gates {lindex [dict get $gates [$macro getName]] 0}]
set taps [clock_taps]
foreach macro $macro_gates {
  lassign [dict get $gates [$macro getName]] gate clock_pin root
  lassign [dict get $pin_place [$macro getName]] x y
  set nearest ""
  foreach tap [dict get $taps $root] {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  [$gate findITerm $clock_pin] connect [lindex $nearest 1]
}

foreach cell $macro_gate_cells {
  set master [[ord::get_db] findMaster $cell]
  foreach macro $macro_gates {
    [lindex [dict get $gates [$macro getName]] 0] swapMaster $master
  }
  estimate_parasitics -placement
  foreach macro $macro_gates {
    set name [$macro getName]
    lassign [dict get $gates $name] gate clock_pin
    set macro_pin [get_pins $name/clk]
    set arrival [get_property $macro_pin arrival_max_rise]
    set clock_arrival [get_property [get_pins [$gate getName]/$clock_pin] arrival_max_rise]
    set delay [expr {$arrival - $clock_arrival}]
    set slew [get_property $macro_pin slew_max_rise]
    set enable [expr {[enable_slack $gate] - $clock_arrival}]
    if {$slew <= $macro_gate_slew} {
      dict set delays $name $cell [list $delay $enable]
    }
    puts [format "%-44s %-20s delay %5.1f ps, slew %5.1f ps, enable slack %6.1f ps less the clock" \
      $name $cell $delay $slew $enable]
  }
}
foreach macro $macro_gates {
  set name [$macro getName]
  lassign [dict get $gates $name] gate clock_pin
  [$gate findITerm $clock_pin] disconnect
  if {![dict exists $delays $name]} {
    error "$name: no gate cell keeps its clock pin within $macro_gate_slew ps"
  }
}
estimate_parasitics -placement

# GATES ONTO THE REGISTER TREE
# For each gate the branches within reach are ranked by the arrival that
# branch, wire and cell promise, and the best few are tried in the timer. A
# trial costs its miss of the target, too early counting twice since the
# registers around spread late, and as much again as the gates hung on the
# branch so far delay its other loads, whose registers move with them. The
# cheapest trial wins, and of the trials within the window of it the one that
# leaves the enable most time. The search widens to twice the reach where no
# trial comes within the tolerance, and then to four times and to the whole
# net, because the registers around a macro may all sit behind register gates.
set tree_nets [lsort -unique [lmap macro $macro_gates {lindex [dict get $gates [$macro getName]] 2}]]
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set tree_arrivals {}
foreach net_name $tree_nets {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $gate_insts} {
      dict set tree_arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    }
  }
}

foreach macro $macro_gates {
  set name [$macro getName]
  lassign [dict get $gates $name] gate clock_pin root
  lassign [dict get $pin_place $name] x y
  set target [dict get $targets $name]
  puts [format "%s, target %.1f ps" $name $target]
  set choices {}
  set taps [clock_taps]
  foreach reach [list $macro_clock_reach [expr {2 * $macro_clock_reach}] [expr {4 * $macro_clock_reach}] 1e9] {
    set ranked {}
    foreach tap [dict get $taps $root] {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance > $reach} {
        continue
      }
      dict for {cell figures} [dict get $delays $name] {
        set expected [expr {$arrival + $macro_clock_wire * $distance + [lindex $figures 0]}]
        set key "[$net getName] $cell"
        if {![dict exists $ranked $key] || [miss $expected $target] < [lindex [dict get $ranked $key] 0]} {
          dict set ranked $key [list [miss $expected $target] $net $cell $distance $expected]
        }
      }
    }
    foreach candidate [lrange [lsort -real -index 0 [dict values $ranked]] 0 [expr {$macro_gate_trials - 1}]] {
      lassign $candidate predicted net cell distance expected
      if {[dict exists $choices "[$net getName] $cell"]} {
        continue
      }
      hang $gate $clock_pin $net $cell
      set shift [branch_shift $net]
      set actual [get_property [get_pins $name/clk] arrival_max_rise]
      set enable [expr {[get_property [get_pins [$gate getName]/$clock_pin] arrival_max_rise] \
        + [lindex [dict get $delays $name $cell] 1]}]
      dict set choices "[$net getName] $cell" [list [expr {[miss $actual $target] + $shift}] $enable $net $cell $distance $actual $shift]
      puts [format "  trial %-28s %-18s %6.1f ps, %6.1f promised, %5.1f um, branch %4.1f ps later" \
        [$net getName] $cell $actual $expected $distance $shift]
      unhang $gate $clock_pin
    }
    set ranked [lsort -real -index 0 [dict values $choices]]
    if {[llength $ranked] && [lindex $ranked 0 0] <= $macro_clock_tolerance} {
      break
    }
  }

  if {![llength $ranked]} {
    error "$name: no branch of its clock net to hang its gate on"
  }
  set best [lindex $ranked 0]
  foreach choice $ranked {
    if {[lindex $choice 0] <= [lindex $ranked 0 0] + $macro_gate_window && [lindex $choice 1] > [lindex $best 1]} {
      set best $choice
    }
  }
  lassign $best cost enable net cell distance actual shift
  hang $gate $clock_pin $net $cell
  dict set chosen $name [list $net $cell $distance $shift]
}

detailed_placement
estimate_parasitics -placement

# The chosen cells hold the macros' arrivals, so repair may not resize the
# gates or buffer the wire to the macro.
foreach macro $macro_gates {
  [lindex [dict get $gates [$macro getName]] 0] setDoNotTouch 1
  [[$macro findITerm clk] getNet] setDoNotTouch 1
}

# Constraints again behind the tree, so port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO ARRIVAL AND GATE ENABLES
# The enable is latched while the gate's clock is low, so its setup counts
# from the gate's own clock pin, ahead of the macro by the gate's delay.
set macro_arrivals {}
set macro_leads {}
set enable_slacks {}
foreach macro $macro_gates {
  set name [$macro getName]
  set gate [lindex [dict get $gates $name] 0]
  lassign [dict get $chosen $name] net cell distance shift
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set target [dict get $targets $name]
  lappend macro_arrivals $arrival
  lappend macro_leads [expr {$target + $macro_clock_lead - $arrival}]
  set slack [enable_slack $gate]
  lappend enable_slacks $slack
  puts [format "%-44s %6.1f ps for %6.1f through %s from %s, %.1f um, branch %.1f ps later, enable slack %.1f ps" \
    $name $arrival $target $cell [$net getName] $distance $shift $slack]
  dict incr gate_count $cell
}

set figures [dict merge [area_figures] [timing_figures]]
dict set figures clock_buffers [llength [get_cells clkbuf*]]
dict set figures mean_register_arrival_ps [format %.1f $mean]
dict set figures macro_arrival_ps [format "%.1f to %.1f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
dict set figures macro_lead_ps [format "%.1f to %.1f" [tcl::mathfunc::min {*}$macro_leads] [tcl::mathfunc::max {*}$macro_leads]]
dict set figures macro_gate_cells [join [lmap {cell count} $gate_count {list $count $cell}] ", "]
dict set figures macro_gate_enable_slack_ps [format %.1f [tcl::mathfunc::min {*}$enable_slacks]]
write_figures $figures
report_clock_latency > $report_dir/$stage.latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > $report_dir/$stage.hold.rpt

# SUPPLIES of the tree and repair buffers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
save_stage
