# Hold buffers and delay cells of a database by the path they sit on.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# A hold cell is one that hold repair put in (named hold*) or any delay cell,
# since sizing may turn a port or repair buffer into one.
proc is_hold_cell {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A port's own buffer stands between the port and the logic, so a string
# that starts or ends at one is on a port's path.
proc port_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach net [list [input_net $inst] [output_net $inst]] {
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

# SINKS
# The pins that a cell's string of hold cells ends on, as kinds: scan input,
# data pin of a flop or gate, macro pin, output port.
proc sink_kinds {inst} {
  set kinds {}
  set queue [list $inst]
  for {set depth 0} {[llength $queue] && $depth < 64} {incr depth} {
    set next {}
    foreach cell $queue {
      set net [output_net $cell]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        dict set kinds port 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_hold_cell $load]} {
          lappend next $load
        } elseif {[port_buffer $load]} {
          dict set kinds port 1
        } elseif {[[$load getMaster] isBlock]} {
          dict set kinds macro 1
        } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$load getMaster] getName]]} {
          dict set kinds scan 1
        } else {
          dict set kinds data 1
        }
      }
    }
    set queue $next
  }
  if {[llength $queue]} {
    error "a string of hold cells longer than 64 from [$inst getName]"
  }
  return [dict keys $kinds]
}

# The net that feeds the string: a port is the source when it drives it,
# itself or through its buffer.
proc fed_by_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {![is_hold_cell $driver]} {
      return [port_buffer $driver]
    }
    set inst $driver
  }
  error "a string of hold cells longer than 64 before [$inst getName]"
}

# CLASS
# A port on either end comes first, then a macro pin, then a functional
# data pin; a cell counts as a scan input only when every sink is an SI pin.
proc hold_class {inst} {
  set kinds [sink_kinds $inst]
  if {"port" in $kinds || [fed_by_port $inst]} {
    return port
  }
  if {"macro" in $kinds} {
    return macro_input
  }
  if {"data" in $kinds} {
    return functional_data
  }
  if {"scan" in $kinds} {
    return scan_input
  }
  error "hold cell [$inst getName] drives nothing"
}

set classes {scan_input functional_data macro_input port}
foreach class $classes {
  dict set counts $class 0
  dict set chained $class 0
  dict set delay_cells $class 0
}
set scan_flops 0
set repair_named 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  if {![is_hold_cell $inst]} {
    continue
  }
  if {[string match hold* [$inst getName]]} {
    incr repair_named
  }
  set class [hold_class $inst]
  dict incr counts $class
  if {[string match HB* [[$inst getMaster] getName]]} {
    dict incr delay_cells $class
  }
  set net [output_net $inst]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_hold_cell [$iterm getInst]]} {
      dict incr chained $class
      break
    }
  }
}
if {$scan_flops == 0} {
  error "no scan flops in $::env(HOLD_DB)"
}

# REPORT
set total [tcl::mathop::+ {*}[dict values $counts]]
set lines [list "# hold buffers and delay cells of $::env(HOLD_DB)"]
lappend lines [format "%-16s %7s %12s %19s" class cells delay_cells driving_hold_cell]
foreach class $classes {
  lappend lines [format "%-16s %7d %12d %19d" $class [dict get $counts $class] [dict get $delay_cells $class] [dict get $chained $class]]
}
lappend lines [format "%-16s %7d %12d %19d" total $total [tcl::mathop::+ {*}[dict values $delay_cells]] \
  [tcl::mathop::+ {*}[dict values $chained]]]
lappend lines "named by hold repair: $repair_named"

# The limit is optional, so that any database can be counted.
set verdict ""
if {[info exists ::env(HOLD_CELL_LIMIT)] && $::env(HOLD_CELL_LIMIT) ne ""} {
  set limit $::env(HOLD_CELL_LIMIT)
  set verdict [expr {$total <= $limit ? "PASS" : "FAIL"}]
  lappend lines "$verdict hold_cells $total of at most $limit"
}
set report [join $lines \n]
puts $report
if {[info exists ::env(HOLD_REPORT)]} {
  set out [open $::env(HOLD_REPORT) w]
  puts $out $report
  close $out
}
if {$verdict eq "FAIL"} {
  exit 1
}
