source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP TO SCAN FLOPS
# Each DFFHQN or DFFLQN is rebuilt under its own name as the SDFH or SDFL of
# its size and threshold; the masters differ in pins, so swapMaster refuses
# them. Both have only QN, so the stored value keeps its polarity. SE joins
# scan_en now, and SI stays open until the chains are stitched by location.
set swapped 0
set left_over {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFF([HL])QNx([0-9])} $name {SDF\1x\2} twin]} {
    set scan_master [$db findMaster $twin]
    if {$scan_master eq "NULL"} {
      lappend left_over "[$inst getName] ($name)"
      continue
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DH|DL|SDF)} $name] && ![string match SDF* $name]} {
    lappend left_over "[$inst getName] ($name)"
  }
}
puts "swapped $swapped flops to scan flops"
if {[llength $left_over]} {
  error "flops without a scan twin: [llength $left_over], such as [lrange $left_over 0 4]"
}

set figures [area_figures]
dict set figures scan_flops $swapped
write_figures $figures
save_stage
