# Insertion delay and skew of the clock trees against the specification's
# limits, per domain and across the 2:1 and 4:1 crossings, at the corner whose
# cell libraries the session reads. Exits 1 on a miss.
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
line "corner $corner, [file tail $::env(STAGE_INPUT)], $wires"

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
foreach domain $domains {
  set pins [lsort -real -index 0 [dict get $latency $domain]]
  if {![llength $pins]} {
    line [format "%-9s no registers  FAIL" $domain]
    set failed 1
    continue
  }
  lassign [lindex $pins 0] early early_pin
  lassign [lindex $pins end] late late_pin
  set limit [dict get $insertion_limit $domain]
  line [format "%-9s %6d registers  insertion %6.1f to %6.1f ps  limit %d  %s" \
    $domain [llength $pins] $early $late $limit [verdict $late $limit]]
  line [format "%-9s skew %6.1f ps  limit %d  %s  (%s, %s)" \
    $domain [expr {$late - $early}] $skew_limit [verdict [expr {$late - $early}] $skew_limit] $early_pin $late_pin]
  set macros [lsort -real -index 0 [dict get $macro_latency $domain]]
  if {[llength $macros]} {
    set spread [expr {max($late, [lindex $macros end 0]) - min($early, [lindex $macros 0 0])}]
    line [format "%-9s %6d macros     arrival   %6.1f to %6.1f ps  skew with registers %6.1f ps  limit %d  %s" \
      $domain [llength $macros] [lindex $macros 0 0] [lindex $macros end 0] $spread $skew_limit \
      [verdict $spread $skew_limit]]
  }
}

# CROSSINGS
# Every endpoint of a path between two domains is held against every
# register of the other domain in its fan-in.
foreach launch $domains {
  foreach capture $domains {
    if {$launch eq $capture} {
      continue
    }
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set worst 0.0
    set worst_pair ""
    foreach path $paths {
      # An endpoint at a port or a macro pin has no register clock pin.
      set capture_object [get_property $path endpoint_clock_pin]
      if {$capture_object eq ""} {
        continue
      }
      set capture_pin [get_full_name $capture_object]
      if {![dict exists $pin_domain $capture_pin]} {
        continue
      }
      set capture_arrival [lindex [dict get $pin_domain $capture_pin] 1]
      foreach start [get_fanin -to [get_property $path endpoint] -startpoints_only -only_cells] {
        foreach clock_pin [get_pins -of_objects $start -filter "is_register_clock"] {
          set name [get_full_name $clock_pin]
          if {![dict exists $pin_domain $name] || [lindex [dict get $pin_domain $name] 0] ne $launch} {
            continue
          }
          set skew [expr {abs($capture_arrival - [lindex [dict get $pin_domain $name] 1])}]
          if {$skew > $worst} {
            set worst $skew
            set worst_pair "$name -> $capture_pin"
          }
        }
      }
    }
    line [format "%-8s -> %-8s %6d endpoints  skew %6.1f ps  limit %d  %s  (%s)" \
      $launch $capture [llength $paths] $worst $skew_limit [verdict $worst $skew_limit] $worst_pair]
  }
}

line [expr {$failed ? "FAIL clock targets at $corner" : "PASS clock targets at $corner"}]
close $out
exit $failed
