# ============================================================================
# netlist.tcl : names, drivers and clock domains in the database
# ============================================================================

# Name of an instance without the escapes of the netlist
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Driver of a net: an output pin of a cell, a port, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Clock domain of a clock pin: the port at the root of its tree, traced back
# through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match *BTerm* $driver]} {
      return [$driver getName]
    }
    set inst   [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return [plain_name $inst]
    }
  }
  return none
}

# A first synchronizer stage: its data comes from a register of another
# domain, or it is a reset synchronizer whose data is tied
proc sync_first_stage {inst domain} {
  # A reset synchronizer's first stage takes a constant one, also through
  # the buffers that repair puts on a shared tie net
  set data_net [[$inst findITerm D] getNet]
  while {$data_net ne "NULL"} {
    set driver [net_driver $data_net]
    if {$driver eq "NULL" || [string match *BTerm* $driver]} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tiehi* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    set data_net [[[$driver getInst] findITerm A] getNet]
  }
  set seen    {}
  set pending [list [$inst findITerm D]]
  while {[llength $pending] && [llength $seen] < 256} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *BTerm* $driver]} {
      continue
    }
    set source    [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL"} {
      if {[clock_root $clock_pin] ne $domain} {
        return 1
      }
      continue
    }
    foreach pin [$source getITerms] {
      if {[$pin isInputSignal]} {
        lappend pending $pin
      }
    }
  }
  return 0
}

# Clock pins of the banks, by their Liberty view
proc bank_clock_pins {} {
  global bank_master
  set pins {}
  foreach bank [instances_of $bank_master] {
    foreach pin [get_pins -of_objects [get_cells [$bank getName]] -filter "is_clock==1"] {
      lappend pins [$bank findITerm [get_property $pin lib_pin_name]]
    }
  }
  return $pins
}

# A clock net that a port reaches through buffers and inverters alone
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match *BTerm* $driver]} {
      return 1
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}
