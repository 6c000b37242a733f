set stage_after_tree 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

# LIMITS
# CLOCK_SKEW_LIMIT and CLOCK_INSERTION_LIMIT lower the limits, so that a miss
# can be shown on a good layout.
set insertion_limit {clk_core 380 clk_h 450 clk_q 450}
set skew_limit 60
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit [expr {min($skew_limit, $::env(CLOCK_SKEW_LIMIT))}]
}
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  dict for {domain limit} $insertion_limit {
    dict set insertion_limit $domain [expr {min($limit, $::env(CLOCK_INSERTION_LIMIT))}]
  }
}
set domains {clk_core clk_h clk_q}
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]

# Crossings that the design has. A group that the timer does not find fails
# the report. Other groups are reported when they have paths.
set required_crossings {{clk_core clk_h} {clk_h clk_core} {clk_core clk_q} {clk_q clk_core} {clk_q clk_h}}

set out [open $::env(CLOCK_REPORT) w]
set failed 0
proc line {text} {
  global out
  puts $text
  puts $out $text
}
proc verdict {value limit} {
  global failed
  if {$value > $limit} {
    set failed 1
    return FAIL
  }
  return PASS
}
proc miss {text} {
  global failed
  set failed 1
  line "FAIL $text"
}

# PARASITICS
# A routed database is extracted. Before routing the wires are estimated
# from the placement, and the report says so.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_propagated_clock [all_clocks]
if {$routed} {
  # Timing sees the extracted wires only once they are read back as SPEF.
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
  read_spef $spef
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from the placement"
}

line "Clock report at $corner, [file tail $::env(STAGE_INPUT)], $wires"
line "Late rising arrivals from the clk_core pin in ps, with the constraints' 5% derate."
line ""

# CORNER AND CLOCKS
set cell_libraries [lsearch -all -inline -glob [lmap library [get_libs *] {get_name $library}] asap7sc7p5t_*]
set other_corner [lsearch -all -inline -not -glob $cell_libraries *_${corner}_*]
if {![llength $cell_libraries] || [llength $other_corner]} {
  miss "cell libraries are not all of corner $corner: [lrange $other_corner 0 2]"
}
foreach domain $domains {
  if {![llength [get_clocks -quiet $domain]]} {
    miss "no clock $domain in the constraints"
  }
}

# LATENCY OF EVERY CLOCK PIN
# A register belongs to the clock at its clock pin, the divided one where
# the core clock passes the gate too. Macros stay apart from registers.
set dbu [$block getDbUnitsPerMicron]
foreach domain $domains {
  dict set latency $domain {}
  dict set macro_latency $domain {}
  dict set places $domain {}
}
set pin_domain {}
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  set domain ""
  foreach candidate {clk_q clk_h clk_core} {
    if {$candidate in $names} {
      set domain $candidate
      break
    }
  }
  if {$domain eq ""} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  dict set pin_domain $name [list $domain $arrival]
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_latency $domain [list $arrival $name]
  } else {
    dict lappend latency $domain [list $arrival $name]
    set box [$inst getBBox]
    dict lappend places $domain [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $arrival]
  }
}

# INSERTION AND SKEW WITHIN EACH DOMAIN
set row "%-9s %-9s %6s  %7s %7s %6s  %7s %6s  %s"
line "Insertion and skew within each domain"
line [format $row domain sinks count min max limit skew limit result]
foreach domain $domains {
  set pins [lsort -real -index 0 [dict get $latency $domain]]
  if {![llength $pins]} {
    miss "$domain has no registers"
    continue
  }
  lassign [lindex $pins 0] early early_pin
  lassign [lindex $pins end] late late_pin
  set limit [dict get $insertion_limit $domain]
  set skew [expr {$late - $early}]
  set result [expr {[verdict $late $limit] eq "PASS" && [verdict $skew $skew_limit] eq "PASS" ? "PASS" : "FAIL"}]
  line [format $row $domain registers [llength $pins] [format %.1f $early] [format %.1f $late] $limit \
    [format %.1f $skew] $skew_limit $result]
  puts "  $domain earliest $early_pin, latest $late_pin"

  # Macros are held to the domain's skew together with its registers.
  set macros [lsort -real -index 0 [dict get $macro_latency $domain]]
  if {[llength $macros]} {
    set macro_early [lindex $macros 0 0]
    set macro_late [lindex $macros end 0]
    set spread [expr {max($late, $macro_late) - min($early, $macro_early)}]
    set result [expr {[verdict $macro_late $limit] eq "PASS" && [verdict $spread $skew_limit] eq "PASS" ? "PASS" : "FAIL"}]
    line [format $row $domain macros [llength $macros] [format %.1f $macro_early] [format %.1f $macro_late] $limit \
      [format %.1f $spread] $skew_limit $result]
  }
}
line ""

# MACROS AGAINST THEIR REGISTERS
# Each macro is held to the insertion limit and, pair by pair, to the skew
# limit against the registers that it exchanges data with: those that start
# the paths into its inputs and those that end the paths from its outputs.
# The skew of a pair is the capture arrival less the launch arrival. The
# target is the flow's: the mean arrival of the registers of the domain within
# reach of the clock pin, less the lead.
proc register_clock_pins {cells} {
  global pin_domain
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      if {[dict exists $pin_domain [get_full_name $pin]]} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $pins]
}

proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

set buffer_cells {}
proc is_buffer {inst} {
  global buffer_cells
  set master [[$inst getMaster] getName]
  if {![dict exists $buffer_cells $master]} {
    set lib_cell [get_lib_cells -quiet */$master]
    dict set buffer_cells $master [expr {[llength $lib_cell] && [get_property [lindex $lib_cell 0] is_buffer]}]
  }
  return [dict get $buffer_cells $master]
}

set macro_row "%-48s %-21s %7s %7s %6s  %6s %7s %7s %7s %6s  %s"
set gate_row "%-48s %-21s %7s %7s %7s %9s"
set macro_lines {}
set gate_lines {}
foreach macro [macro_insts] {
  set name [$macro getName]
  set clock_pins [get_pins -quiet -of_objects [sta::db_to_sta_inst $macro] -filter "is_register_clock"]
  if {[llength $clock_pins] != 1 || ![dict exists $pin_domain [get_full_name $clock_pins]]} {
    miss "$name has no clocked clock pin"
    continue
  }
  set clock_pin [get_full_name $clock_pins]
  lassign [dict get $pin_domain $clock_pin] domain arrival
  set limit [dict get $insertion_limit $domain]

  # target
  set clock_iterm [sta::sta_to_db_pin $clock_pins]
  lassign [$clock_iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set sum 0.0
  set count 0
  foreach register [dict get $places $domain] {
    lassign $register register_x register_y register_arrival
    if {abs($register_x - $x) + abs($register_y - $y) <= $macro_clock_reach} {
      set sum [expr {$sum + $register_arrival}]
      incr count
    }
  }
  set target [expr {$count ? $sum / $count - $macro_clock_lead : "-"}]

  # registers that it exchanges data with
  set inputs [get_pins -of_objects [sta::db_to_sta_inst $macro] -filter "direction == input && is_register_clock == 0"]
  set outputs [get_pins -of_objects [sta::db_to_sta_inst $macro] -filter "direction == output"]
  set skews {}
  foreach pin [register_clock_pins [get_fanin -to $inputs -startpoints_only -only_cells]] {
    lassign [dict get $pin_domain $pin] other_domain other_arrival
    lappend skews [list [expr {$arrival - $other_arrival}] "$pin -> $clock_pin"]
  }
  foreach pin [register_clock_pins [get_fanout -from $outputs -endpoints_only -only_cells]] {
    lassign [dict get $pin_domain $pin] other_domain other_arrival
    lappend skews [list [expr {$other_arrival - $arrival}] "$clock_pin -> $pin"]
  }
  if {![llength $skews]} {
    miss "$name exchanges data with no register"
    continue
  }
  set skews [lsort -real -index 0 $skews]
  set low [lindex $skews 0 0]
  set high [lindex $skews end 0]
  set worst [expr {max(abs($low), abs($high))}]
  set worst_pair [lindex $skews [expr {abs($low) > abs($high) ? 0 : "end"}] 1]
  set result [expr {[verdict $arrival $limit] eq "PASS" && [verdict $worst $skew_limit] eq "PASS" ? "PASS" : "FAIL"}]

  # gate in front of it, and any buffers between
  set gate [clock_driver $clock_iterm]
  set buffers 0
  while {$gate ne "" && [is_buffer $gate]} {
    incr buffers
    set gate [clock_driver [lindex [lmap input [$gate getITerms] {
      if {[$input isInputSignal]} {set input} else continue
    }] 0]]
  }
  set gate_lib_cell [expr {$gate eq "" ? "" : [get_lib_cells -quiet */[[$gate getMaster] getName]]}]
  if {![llength $gate_lib_cell] || ![get_property [lindex $gate_lib_cell 0] is_clock_gate]} {
    miss "$name: no clock gate drives its clock"
    continue
  }
  set gate_cell [[$gate getMaster] getName]
  if {$buffers} {
    append gate_cell " +$buffers"
  }
  lappend macro_lines [format $macro_row $name $gate_cell [format %.1f $arrival] \
    [expr {$target eq "-" ? "-" : [format %.1f $target]}] $limit [llength $skews] \
    [format %.1f $low] [format %.1f $high] [format %.1f $worst] $skew_limit $result]
  puts "  $name worst pair $worst_pair"

  set gate_clock "-"
  set enable "-"
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $gate] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      set gate_clock [format %.1f [get_property $pin arrival_max_rise]]
    }
  }
  set paths [find_timing_paths -to [get_pins -of_objects [sta::db_to_sta_inst $gate] -filter "direction == input"] \
               -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set enable [format %.1f [get_property [lindex $paths 0] slack]]
  }
  set paths [find_timing_paths -to $inputs -path_delay min -group_path_count 1]
  set hold [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  lappend gate_lines [format $gate_row $name $gate_cell $gate_clock \
    [format %.1f [get_property $clock_pins slew_max_rise]] $enable $hold]
}
line "Macros against the registers that they exchange data with (skew: capture less launch)"
line [format $macro_row macro gate arrival target limit pairs min max worst limit result]
foreach text $macro_lines {
  line $text
}
line ""
line "Macro clock gates: arrival at the gate, slew at the macro, enable setup slack, hold slack at the macro's inputs"
line [format $gate_row macro gate arrival slew enable hold]
foreach text $gate_lines {
  line $text
}
line ""

# GATED BRANCHES
# The registers behind each clock gate of the design, except the gates that
# make the divided clocks, are held to the insertion limit and to the skew
# limit against the registers that feed them and that they feed. A branch
# whose spread against all of those passes is not looked at pair by pair.
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    dict set sources [get_full_name $pin] 1
  }
}
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [get_full_name [sta::db_to_sta_pin $iterm]]
    }
  }
  return $sinks
}

set branch_row "%-9s %6s %8s  %7s %7s %6s  %9s %7s %6s  %s"
set branches {}
foreach inst [$block getInsts] {
  set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {![llength $lib_cell] || ![get_property [lindex $lib_cell 0] is_clock_gate]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL" || [dict exists $sources [get_full_name [sta::db_to_sta_pin $output]]]} {
    continue
  }
  set pins {}
  foreach sink [branch_sinks [$output getNet]] {
    if {[dict exists $pin_domain $sink]} {
      lappend pins $sink
    }
  }
  if {![llength $pins] || [[[sta::sta_to_db_inst [get_property [get_pins [lindex $pins 0]] instance]] getMaster] isBlock]} {
    continue
  }
  set domain [lindex [dict get $pin_domain [lindex $pins 0]] 0]
  set arrivals [lsort -real [lmap pin $pins {lindex [dict get $pin_domain $pin] 1}]]
  set early [lindex $arrivals 0]
  set late [lindex $arrivals end]

  # Registers that exchange data with the branch, in any domain
  set cells [lsort -unique [lmap pin $pins {get_property [get_pins $pin] instance}]]
  set data_inputs [get_pins -of_objects $cells -filter "direction == input && is_register_clock == 0"]
  set data_outputs [get_pins -of_objects $cells -filter "direction == output"]
  set others [concat [register_clock_pins [get_fanin -to $data_inputs -startpoints_only -only_cells]] \
                [register_clock_pins [get_fanout -from $data_outputs -endpoints_only -only_cells]]]
  set other_arrivals [lsort -real [lmap pin $others {lindex [dict get $pin_domain $pin] 1}]]
  set worst 0.0
  if {[llength $other_arrivals]} {
    set worst [expr {max(abs($late - [lindex $other_arrivals 0]), abs([lindex $other_arrivals end] - $early))}]
  }

  # Pair by pair where the spread misses
  if {$worst > $skew_limit} {
    set worst 0.0
    foreach pin $pins {
      set arrival [lindex [dict get $pin_domain $pin] 1]
      set cell [get_property [get_pins $pin] instance]
      foreach other [concat \
          [register_clock_pins [get_fanin -to [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"] -startpoints_only -only_cells]] \
          [register_clock_pins [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells]]] {
        set worst [expr {max($worst, abs($arrival - [lindex [dict get $pin_domain $other] 1]))}]
      }
    }
  }
  dict lappend branches $domain [list [$inst getName] [llength $pins] $early $late [llength $others] $worst]
}

line "Gated branches by domain: registers behind each gate against the registers that they exchange data with"
line [format $branch_row domain gates registers min max limit exchange worst limit result]
foreach domain $domains {
  if {![dict exists $branches $domain]} {
    line [format $branch_row $domain 0 0 - - - - - - "no gates"]
    continue
  }
  set limit [dict get $insertion_limit $domain]
  set count 0
  set early 1e9
  set late -1e9
  set exchange 0
  set worst 0.0
  set failing {}
  foreach branch [dict get $branches $domain] {
    lassign $branch gate registers branch_early branch_late others branch_worst
    incr count $registers
    incr exchange $others
    set early [expr {min($early, $branch_early)}]
    set late [expr {max($late, $branch_late)}]
    set worst [expr {max($worst, $branch_worst)}]
    if {$branch_late > $limit || $branch_worst > $skew_limit} {
      lappend failing [format "%s: %d registers, %.1f to %.1f ps, worst skew %.1f ps" $gate $registers $branch_early $branch_late $branch_worst]
    }
  }
  set result [expr {[verdict $late $limit] eq "PASS" && [verdict $worst $skew_limit] eq "PASS" ? "PASS" : "FAIL"}]
  line [format $branch_row $domain [llength [dict get $branches $domain]] $count [format %.1f $early] [format %.1f $late] \
    $limit $exchange [format %.1f $worst] $skew_limit $result]
  foreach text $failing {
    line "  FAIL $text"
  }
}
line ""

# CROSSINGS
# Every endpoint of a path between two domains is held against every
# register of the launching domain in its fan-in. The skew of a pair is the
# capture arrival less the launch arrival, and its size is held to the limit.
set row "%-9s %-9s %9s %7s  %7s %7s %7s %6s  %s"
line "Skew on crossings, capture less launch arrival over every register pair"
line [format $row launch capture endpoints pairs min max worst limit result]
foreach launch $domains {
  foreach capture $domains {
    if {$launch eq $capture} {
      continue
    }
    set required [expr {[list $launch $capture] in $required_crossings}]
    set paths {}
    if {[llength [get_clocks -quiet $launch]] && [llength [get_clocks -quiet $capture]]} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                   -group_path_count 1000000 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
      if {$required} {
        miss "no path from $launch to $capture"
      } else {
        line [format $row $launch $capture 0 - - - - - "no paths"]
      }
      continue
    }
    set pairs 0
    set low ""
    set high ""
    set worst 0.0
    set worst_pair ""
    foreach path $paths {
      # An endpoint at a port has no clock pin.
      set capture_object [get_property $path endpoint_clock_pin]
      if {$capture_object eq ""} {
        continue
      }
      set capture_pin [get_full_name $capture_object]
      if {![dict exists $pin_domain $capture_pin] || [lindex [dict get $pin_domain $capture_pin] 0] ne $capture} {
        continue
      }
      set capture_arrival [lindex [dict get $pin_domain $capture_pin] 1]
      foreach start [get_fanin -to [get_property $path endpoint] -startpoints_only -only_cells] {
        foreach clock_pin [get_pins -of_objects $start -filter "is_register_clock"] {
          set name [get_full_name $clock_pin]
          if {![dict exists $pin_domain $name] || [lindex [dict get $pin_domain $name] 0] ne $launch} {
            continue
          }
          set skew [expr {$capture_arrival - [lindex [dict get $pin_domain $name] 1]}]
          incr pairs
          if {$low eq "" || $skew < $low} {
            set low $skew
          }
          if {$high eq "" || $skew > $high} {
            set high $skew
          }
          if {abs($skew) > $worst} {
            set worst [expr {abs($skew)}]
            set worst_pair "$name -> $capture_pin"
          }
        }
      }
    }
    if {!$pairs} {
      miss "$launch to $capture: [llength $paths] endpoints and no register pair found"
      continue
    }
    line [format $row $launch $capture [llength $paths] $pairs [format %.1f $low] [format %.1f $high] \
      [format %.1f $worst] $skew_limit [verdict $worst $skew_limit]]
    puts "  $launch -> $capture worst pair $worst_pair"
  }
}
line ""

line [expr {$failed ? "FAIL clock targets at $corner" : "PASS clock targets at $corner"}]
close $out
exit $failed
