set view $::env(BOX_VIEW)
set mode $::env(BOX_MODE)
set corner $::env(BOX_CORNER)
set design $::env(DESIGN)
set flat_figures $::env(BOX_FLAT)

# PORTS BY INTERFACE
# name, port clock, its period in cycles of the box clock, setup uncertainty
# (ps), input and output budgets (ps), port patterns; the budgets are those of
# the mode's constraints, but for the reset pins, which have none (see FLAT).
# The test inputs of functional mode are held by case analysis, and the
# comparison shows that neither run times them.
set box_clock [dict get {func clk_core shift scan_clk} $mode]
set box_period [dict get {func 666.7 shift 10000} $mode]
set box_uncertainty [dict get {func 20 shift 300} $mode]
set interfaces [dict get {
  func {
    receive  clk_core 1 20 300  300  {rx_*}
    host     clk_h    2 40 600  600  {host_*}
    control  clk_h    2 40 650  650  {axil_*}
    ats      clk_q    4 80 1450 1450 {ats_*}
    test     clk_core 1 20 300  300  {scan_mode scan_en scan_in* scan_out*}
    reset    clk_core 1 20 300  -    {rst_*}
  }
  shift {
    scan     scan_clk 1 300 2000 2000 {scan_en scan_in* scan_out*}
    receive  scan_clk 1 300 2000 2000 {rx_*}
    host     scan_clk 1 300 2000 2000 {host_*}
    control  scan_clk 1 300 2000 2000 {axil_*}
    ats      scan_clk 1 300 2000 2000 {ats_*}
    test     scan_clk 1 300 2000 -    {scan_mode}
    reset    scan_clk 1 300 2000 -    {rst_*}
  }
} $mode]
# Forwarded clocks, whose late and early rising arrival at the pin is
# compared; the black box gives it by the model's arcs from the root clock.
set forwarded {clk_h_out clk_q_out}

proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend ports $port
    }
  }
  return $ports
}

proc port_slack {port type} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $port -path_delay $type -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Late and early rising arrival (ps) of a forwarded clock at its pin, as
# the timer propagates the root clock there; a dash where none arrives.
proc forwarded_arrival {name} {
  set port [get_ports -quiet $name]
  set values {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set value [expr {[llength $port] ? [get_property $port $property] : ""}]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      lappend values -
    } else {
      lappend values [format %.1f $value]
    }
  }
  return $values
}

# Port delays from the clock edge at the block pin, the same in both runs:
# the budget plus the mean arrival of the port clock at its registers. The
# black box has its root clock alone, so its delays also carry the port
# clock's setup uncertainty beyond the root clock's.
proc port_delays {clocks arrival extra_uncertainty} {
  global interfaces box_uncertainty
  foreach {interface port_clock cycles uncertainty input output patterns} $interfaces {
    set latency [dict get $arrival $port_clock]
    set extra [expr {$extra_uncertainty ? $uncertainty - $box_uncertainty : 0}]
    set launch [dict get $clocks $port_clock]
    foreach port [ports_of $patterns] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay -clock $launch -max [expr {$input + $latency + $extra}] $port
        set_input_delay -clock $launch -min $latency $port
      } else {
        set_output_delay -clock $launch -max [expr {$output - $latency + $extra}] $port
        set_output_delay -clock $launch -min [expr {-$latency}] $port
      }
    }
  }
}

# FLAT, ROUTED AND EXTRACTED
# Each port is timed twice: under the signed-off constraints, and under the
# port delays that the black box gets, taken from the port's own clock.
if {$view eq "flat"} {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(BOX_DB)
  set ::clock_tree_built 1
  read_sdc $::env(BOX_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(BOX_SPEF)

  set arrival {}
  set signed_off {}
  foreach {interface clock cycles uncertainty input output patterns} $interfaces {
    dict set arrival $clock [format %.3f [mean_clock_arrival $clock]]
  }
  foreach {interface clock cycles uncertainty input output patterns} $interfaces {
    foreach port [ports_of $patterns] {
      dict set signed_off [get_full_name $port] [list [port_slack $port max] [port_slack $port min]]
    }
  }

  foreach {interface clock cycles uncertainty input output patterns} $interfaces {
    foreach port [ports_of $patterns] {
      if {[get_property $port direction] eq "input"} {
        unset_input_delay $port
      } else {
        unset_output_delay $port
      }
    }
  }
  # The reset pins are bounded by a maximum delay to the synchronizers' first
  # stage that ignores clock latency, with no hold check. A Liberty arc can
  # hold no such bound, so both runs time these pins against the root clock
  # with the budget above instead, which checks the model's setup and hold
  # arcs at them.
  set reset_pins [get_ports {rst_core_n rst_h_n rst_q_n}]
  set reset_first [get_pins {*u_clock_gen?u_sync_core?first*/D *u_clock_gen?u_sync_h?first*/D *u_clock_gen?u_sync_q?first*/D}]
  if {[llength $reset_pins] != 3 || [llength $reset_first] != 3} {
    error "reset pins or their first synchronizer stages not found"
  }
  unset_path_exceptions -from $reset_pins -to $reset_first

  # A delay from a generated clock would count from its arrival at the
  # clock gate, so the divided ports launch from ideal clocks of their own.
  set launch [dict create $box_clock $box_clock]
  if {$mode eq "func"} {
    create_clock -name port_clk_h -period [expr {2 * $box_period}] -waveform [list 0 [expr {$box_period / 2}]]
    create_clock -name port_clk_q -period [expr {4 * $box_period}] -waveform [list 0 [expr {$box_period / 2}]]
    foreach {clock uncertainty} {port_clk_h 40 port_clk_q 80} {
      set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
      set_clock_uncertainty -hold 8 [get_clocks $clock]
    }
    dict set launch clk_h port_clk_h
    dict set launch clk_q port_clk_q
  }
  port_delays $launch $arrival 0
  if {[info exists ::env(BOX_PATHS)]} {
    foreach port $::env(BOX_PATHS) {
      report_checks -through [get_ports $port] -path_delay max -format full_clock_expanded
    }
  }

  set handle [open $flat_figures w]
  dict for {clock time} $arrival {
    puts $handle "arrival $clock $time"
  }
  foreach port $forwarded {
    puts $handle "forwarded $port [forwarded_arrival $port]"
  }
  foreach {interface clock cycles uncertainty input output patterns} $interfaces {
    foreach port [ports_of $patterns] {
      set name [get_full_name $port]
      puts $handle "port $name $interface [dict get $signed_off $name] [port_slack $port max] [port_slack $port min]"
    }
  }
  close $handle
  exit
}

# BLACK BOX FROM THE LIBERTY VIEW
# A wrapper of the same ports holds the block as one cell.
read_liberty $::env(BOX_LIB)
set wrapper [file dirname $::env(BOX_REPORT)]/${design}_box_${mode}_$corner.v
set ports {}
set declarations {}
set handle [open $::env(BOX_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_0-9]+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend ports $name
  } elseif {[llength $ports] && [regexp {^\s*wire\s} $line]} {
    break
  }
}
close $handle
set handle [open $wrapper w]
puts $handle "module ${design}_box ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design u_$design ([join [lmap name $ports {string cat .$name ($name)}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${design}_box

# FIGURES OF THE FLAT RUN
set arrival {}
set flat {}
set flat_forwarded {}
set handle [open $flat_figures]
foreach line [split [read $handle] \n] {
  switch -- [lindex $line 0] {
    arrival { dict set arrival [lindex $line 1] [lindex $line 2] }
    forwarded { dict set flat_forwarded [lindex $line 1] [lrange $line 2 end] }
    port { dict set flat [lindex $line 1] [lrange $line 2 end] }
  }
}
close $handle

# CONSTRAINTS
# Every arc of the model starts or ends at the root clock pin, so a port of a
# divided clock gets a multicycle of its period in core cycles, as the
# divided clock gives it inside the block.
create_clock -name $box_clock -period $box_period [get_ports $box_clock]
set_clock_uncertainty -setup $box_uncertainty [get_clocks $box_clock]
set_clock_uncertainty -hold 8 [get_clocks $box_clock]
set_propagated_clock [get_clocks $box_clock]
# The delay arcs of the model carry no derate and its checks do, so the
# model gets the derates of the constraints, as it will at the top.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
port_delays [dict map {clock launch} $arrival {set launch $box_clock}] $arrival 1
if {[info exists ::env(BOX_PATHS)]} {
  foreach port $::env(BOX_PATHS) {
    report_checks -through [get_ports $port] -path_delay max -format full_clock_expanded
  }
}
foreach {interface clock cycles uncertainty input output patterns} $interfaces {
  if {$cycles > 1} {
    foreach port [ports_of $patterns] {
      set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      set_multicycle_path $cycles -setup $side $port
      set_multicycle_path [expr {$cycles - 1}] -hold $side $port
    }
  }
}
set_load 4 [get_ports rx_ready]
set_load 8 [get_ports -filter "direction == output" {host_* axil_*}]
set_load 10 [get_ports -filter "direction == output" {ats_* scan_out* clk_h_out clk_q_out}]

# COMPARE
# Each port's worst path in both runs. The table gives, for the worst port
# of the flat run, its slack under the signed-off constraints too.
set tolerance $::env(BOX_TOLERANCE)
set lines {}
set failures {}
set untimed_checks {}
lappend lines [format "%-8s %-5s %5s  %-18s %10s %8s %8s  %s" interface check ports "worst port" "signed-off" flat box "box - flat, all ports"]
foreach {interface clock cycles uncertainty input output patterns} $interfaces {
  foreach type {max min} {
    set check [expr {$type eq "max" ? "setup" : "hold"}]
    set column [expr {$type eq "max" ? 3 : 4}]
    set rows {}
    foreach port [ports_of $patterns] {
      set name [get_full_name $port]
      if {![dict exists $flat $name]} {
        lappend failures "$name has no figure from the flat run"
        continue
      }
      set signed_off [lindex [dict get $flat $name] [expr {$column - 2}]]
      set flat_slack [lindex [dict get $flat $name] $column]
      set box_slack [port_slack $port $type]
      if {$flat_slack eq "-" && $box_slack eq "-"} {
        dict lappend untimed_checks $name $check
        continue
      }
      if {$flat_slack eq "-" || $box_slack eq "-"} {
        lappend failures "$name $check: timed in one run only (flat $flat_slack, box $box_slack)"
        continue
      }
      set difference [expr {$box_slack - $flat_slack}]
      lappend rows [list $name $signed_off $flat_slack $box_slack $difference]
      if {abs($difference) > $tolerance} {
        lappend failures [format "%s %s: flat %.1f ps, box %.1f ps" $name $check $flat_slack $box_slack]
      }
    }
    if {![llength $rows]} {
      continue
    }
    set worst [lindex [lsort -real -index 2 $rows] 0]
    set differences [lsort -real [lmap row $rows {lindex $row 4}]]
    lappend lines [format "%-8s %-5s %5d  %-18s %10s %8.1f %8.1f  %+.1f to %+.1f ps" $interface $check [llength $rows] \
      [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] [lindex $worst 3] [lindex $differences 0] [lindex $differences end]]
  }
}
# Ports with neither check timed in either run, by bus: all its bits, or
# how many of them.
set bits {}
set untimed_bits {}
foreach {interface clock cycles uncertainty input output patterns} $interfaces {
  foreach port [ports_of $patterns] {
    set name [get_full_name $port]
    set bus [regsub {\[[0-9]+\]$} $name {}]
    dict incr bits $bus
    if {[dict exists $untimed_checks $name] && [llength [dict get $untimed_checks $name]] == 2} {
      dict incr untimed_bits $bus
    }
  }
}
set untimed {}
dict for {bus count} $untimed_bits {
  set total [dict get $bits $bus]
  lappend untimed [expr {$total == 1 ? $bus : ($count == $total ? "$bus (all $total bits)" : "$bus ($count of $total bits)")}]
}

# Forwarded clocks: late and early rising arrival at the pin.
lappend lines ""
lappend lines [format "%-10s %-6s %8s %8s %8s" "forwarded" arrival flat box "box - flat"]
foreach port $forwarded {
  if {![dict exists $flat_forwarded $port]} {
    lappend failures "$port has no arrival from the flat run"
    continue
  }
  foreach side {late early} flat_value [dict get $flat_forwarded $port] box_value [forwarded_arrival $port] {
    if {$flat_value eq "-" || $box_value eq "-"} {
      lappend failures "$port $side arrival: flat $flat_value, box $box_value"
      continue
    }
    set difference [expr {$box_value - $flat_value}]
    lappend lines [format "%-10s %-6s %8.1f %8.1f %+8.1f" $port $side $flat_value $box_value $difference]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s arrival: flat %.1f ps, box %.1f ps" $port $side $flat_value $box_value]
    }
  }
}

lappend lines ""
lappend lines "Slack in ps, $mode mode at $corner; arrivals with the constraints' derates."
lappend lines "Ports that neither run times: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]."
lappend lines "The reset pins are timed against the root clock with a budget of the comparison's own: the"
lappend lines "constraints bound them by a maximum delay that no Liberty arc holds, and have no hold check there."
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [format "%s black box against flat: %d differences over %s ps" [expr {[llength $failures] ? "FAIL" : "PASS"}] \
  [llength $failures] $tolerance]

set handle [open $::env(BOX_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 30] \n]
if {[llength $failures]} {
  error "black box and flat timing differ at [llength $failures] ports"
}
