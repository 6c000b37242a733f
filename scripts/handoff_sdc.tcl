# OpenROAD's own timer runs this, as sign-off does, and not the layout tool.
# The layout tool lacks OpenSTA's internal commands, so the port-budget helper
# falls back to procs of its own there and picks other reference pins than
# sign-off. Plain sta has no database, so the helper can't tell the macros
# and counts their clock pins into the mean arrival of clk_core.

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN)
set out_file $::env(HANDOFF_SDC_OUT)

# LIBRARIES, NETLIST AND PARASITICS
# One corner a session, because with several loaded the generated clocks
# mix the corners' latencies, and the reference pins move with them.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# PROJECT CONSTRAINTS
# Read with the tree built, so that each budget is resolved to the register
# nearest the mean clock arrival at this corner, as sign-off resolves it.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)

# READ-BACK
set scratch $out_file.session
write_sdc -no_timestamp -digits 4 $scratch
set handle [open $scratch]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
file delete $scratch

set all_ports [lmap port [get_ports *] {get_full_name $port}]
foreach name $all_ports {
  if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
    dict incr bus_width $base
  }
}

# Ports as a get_ports list, whole buses as base[*].
proc port_list {names} {
  global bus_width
  set single {}
  set bits {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
      dict lappend bits $base $name
    } else {
      lappend single $name
    }
  }
  set items $single
  dict for {base members} $bits {
    if {[llength $members] == [dict get $bus_width $base]} {
      lappend items "$base\[*\]"
    } else {
      lappend items {*}$members
    }
  }
  return "\[get_ports {[join $items]}\]"
}

proc interface_of {port} {
  foreach {prefix name} {rx_ RECEIVE host_ HOST axil_ CONTROL ats_ ATS scan_ SCAN rst_ RESET clk_ CLOCK} {
    if {[string match $prefix* $port]} {
      return $name
    }
  }
  error "port $port belongs to no interface"
}

set clocks {}
set case {}
set drivers {}
set loads {}
set derates {}
set budgets {}
set exceptions {}
set propagated {}
set units {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
        $line -> direction value clock side reference port]} {
    dict lappend budgets [list $clock [interface_of $port] $direction $side $value $reference] $port
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    error "$mode $corner: a port budget without a reference pin: $line"
  } elseif {[regexp {^(create_clock|create_generated_clock|set_clock_uncertainty) } $line]} {
    lappend clocks $line
  } elseif {[regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $line -> clock]} {
    lappend propagated $clock
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
    dict lappend case $value $port
  } elseif {[regexp {^set_driving_cell (.+) \[get_ports \{(\S+)\}\]$} $line -> options port]} {
    dict lappend drivers $options $port
  } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
    dict lappend loads $value $port
  } elseif {[regexp {^set_timing_derate } $line]} {
    lappend derates $line
  } elseif {[regexp {^(set_max_delay|set_false_path) } $line]} {
    lappend exceptions [regsub -all {\s+} $line " "]
  } elseif {[regexp {^set_units } $line]} {
    lappend units $line
  } else {
    error "$mode $corner: no section for the line: $line"
  }
}
if {![dict size $budgets]} {
  error "$mode $corner: the session holds no port budget"
}

# HAND-OFF SDC
set lines {}
lappend lines "# Kilwinning-RBT, $mode mode at $corner, for the chip top's timer. Written by"
lappend lines "# scripts/handoff_sdc.tcl from the project's constraints on the routed netlist."
lappend lines "# Times are in ps and capacitances in fF, the units of the kit's Liberty."
lappend lines ""
lappend lines "# CLOCKS"
lappend lines {*}$clocks
lappend lines "set_propagated_clock \[get_clocks {[join $propagated]}\]"
lappend lines ""
lappend lines "# MODE"
dict for {value ports} $case {
  lappend lines "set_case_analysis $value [port_list $ports]"
}
lappend lines ""
lappend lines "# DRIVERS AND LOADS"
dict for {options ports} $drivers {
  lappend lines "set_driving_cell $options [port_list $ports]"
}
dict for {value ports} $loads {
  lappend lines "set_load -pin_load $value [port_list $ports]"
}
lappend lines ""
lappend lines "# DERATES"
lappend lines {*}$derates

# Budgets by clock, then interface, each against the register that sign-off
# takes as the mean clock arrival at this corner.
foreach clock [lsort -unique [lmap key [dict keys $budgets] {lindex $key 0}]] {
  foreach interface {RECEIVE HOST CONTROL ATS SCAN RESET CLOCK} {
    set keys [lsort [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 [dict keys $budgets] $clock] $interface]]
    if {![llength $keys]} {
      continue
    }
    lappend lines ""
    lappend lines "# $interface PORTS, [string toupper $clock]"
    foreach key $keys {
      lassign $key clock interface direction side value reference
      lappend lines "set_${direction}_delay $value -$side -clock \[get_clocks {$clock}\] -reference_pin \[get_pins {$reference}\] [port_list [dict get $budgets $key]]"
    }
  }
}
lappend lines ""
lappend lines "# RESETS"
lappend lines "# The reset pins are asynchronous. Each is bounded by one core period to the"
lappend lines "# first stage of its synchronizer, and has no hold check there."
lappend lines {*}$exceptions

set handle [open $out_file.new w]
puts $handle [join [concat $units $lines] \n]
close $handle
file rename -force $out_file.new $out_file

# REFERENCE PINS
foreach key [dict keys $budgets] {
  dict set references [lindex $key 0] [lindex $key 5] 1
}
dict for {clock pins} $references {
  puts "reference $mode $corner $clock [join [dict keys $pins]]"
}
puts "PASS handoff_sdc $mode $corner: [llength $lines] lines in [file tail $out_file]"
