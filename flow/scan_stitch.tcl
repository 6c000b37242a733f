source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl
source $flow_dir/scan_rules.tcl

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# FLOPS BY DOMAIN
# Every scan flop belongs to the clock that reaches its clock pin, the
# divided clock where the core clock passes the gate too. A chain never
# mixes clocks, so no lockup latch is needed.
set domains [dict create clk_core {} clk_h {} clk_q {}]
set seen {}
foreach clock {clk_q clk_h clk_core} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] $clock
      lappend flops $inst
    }
  }
  dict set domains $clock $flops
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "scan flops that no functional clock reaches: [llength $unclocked], such as [lrange $unclocked 0 4]"
}

set first_stages [synchronizer_first_stages $build_dir/synth/synchronizers.txt]
puts "synchronizer first stages: [dict size $first_stages]"

# CHAINS PER DOMAIN
# Chains go to the domains by flop count, at least one each, largest
# remainder first.
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {clock flops} $domains {
  set exact [expr {double($chain_count) * [llength $flops] / $total}]
  set count [expr {max(1, int($exact))}]
  dict set shares $clock $count
  dict set remainder $clock [expr {$exact - int($exact)}]
  incr given $count
}
foreach entry [lsort -real -decreasing -index 1 [lmap {clock rest} $remainder {list $clock $rest}]] {
  if {$given >= $chain_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}
while {$given > $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict incr shares $largest -1
  incr given -1
}

dict for {clock flops} $domains {
  puts "$clock: [llength $flops] flops, [dict get $shares $clock] chains"
}

# ORDER BY LOCATION
# A domain is cut into as many vertical strips as it has chains, with equal
# flop counts. Each chain runs north up the west half of its strip and back
# south down the east half, so both ends come back towards the south pins.
set chains {}
dict for {clock flops} $domains {
  set count [dict get $shares $clock]
  set placed [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre_of $inst]}]]
  set size [llength $placed]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last [expr {($strip + 1) * $size / $count - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order [lmap entry [concat $north $south] {lindex $entry 0}]
    set order [end_off_first_stage $order $first_stages]
    lappend chains [list $clock $order]
  }
}

# STITCH
# scan_in[i] feeds the first SI, each QN feeds the next SI, and the port
# buffer of scan_out[i] takes the last QN in place of the tie cell.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
# The clock tree stage orders the chains again and writes the final record,
# scan_chains.tsv; this one stays true for the placed design.
set record [open $build_dir/scan_chains_placed.tsv w]
puts $record "chain\tposition\tclock\tinstance"
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
      set out [odb::dbNet_create $block "scan_net_${index}_$position"]
      [$inst findITerm QN] connect $out
    }
    set previous $out
    puts $record "$index\t$position\t$clock\t[$inst getName]"
    incr position
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  if {[llength [$net getBTerms]] > 1} {
    set net [odb::dbNet_create $block "scan_out_net_$index"]
    $port connect $net
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set tied [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $previous
    remove_unread $tied
  } else {
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
          $iterm disconnect
        }
      }
      remove_unread_inst $driver
    }
    set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $net
  }
  lassign [centre_of [lindex $order end]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  puts [format "chain %2d  %-8s %5d flops  ends on %s" $index $clock [llength $order] [[lindex $order end] getName]]
  incr index
}
close $record

set figures [area_figures]
foreach chain $chains {
  lassign $chain clock order
  dict lappend lengths $clock [llength $order]
}
dict for {clock count} $shares {
  set sizes [dict get $lengths $clock]
  dict set figures chains_$clock "$count of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops"
}
dict set figures synchronizer_first_stages [dict size $first_stages]
write_figures $figures
save_stage
