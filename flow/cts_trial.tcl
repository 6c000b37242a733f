source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, far from the
# registers' arrival. Their clock pins leave the net now and go back onto
# the tree of the same net afterwards, on a branch that reaches them early.
# A net that clocks macros alone keeps them, and gets its tree with the rest.
set macro_clocks {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set others 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      incr others
    }
  }
  if {$others} {
    lappend macro_clocks $inst
    dict set macro_nets [$inst getName] [$net getName]
  }
}
foreach inst $macro_clocks {
  [$inst findITerm clk] disconnect
}

# TREE
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -clock $cts_layers
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_slew $cts_max_slew
estimate_parasitics -placement

# MACROS ONTO THE REGISTER TREE
# The target of a macro is the mean arrival at the registers around it, the
# ones that its paths start and end at, less the lead.
set dbu [$block getDbUnitsPerMicron]
set arrivals {}
set registers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
  lappend registers [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $arrival]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

proc local_target {x y} {
  global registers macro_clock_reach macro_clock_lead mean
  set sum 0.0
  set count 0
  foreach register $registers {
    lassign $register register_x register_y arrival
    if {abs($register_x - $x) + abs($register_y - $y) <= $macro_clock_reach} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set local [expr {$count ? $sum / $count : $mean}]
  return [expr {$local - $macro_clock_lead}]
}

# Branches of one clock net: the net itself and every net behind the tree
# buffers that were built on it. A branch of another net, a gated one above
# all, would change what clocks the macro.
proc tree_root {inst} {
  set block [ord::get_db_block]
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

proc tap_of {net iterm} {
  global dbu
  set pin [sta::db_to_sta_pin $iterm]
  set box [[$iterm getInst] getBBox]
  return [list $net [get_property $pin arrival_max_rise] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_taps {} {
  global block
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      set output [$inst findITerm Y]
      dict lappend taps [tree_root $inst] [tap_of [$output getNet] $output]
    }
  }
  foreach root [dict keys $taps] {
    set net [$block findNet $root]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend taps $root [tap_of $net $iterm]
      }
    }
  }
  return $taps
}

# Each macro takes the branch within reach whose arrival, with the new
# buffer and the wire to it, comes nearest the target; the search widens to
# two and four times the reach where none comes within the tolerance. The
# delay of buffer and wire is learned from the last pass, macro by macro,
# and each macro keeps the branch of its best pass.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach macro $macro_clocks {
  dict set added [$macro getName] 35.0
}
set kept {}
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [clock_taps]
  set index 0
  foreach macro $macro_clocks {
    set root [dict get $macro_nets [$macro getName]]
    if {![dict exists $taps $root]} {
      set net [$block findNet $root]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict lappend taps $root [tap_of $net $iterm]
        }
      }
    }
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set target [local_target $x $y]
    dict set targets [$macro getName] $target
    set best ""
    foreach reach [list $macro_clock_reach [expr {2 * $macro_clock_reach}] [expr {4 * $macro_clock_reach}] 1e9] {
      foreach tap [dict get $taps $root] {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $reach || [string match macro_clock_net* [$net getName]]} {
          continue
        }
        set expected [expr {$arrival + [dict get $added [$macro getName]] + $macro_clock_wire * $distance}]
        # too early costs twice, since the registers around spread late
        set error [expr {$expected < $target ? 2 * ($target - $expected) : $expected - $target}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $net $distance $arrival $tap_x $tap_y]
        }
      }
      if {$best ne "" && ([lindex $best 0] <= $macro_clock_tolerance || $reach >= 4 * $macro_clock_reach)} {
        break
      }
    }
    lassign $best error net distance arrival tap_x tap_y
    if {$pass == 0} {
      set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
      set branch [odb::dbNet_create $block "macro_clock_net_$index"]
      [$buffer findITerm Y] connect $branch
      $pin connect $branch
    } else {
      set buffer [$block findInst "macro_clock_buffer_$index"]
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    dict set chosen [$macro getName] [list $net $distance $arrival]
    incr index
  }
  estimate_parasitics -placement
  foreach macro $macro_clocks {
    set name [$macro getName]
    lassign [dict get $chosen $name] net distance arrival
    set actual [get_property [get_pins $name/clk] arrival_max_rise]
    dict set added $name [expr {$actual - $arrival - $macro_clock_wire * $distance}]
    set miss [expr {$actual - [dict get $targets $name]}]
    set miss [expr {$miss < 0 ? -2 * $miss : $miss}]
    if {![dict exists $kept $name] || $miss < [lindex [dict get $kept $name] 0]} {
      dict set kept $name [list $miss $net $distance $arrival]
    }
  }
}

set index 0
foreach macro $macro_clocks {
  lassign [dict get $kept [$macro getName]] miss net distance arrival
  [[$block findInst "macro_clock_buffer_$index"] findITerm A] connect $net
  dict set chosen [$macro getName] [list $net $distance $arrival]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Constraints again behind the tree, so port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro arrival against the registers
set macro_arrivals {}
set macro_leads {}
foreach macro [macro_insts] {
  if {$macro ni $macro_clocks} {
    puts [format "%-44s %7.1f ps on its own tree" [$macro getName] [get_property [get_pins [$macro getName]/clk] arrival_max_rise]]
  }
}
foreach macro $macro_clocks {
  set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
  lappend macro_arrivals $arrival
  lassign [dict get $chosen [$macro getName]] net distance
  set target [dict get $targets [$macro getName]]
  lappend macro_leads [expr {$target + $macro_clock_lead - $arrival}]
  puts [format "%-44s %7.1f ps for %7.1f from %s, %.1f um" [$macro getName] $arrival $target [$net getName] $distance]
}

set figures [dict merge [area_figures] [timing_figures]]
dict set figures clock_buffers [llength [get_cells clkbuf*]]
dict set figures mean_register_arrival_ps [format %.1f $mean]
dict set figures macro_arrival_ps [format "%.1f to %.1f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
dict set figures macro_lead_ps [format "%.1f to %.1f" [tcl::mathfunc::min {*}$macro_leads] [tcl::mathfunc::max {*}$macro_leads]]
write_figures $figures
report_clock_latency > $report_dir/$stage.latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > $report_dir/$stage.hold.rpt

# SUPPLIES of the tree and repair buffers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
save_stage
