source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc macros_of {master pattern} {
  set found {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc bank_of {name} {
  if {[regexp {bank[^0-9]*([0-9]+)} $name -> bank] || [regexp {\[([0-9]+)\]} $name -> bank]} {
    return $bank
  }
  return -1
}

# Area of a unit: its own registers and the logic in their fan-in, which
# synthesis leaves without the unit's name. Logic shared by two units
# counts in both.
proc cone_area {test} {
  global dbu
  set pins {}
  set area 0.0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![{*}$test [$inst getName]]} {
      continue
    }
    if {[$master isBlock]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && !is_register_clock"]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  if {![llength $pins]} {
    return $area
  }
  foreach cell [get_fanin -to $pins -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match SDF* [$master getName]] && ![string match DFF* [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Channel width between two facing columns: the unit's cells at the channel
# density over the column height, never under the least width, plus halos.
proc channel_width {area length} {
  global channel_density channel_min macro_halo macro_step_x
  set usable [expr {max($channel_min, $area / ($channel_density * $length))}]
  return [expr {ceil(($usable + 2 * $macro_halo) / $macro_step_x) * $macro_step_x}]
}

proc put {inst x y orient} {
  global macro_step_x macro_step_y
  set x [snap $x $macro_step_x]
  set y [snap $y $macro_step_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-44s %-16s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

# MACRO GROUPS
set region [macros_of fakeram_256x128 u_region*]
set staging [macros_of fakeram_256x128 u_stage*]
set lists [macros_of fakeram_256x64 u_stage*]
set cache [macros_of fakeram7_64x256 u_xlate*]
foreach {group count} [list region 4 staging 8 lists 2] {
  if {[llength [set $group]] != $count} {
    error "found [llength [set $group]] $group macros, expected $count"
  }
}

# Tag and data macro of each bank, tag first
set banks [dict create]
foreach inst $cache {
  set bank [bank_of [$inst getName]]
  if {$bank < 0} {
    error "no bank number in [$inst getName]"
  }
  dict lappend banks $bank $inst
}
set bank_numbers [lsort -integer [dict keys $banks]]
if {[llength $bank_numbers] < 4 || [llength $bank_numbers] > 8} {
  error "cache macros name [llength $bank_numbers] banks, accepted 4 to 8"
}

# Banks stand in rows of four; each column pair holds four banks, tag
# macros west and data macros east of their channel.
set cache_rows 4
set cache_pairs [expr {([llength $bank_numbers] + $cache_rows - 1) / $cache_rows}]
foreach bank $bank_numbers {
  set pair [dict get $banks $bank]
  if {[llength $pair] != 2} {
    error "bank $bank has [llength $pair] macros"
  }
  if {[regexp -nocase {data} [[lindex $pair 0] getName]] || [regexp -nocase {tag} [[lindex $pair 1] getName]]} {
    set pair [lreverse $pair]
  }
  dict set banks $bank $pair
}

lassign [master_size fakeram_256x128] wide_width wide_height
lassign [master_size fakeram7_64x256] cache_width cache_height
lassign [master_size fakeram_256x64] list_width list_height

# CHANNELS FROM MEASURED AREA
set region_length [expr {2 * $wide_height + $stack_gap}]
set cache_length [expr {$cache_rows * $cache_height + ($cache_rows - 1) * $stack_gap}]
# A staging group has four macros. As many as the core height takes stand
# in the east columns; the rest of each group forms a facing pair in the
# south, next to the east columns and clear of the cache.
set staging_rows [expr {min(4, int(($core_top - $core_bottom - 2 * $edge_gap + $stack_gap) / ($wide_height + $stack_gap)))}]
if {$staging_rows < 2} {
  error [format "staging columns of two do not fit the core height of %.3f um" [expr {$core_top - $core_bottom}]]
}
set staging_length [expr {$staging_rows * $wide_height + ($staging_rows - 1) * $stack_gap}]
# The region check sits in the west strip, so its channel only lets the
# macro pins out.
set region_channel [channel_width 0 $region_length]
set format_area [cone_area {string match u_fmt*}]
set format_channel [channel_width $format_area $staging_length]
set cache_channel {}
for {set pair 0} {$pair < $cache_pairs} {incr pair} {
  set members [lrange $bank_numbers [expr {$cache_rows * $pair}] [expr {$cache_rows * $pair + $cache_rows - 1}]]
  set area [cone_area [list apply {{members name} {
    expr {[string match u_xlate*u_bank* $name] && [lsearch -exact $members [bank_of $name]] >= 0}
  }} $members]]
  lappend cache_area $area
  lappend cache_channel [channel_width $area $cache_length]
}
set list_channel [channel_width 0 $list_height]

# ACROSS THE DIE
# Where the channels at the density do not fit beside the macros, the
# excess comes off them in proportion to their width above the least; their
# logic then spills out of the channel ends.
proc block_widths {} {
  global wide_width cache_width region_channel cache_channel format_channel back_gap cache_pairs
  set cache_block [expr {2 * $cache_pairs * $cache_width + ($cache_pairs - 1) * $back_gap}]
  foreach width $cache_channel {
    set cache_block [expr {$cache_block + $width}]
  }
  return [list [expr {2 * $wide_width + $region_channel}] $cache_block [expr {2 * $wide_width + $format_channel}]]
}
set core_width [expr {$core_right - $core_left}]
lassign [block_widths] region_block cache_block staging_block
set free [expr {$core_width - 2 * $edge_gap - $region_block - $cache_block - $staging_block - 2 * $back_gap}]
if {$free < 0} {
  set least [expr {ceil(($channel_min + 2 * $macro_halo) / $macro_step_x) * $macro_step_x}]
  set spare [expr {[tcl::mathop::+ {*}$cache_channel] + $format_channel - ($cache_pairs + 1) * $least}]
  if {$spare + $free < 0} {
    error [format "macros at the least channels are %.3f um wider than the core" [expr {-($spare + $free)}]]
  }
  set keep [expr {($spare + $free) / $spare}]
  set cache_channel [lmap width $cache_channel {expr {floor(($least + ($width - $least) * $keep) / $macro_step_x) * $macro_step_x}}]
  set format_channel [expr {floor(($least + ($format_channel - $least) * $keep) / $macro_step_x) * $macro_step_x}]
  puts "channels narrowed to [format %.0f [expr {100 * $keep}]]% of their width above the least"
  lassign [block_widths] region_block cache_block staging_block
  set free [expr {$core_width - 2 * $edge_gap - $region_block - $cache_block - $staging_block - 2 * $back_gap}]
}
puts [format "unit areas: cache pairs %s, formatter %.1f um2" [lmap area $cache_area {format %.1f $area}] $format_area]
puts [format "channels: region %.3f, cache %s, formatter %.3f, free %.3f um" \
  $region_channel $cache_channel $format_channel $free]

# REGION TABLE, north-west, two facing columns of two
set x [expr {$core_left + $edge_gap}]
set top [expr {$core_top - $north_gap}]
foreach inst $region column {0 0 1 1} row {0 1 0 1} {
  set column_x [expr {$x + $column * ($wide_width + $region_channel)}]
  set y [expr {$top - ($row + 1) * $wide_height - $row * $stack_gap}]
  put $inst $column_x $y [expr {$column ? "R0" : "MY"}]
}

# CACHE, centre north, banks in rows, tag and data facing
set x [expr {$core_left + $edge_gap + $region_block + $back_gap + $free / 2}]
foreach bank $bank_numbers order [lsearch -all $bank_numbers *] {
  set pair [expr {$order / $cache_rows}]
  set row [expr {$order % $cache_rows}]
  set pair_x $x
  for {set before 0} {$before < $pair} {incr before} {
    set pair_x [expr {$pair_x + 2 * $cache_width + [lindex $cache_channel $before] + $back_gap}]
  }
  set y [expr {$top - ($row + 1) * $cache_height - $row * $stack_gap}]
  lassign [dict get $banks $bank] tag data
  put $tag $pair_x $y MY
  put $data [expr {$pair_x + $cache_width + [lindex $cache_channel $pair]}] $y R0
}

# STAGING, east, two facing columns around the formatter, one per group
set x [expr {$core_right - $edge_gap - $staging_block}]
set bottom [expr {$core_bottom + (($core_top - $core_bottom) - $staging_length) / 2}]
set south_staging {}
foreach inst $staging index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  if {$row >= $staging_rows} {
    lappend south_staging [list $inst $column [expr {$row - $staging_rows}]]
    continue
  }
  set y [expr {$bottom + $row * ($wide_height + $stack_gap)}]
  put $inst [expr {$x + $column * ($wide_width + $format_channel)}] $y [expr {$column ? "R0" : "MY"}]
}
set east_left $x

# STAGING BEYOND THE COLUMNS, south, facing pairs west of the east columns
set south_channel [channel_width 0 $wide_height]
set south_width [expr {2 * $wide_width + $south_channel}]
set x [expr {$east_left - $back_gap - $south_width}]
set y [expr {$core_bottom + $piece_list_south}]
set cache_bottom $core_top
foreach inst $cache {
  set cache_bottom [expr {min($cache_bottom, [[$inst getBBox] yMin] / double($dbu))}]
}
foreach entry $south_staging {
  lassign $entry inst column row
  set macro_y [expr {$y + $row * ($wide_height + $stack_gap)}]
  if {$macro_y + $wide_height + $macro_halo > $cache_bottom - $macro_halo} {
    error [format "south staging at %.3f um runs into the cache at %.3f um" [expr {$macro_y + $wide_height}] $cache_bottom]
  }
  put $inst [expr {$x + $column * ($wide_width + $south_channel)}] $macro_y [expr {$column ? "R0" : "MY"}]
}
set lists_right [expr {[llength $south_staging] ? $x - $back_gap : $east_left - $back_gap}]

# PIECE LISTS, centre south, facing, west of the staging
set x [expr {min($lists_right, ($core_left + $core_right) / 2 + $piece_list_offset + $list_width + $list_channel / 2) - 2 * $list_width - $list_channel}]
set y [expr {$core_bottom + $piece_list_south}]
put [lindex $lists 0] $x $y MY
put [lindex $lists 1] [expr {$x + $list_width + $list_channel}] $y R0

# ROWS
# Rows end one halo short of every macro, which keeps cells off the macro
# pins. Taps follow the power grid, which drops the slivers of rows that no
# strap reaches.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set figures [area_figures]
dict set figures region_channel_um $region_channel
dict set figures cache_channels_um $cache_channel
dict set figures format_channel_um $format_channel
dict set figures free_width_um [format %.3f $free]
write_figures $figures
save_stage
