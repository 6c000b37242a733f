set stage_after_tree 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set source_clock [dict get {func clk_core shift scan_clk} $mode]
set out_ports [dict get {func {clk_h_out clk_q_out} shift {}} $mode]
set missing {}

# CORNER OF THE LIBRARIES
set cell_libraries [lsearch -all -inline -glob [lmap library [get_libs *] {get_name $library}] asap7sc7p5t_*]
if {![llength $cell_libraries] || [llength [lsearch -all -inline -not -glob $cell_libraries *_${corner}_*]]} {
  lappend missing "cell libraries of corner $corner"
}

# EXTRACTED WIRES
# The figures are handed to the chip top, which adds its own margins, so
# they are taken without the constraints' derates.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "FAIL clock_latency: [file tail $::env(STAGE_INPUT)] is not routed"
  exit 1
}
set spef [file rootname $::env(CLOCK_LATENCY_PART)].spef
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $spef
read_spef $spef
file delete $spef
unset_timing_derate
set_propagated_clock [all_clocks]

if {![llength [get_clocks -quiet $source_clock]]} {
  lappend missing "clock $source_clock"
}

# DOMAINS
# The divided domains are the registers behind their clock gates, found by
# structure because in shift mode scan_clk reaches every domain. The other
# registers on the source clock belong to the core domain.
set pin_domain {}
foreach {domain gate} {clk_h u_gate_h clk_q u_gate_q} {
  set gate_pin [get_pins -quiet *u_clock_gen?${gate}?u_icg/GCLK]
  if {[llength $gate_pin] != 1} {
    lappend missing "clock gate of $domain"
    continue
  }
  foreach cell [get_fanout -from $gate_pin -flat -only_cells] {
    foreach clock_pin [get_pins -of_objects $cell -filter is_register_clock] {
      dict set pin_domain [get_full_name $clock_pin] $domain
    }
  }
}

foreach domain {clk_core clk_h clk_q} {
  dict set arrivals $domain {}
}
set unclocked 0
set wrong_clock 0
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    continue
  }
  set name [get_full_name $pin]
  set domain [expr {[dict exists $pin_domain $name] ? [dict get $pin_domain $name] : "clk_core"}]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set expected [expr {$mode eq "func" ? $domain : $source_clock}]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  if {$clocks ne $expected} {
    incr wrong_clock
    continue
  }
  dict lappend arrivals $domain [get_property $pin arrival_max_rise]
}
if {$unclocked} {
  lappend missing "a clock at $unclocked registers"
}
if {$wrong_clock} {
  lappend missing "the clock of their domain at $wrong_clock registers"
}

# TABLE
set out [open $::env(CLOCK_LATENCY_PART) w]
puts $out "Late rising arrival from the clock pin in ps, extracted wires without derates, [file tail $::env(STAGE_INPUT)]"
set row "%-6s %-6s %-9s %-10s %9s %8s %8s %8s"
puts $out [format $row corner mode clock sinks registers min mean max]
foreach domain {clk_core clk_h clk_q} {
  set values [lsort -real [dict get $arrivals $domain]]
  if {![llength $values]} {
    lappend missing "registers of $domain"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format $row $corner $mode $source_clock $domain [llength $values] \
    [format %.1f [lindex $values 0]] [format %.1f $mean] [format %.1f [lindex $values end]]]
}

# Forwarded clocks: the latency to the pin itself.
foreach port $out_ports {
  set object [get_ports -quiet $port]
  set value [expr {[llength $object] ? [get_property $object arrival_max_rise] : ""}]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend missing "a timed port $port"
    continue
  }
  set value [format %.1f $value]
  puts $out [format $row $corner $mode $source_clock $port - $value $value $value]
}
close $out

if {[llength $missing]} {
  puts "FAIL clock_latency $mode $corner: missing [join $missing {, }]"
  exit 1
}
puts "PASS clock_latency $mode $corner"
