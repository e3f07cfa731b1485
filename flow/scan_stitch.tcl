# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage 4_global_place

set block        [ord::get_db_block]
set db           [ord::get_db]
set scan_masters [dict values $scan_twins]
set band_height  [expr {4 * $row_height}]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc center_x {inst} {
  set box [$inst getBBox]
  return [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instances cut into equal parts from west to east
proc split_by_x {insts parts} {
  set sorted [lmap pair [lsort -real -index 0 [lmap inst $insts {list [center_x $inst] $inst}]] {lindex $pair 1}]
  set count  [llength $sorted]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $result
}

# Bands of rows, walked in alternate directions
proc snake {insts ascending} {
  global band_height
  set keyed {}
  foreach inst $insts {
    set band [expr {int(floor([center_y $inst] / $band_height))}]
    set x    [center_x $inst]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list [expr {$ascending ? $band : -$band}] $x $inst]
  }
  return [lmap entry [lsort -real -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Up one lane, nearer the chain's start, and down the other
proc u_path {insts start_x} {
  if {[llength $insts] < 2} {
    return $insts
  }
  lassign [split_by_x $insts 2] west east
  set west_x [center_x [lindex $west 0]]
  set east_x [center_x [lindex $east end]]
  if {abs($start_x - $west_x) <= abs($start_x - $east_x)} {
    return [concat [snake $west 1] [snake $east 0]]
  }
  return [concat [snake $east 1] [snake $west 0]]
}

proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Latch open while the launching clock is low, placed by the launching flop
proc add_lockup {chain number source clock_net near} {
  global block db lockup_master tie_high_master
  set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_${chain}_$number]
  set tie   [odb::dbInst_create $block [$db findMaster $tie_high_master] scan_lockup_tie_${chain}_$number]
  foreach inst [list $latch $tie] {
    $inst setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
    $inst setPlacementStatus PLACED
  }
  [$latch findITerm D] connect $source
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect [output_net [$tie findITerm L_HI] scan_lockup_tie_${chain}_$number]
  return [output_net [$latch findITerm Q] scan_lockup_${chain}_$number]
}

# A reset that a tie cell holds off, directly or through the buffers that
# repair put on the tie's net, leaves the flop unknown after reset
proc reset_from_logic {inst} {
  set pin [$inst findITerm RESET_B]
  while {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set driver [net_driver [$pin getNet]]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[catch {$driver getInst} driver_inst]} {
      return 1
    }
    set master [[$driver_inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 1
    }
    set pin [$driver_inst findITerm A]
  }
  return 0
}

# A net that nothing reads goes, with a tie, buffer or inverter that drives
# it, and so on back along the buffers
proc remove_unloaded {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set master [[$driver getMaster] getName]
  if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    return
  }
  set input [$driver findITerm A]
  set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $driver
  if {$input_net ne "NULL"} {
    remove_unloaded $input_net
  }
}

# The one flop of a list whose data input a first synchronizer stage drives,
# or nothing: a captured word (qualified data) has no second stage
proc sync_second_stage {first candidates} {
  set seconds {}
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $candidates} {
      lappend seconds [$iterm getInst]
    }
  }
  return [expr {[llength $seconds] == 1 ? [lindex $seconds 0] : ""}]
}

proc chain_end_allowed {inst} {
  global domain
  return [expr {![sync_first_stage $inst $domain($inst)] && [reset_from_logic $inst]}]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
    set domain($inst) [clock_root [$inst findITerm CLK]]
  }
}

# Each chain: its flops, and the block segment that follows them, if any
set scan_blocks [set ${level_key}_scan_blocks]
set chains      {}
if {[llength $scan_blocks] == 0} {
  foreach part [split_by_x $flops [set ${level_key}_scan_chains]] {
    lappend chains [list $part {} {} {}]
  }
} else {
  set block_chains [set ${level_key}_scan_block_chains]
  foreach name $scan_blocks {
    set owned($name) {}
  }
  foreach inst $flops {
    set nearest {}
    foreach name $scan_blocks {
      set distance [expr {abs([center_x $inst] - [center_x [$block findInst $name]])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $name
        set best    $distance
      }
    }
    lappend owned($nearest) $inst
  }
  foreach name $scan_blocks {
    set parts [split_by_x $owned($name) $block_chains]
    for {set index 0} {$index < $block_chains} {incr index} {
      lappend chains [list [lindex $parts $index] [$block findInst $name] scan_in\[$index\] scan_out\[$index\]]
    }
  }
}

# The second stage of a synchronizer joins the chain of its first stage
foreach first $flops {
  if {![sync_first_stage $first $domain($first)]} {
    continue
  }
  set second [sync_second_stage $first $flops]
  if {$second eq ""} {
    continue
  }
  set moved {}
  foreach plan $chains {
    lassign $plan members segment segment_in segment_out
    set members [lsearch -all -inline -not -exact $members $second]
    if {$first in $members} {
      lappend members $second
    }
    lappend moved [list $members $segment $segment_in $segment_out]
  }
  set chains $moved
}

set total_lockups 0
set chain 0
foreach plan $chains {
  lassign $plan members segment segment_in segment_out
  set scan_in  [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  # Domains in turn, the block's own last so that it needs no lockup
  set tail_domain [expr {$segment eq "" ? "" : [clock_root [$segment findITerm clk]]}]
  set domains     [lsort -unique [lmap inst $members {set domain($inst)}]]
  if {$tail_domain in $domains} {
    set domains [concat [lsearch -all -inline -not -exact $domains $tail_domain] [list $tail_domain]]
  }
  set start_x [to_um [lindex [$scan_in getFirstPinLocation] 1]]
  set order {}
  foreach name $domains {
    set run {}
    foreach inst $members {
      if {$domain($inst) eq $name} {
        lappend run $inst
      }
    }
    lappend order {*}[u_path $run $start_x]
  }

  # A first synchronizer stage must feed its second stage alone, so the
  # second stage follows it in the chain wherever placement put it
  foreach first [lmap inst $order {expr {[sync_first_stage $inst $domain($inst)] ? $inst : [continue]}}] {
    set second [sync_second_stage $first $order]
    if {$second eq ""} {
      continue
    }
    set order  [lsearch -all -inline -not -exact $order $second]
    set order  [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
  }

  # A chain that ends on a flop must not end on a first synchronizer stage,
  # and its last flop must be reset, so that scan_out is known after reset
  if {$segment eq "" && [llength $order]} {
    set last [lindex $order end]
    if {![chain_end_allowed $last]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        set other [lindex $order $index]
        if {$domain($other) eq $domain($last) && [chain_end_allowed $other]} {
          set order [lreplace [lreplace $order $index $index $last] end end $other]
          break
        }
      }
    }
    if {![chain_end_allowed [lindex $order end]]} {
      error "chain $chain has no flop that may end it"
    }
  }

  # Wire the chain from its input port
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $source
  }
  set previous_domain {}
  set lockups 0
  set elements $order
  if {$segment ne ""} {
    lappend elements $segment
  }
  foreach element $elements {
    if {$element eq $segment} {
      set this_domain $tail_domain
    } else {
      set this_domain $domain($element)
    }
    if {$previous_domain ne "" && $this_domain ne $previous_domain} {
      set source [add_lockup $chain $lockups $source [[$previous findITerm CLK] getNet] $previous]
      incr lockups
    }
    if {$element eq $segment} {
      set pin [$segment findITerm $segment_in]
      $pin disconnect
      $pin connect $source
      set source [output_net [$segment findITerm $segment_out] scan_${chain}_[$segment getName]]
    } else {
      [$element findITerm SCD] connect $source
      set source [output_net [$element findITerm Q] scan_${chain}_[$element getName]]
    }
    set previous        $element
    set previous_domain $this_domain
  }

  # The output port moves to the last net, and the tie or buffers that drove
  # its constant go
  set old_net [$scan_out getNet]
  if {$old_net ne $source} {
    $scan_out disconnect
    $scan_out connect $source
    if {$old_net ne "NULL"} {
      remove_unloaded $old_net
    }
  }

  puts [format "scan stitch: chain %d, %d flops%s, %d lockup latches, %s" $chain [llength $order] \
    [expr {$segment eq "" ? "" : " and [$segment getName]"}] $lockups [join $domains ", "]]
  incr total_lockups $lockups
  incr chain
}

puts "scan stitch: $chain chains, [llength $flops] flops, $total_lockups lockup latches"

save_stage 5_scan_stitch
