set design $::env(DESIGN)

# LIBRARIES, NETLIST AND PARASITICS
if {[info exists ::env(TIMER_LEFS)]} {
  foreach lef $::env(TIMER_LEFS) {
    read_lef $lef
  }
}
foreach library $::env(TIMER_LIBS) {
  read_liberty $library
}
read_verilog $::env(TIMER_NETLIST)
link_design $design
read_spef $::env(TIMER_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TIMER_SDC)

# PORT SLACKS
# Worst setup and hold slack, in ps, of the constrained paths that start at an
# input or end at an output, and the other end of that path; a dash where no
# path is timed (a tied or unread bit, or a port held by case analysis). The
# port's own slack property is not used: on a port with no constrained path
# it gives a number all the same.
proc port_slack {port direction delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "[get_full_name $port]: path slack $slack"
    }
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set other [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      set worst [list $slack [get_full_name $other]]
    }
  }
  if {$worst eq {}} {
    return "- -"
  }
  return [format "%.2f %s" {*}$worst]
}

set lines {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set name [get_full_name $port]
  if {$direction ni {input output} || [string match clk_* $name] || $name eq "scan_clk"} {
    continue
  }
  lappend lines "port $name $direction [port_slack $port $direction max] [port_slack $port $direction min]"
}
lappend lines "end [llength $lines] ports"

set handle [open $::env(TIMER_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts "PASS handoff_timer: [llength $lines] lines in [file tail $::env(TIMER_REPORT)]"
