# SYNCHRONIZER FIRST STAGES
# A first stage is a flop inside a synchronizer whose D does not come from
# another flop of the same synchronizer, through buffers and inverters. No
# chain may end on one.
proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[string match SDF* [$master getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc synchronizer_first_stages {sync_list} {
  set sync_file [open $sync_list]
  set synchronizers [lmap line [split [string trim [read $sync_file]] \n] {lindex $line 1}]
  close $sync_file
  set first_stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach sync $synchronizers {
      if {[string first "$sync." $name] != 0} {
        continue
      }
      set driver [driving_flop [[$inst findITerm D] getNet]]
      if {$driver eq "" || [string first "$sync." [string map {\\ {}} [$driver getName]]] != 0} {
        dict set first_stages [$inst getName] $sync
      }
    }
  }
  return $first_stages
}

# The last flop of an order trades places with the nearest one before it
# that is not a first stage. An item of the order is an instance or a list
# that starts with one.
proc end_off_first_stage {order first_stages} {
  set end [expr {[llength $order] - 1}]
  if {![dict exists $first_stages [[lindex $order $end 0] getName]]} {
    return $order
  }
  for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $order $index 0] getName]]} {
      set keep [lindex $order $index]
      lset order $index [lindex $order $end]
      lset order $end $keep
      return $order
    }
  }
  error "every flop of a chain is a synchronizer's first stage"
}

# NETS LEFT UNREAD
# A net that drives no pin and no port goes, and so does its driver once
# nothing reads any of its outputs, back to the first cell still read.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    remove_unread_inst $driver
  }
}

proc remove_unread_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    error "scan flop [$inst getName] would be left unread"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    remove_unread $net
  }
}
