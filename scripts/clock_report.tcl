set stage_after_tree 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

# LIMITS
# CLOCK_SKEW_LIMIT and CLOCK_INSERTION_LIMIT lower the limits, so that a miss
# can be shown on a good layout.
set insertion_limit {clk_core 380 clk_h 450 clk_q 450}
set skew_limit 60
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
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
foreach domain $domains {
  dict set latency $domain {}
  dict set macro_latency $domain {}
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
  if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    dict lappend macro_latency $domain [list $arrival $name]
  } else {
    dict lappend latency $domain [list $arrival $name]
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
