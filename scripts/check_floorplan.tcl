# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/netlist.tcl

set level     $::env(CHECK_LEVEL)
set level_key [string map {fmb_ ""} $level]
source $flow_dir/$level_key/settings.tcl

set failures 0
set checks   0

proc verdict {passed item detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux - 1e-3 && $aux > $blx + 1e-3 && $aly < $buy - 1e-3 && $auy > $bly + 1e-3}]
}

proc grow {rect dx dy} {
  lassign $rect lx ly ux uy
  return [list [expr {$lx - $dx}] [expr {$ly - $dy}] [expr {$ux + $dx}] [expr {$uy + $dy}]]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/$tech_lef_path
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$bank_master.lef
foreach lef [split [expr {[info exists ::env(CHECK_VIEW_LEFS)] ? $::env(CHECK_VIEW_LEFS) : ""}] " "] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [box [$block getDieArea]]
set core  [box [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]] &&
            ![string match sg13g2_decap* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

# Hardened blocks of this level, in the planned order
if {$level eq "fmb_site"} {
  set patterns $site_bank_instances
  set orients  $site_bank_orients
} else {
  set patterns $top_site_instances
  set orients  [lrepeat [llength $top_site_instances] $top_site_orient]
}
set planned {}
foreach pattern $patterns {
  set found [lsearch -all -inline -glob [lmap inst $macros {plain_name $inst}] $pattern]
  verdict [expr {[llength $found] == 1}] "macro $pattern" "[llength $found] instance(s) match"
  lappend planned [lindex [lmap inst $macros {expr {[plain_name $inst] eq [lindex $found 0] ? $inst : [continue]}}] 0]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {$level eq "fmb_site"} {
  set frozen [list $site_die_width $site_die_height]
} else {
  set frozen [list $top_die_width $top_die_height]
}
set outline [list [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
verdict [expr {$die_lx == 0 && $die_ly == 0 && abs([lindex $outline 0] - [lindex $frozen 0]) < 1e-3 &&
               abs([lindex $outline 1] - [lindex $frozen 1]) < 1e-3}] outline \
  [format "die %.2f x %.2f um at (%.2f, %.2f), frozen %.2f x %.2f um" {*}$outline $die_lx $die_ly {*}$frozen]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
lassign $core core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

if {$level eq "fmb_site"} {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set low  [expr {$site_utilization - $site_utilization_below}]
  set high [expr {$site_utilization + $site_utilization_above}]
  verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.3f of the core (cells %.0f um2, banks %.0f um2), target %.2f to %.2f" $utilization $cell_area $macro_area $low $high]
} else {
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  verdict [expr {$utilization <= $top_band_utilization}] utilization \
    [format "%.3f of the core outside the partitions (cells %.0f um2), at most %.2f" $utilization $cell_area $top_band_utilization]
}

# ----------------------------------------------------------------------------
# Macros: status, orientation, order and spacing
# ----------------------------------------------------------------------------

set previous {}
foreach inst $planned orient $orients pattern $patterns {
  if {$inst eq ""} {
    continue
  }
  set status [$inst getPlacementStatus]
  verdict [expr {$status in {FIRM FIXED LOCKED}}] "macro [plain_name $inst] status" $status
  verdict [expr {[$inst getOrient] eq $orient}] "macro [plain_name $inst] orientation" "[$inst getOrient], planned $orient"
  lassign [box [$inst getBBox]] lx ly ux uy
  verdict [expr {$lx >= $core_lx - 1e-3 && $ux <= $core_ux + 1e-3 && $ly >= $core_ly - 1e-3 && $uy <= $core_uy + 1e-3}] \
    "macro [plain_name $inst] inside the core" [format "%.2f %.2f %.2f %.2f" $lx $ly $ux $uy]
  if {$previous ne ""} {
    lassign [box [$previous getBBox]] plx ply pux puy
    if {$level eq "fmb_site"} {
      verdict [expr {abs($plx - $lx) < 1e-3 && $uy <= $ply + 1e-3}] "macro [plain_name $inst] in the column" \
        [format "south of the bank before it by %.2f um" [expr {$ply - $uy}]]
    } else {
      set channel [expr {$lx - $pux}]
      verdict [expr {abs($ply - $ly) < 1e-3 && $channel > 0 && $channel <= $top_channel + 1e-3}] "macro [plain_name $inst] in the row" \
        [format "channel %.2f um, at most %.2f" $channel $top_channel]
    }
  }
  set previous $inst
}

# Bands and ends of the strip round the partition row
if {$level eq "fmb_top" && [lindex $planned 0] ne "" && [lindex $planned end] ne ""} {
  lassign [box [[lindex $planned 0] getBBox]] first_lx row_ly first_ux row_uy
  set last_ux [lindex [box [[lindex $planned end] getBBox]] 2]
  foreach {name size planned_size} [list \
      "south band" [expr {$row_ly - $die_ly}] $top_south_band \
      "north band" [expr {$die_uy - $row_uy}] $top_north_band \
      "west end"   [expr {$first_lx - $die_lx}] $top_west_end \
      "east end"   [expr {$die_ux - $last_ux}] $top_east_end] {
    verdict [expr {$size >= $planned_size - 0.01 && $size <= $planned_size + $row_height}] $name \
      [format "%.2f um, planned %.2f" $size $planned_size]
  }
  puts [format "INFO strip: %.2f x %.2f um, aspect %.2f" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] \
    [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

if {$level eq "fmb_site"} {
  set halo_x $site_halo_x
  set halo_y $site_halo_y
} else {
  set halo_x $top_halo
  set halo_y $top_halo
}
foreach inst $macros {
  set keepout [grow [box [$inst getBBox]] [expr {$halo_x - 0.01}] [expr {$halo_y - 0.01}]]
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [box [$row getBBox]] $keepout]} {
      incr rows
    }
  }
  set intruders 0
  foreach cell $cells {
    if {[overlaps [box [$cell getBBox]] $keepout]} {
      incr intruders
    }
  }
  verdict [expr {$rows == 0 && $intruders == 0}] "keep-out of [plain_name $inst]" \
    "$rows row(s) and $intruders cell(s) within $halo_x x $halo_y um"
}

# Between the backs of banks 1 and 2 no cell may stand
if {$level eq "fmb_site" && [llength $planned] == 4 && [lindex $planned 1] ne "" && [lindex $planned 2] ne ""} {
  set gap [list [lindex [box [[lindex $planned 1] getBBox]] 0] [lindex [box [[lindex $planned 2] getBBox]] 3] \
                [lindex [box [[lindex $planned 1] getBBox]] 2] [lindex [box [[lindex $planned 1] getBBox]] 1]]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
      lassign [box [$blockage getBBox]] lx ly ux uy
      if {$lx <= [lindex $gap 0] + 1e-3 && $ux >= [lindex $gap 2] - 1e-3 && $ly <= [lindex $gap 1] + 1e-3 && $uy >= [lindex $gap 3] - 1e-3} {
        set covered 1
      }
    }
  }
  verdict $covered "blockage between banks 1 and 2" [format "gap %.2f um" [expr {[lindex $gap 3] - [lindex $gap 1]}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {rect} {
  global die_lx die_ly die_ux die_uy
  lassign $rect lx ly ux uy
  if {abs($uy - $die_uy) < 1e-3} { return top }
  if {abs($ly - $die_ly) < 1e-3} { return bottom }
  if {abs($lx - $die_lx) < 1e-3} { return left }
  if {abs($ux - $die_ux) < 1e-3} { return right }
  return inside
}

if {$level eq "fmb_site"} {
  set rules  $site_pin_sides
  set middle $site_pin_middle
  set column [list 1e9 1e9 -1e9 -1e9]
  foreach inst $macros {
    lassign [box [$inst getBBox]] lx ly ux uy
    set column [list [expr {min($lx, [lindex $column 0])}] 0 [expr {max($ux, [lindex $column 2])}] 0]
  }
  set stretch(west) [list $die_lx [expr {[lindex $column 0] - $halo_x}]]
  set stretch(east) [list [expr {[lindex $column 2] + $halo_x}] $die_ux]
} else {
  set rules  $top_pin_sides
  set middle $top_pin_middle
  foreach inst $macros {
    set stretch(over:[plain_name $inst]) [list [lindex [box [$inst getBBox]] 0] [lindex [box [$inst getBBox]] 2]]
  }
}
set stretch(all)    [list -1e9 1e9]
set stretch(middle) [list [expr {($die_lx + $die_ux) / 2 - $middle}] [expr {($die_lx + $die_ux) / 2 + $middle}]]

set covered {}
foreach rule $rules {
  set patterns [lassign $rule edge part]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    lappend covered $name
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set rect [box [[lindex $pins 0] getBBox]]
    lassign $rect lx ly ux uy
    set along [expr {$edge in {top bottom} ? ($lx + $ux) / 2 : ($ly + $uy) / 2}]
    lassign $stretch($part) from to
    if {[pin_edge $rect] ne $edge || $along < $from - 0.01 || $along > $to + 0.01} {
      lappend wrong [format "%s at %.2f %.2f" $name $lx $ly]
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] "pins $patterns on $edge $part" \
    [expr {$count == 0 ? "no port matches" : "$count port(s)[expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 4] {, }]" : ""}]"}]
}

set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $covered} {
    lappend unlisted [$bterm getName]
  }
}
verdict [expr {[llength $unlisted] == 0}] "every signal port has a side" \
  [expr {[llength $unlisted] ? "unlisted: [join [lrange $unlisted 0 9] {, }]" : "[llength $covered] port(s)"}]

# Supply pins: partition stripes reach the south edge, top taps lie on it
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    verdict 0 "supply pins $net_name" "no port"
    continue
  }
  set south  0
  set shapes 0
  set spans  {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      incr shapes
      if {[um [$shape yMin]] <= $die_ly + 1e-3} {
        incr south
        lappend spans [list [um [$shape xMin]] [um [$shape xMax]]]
      }
    }
  }
  if {$level eq "fmb_site"} {
    verdict [expr {$south > 0}] "supply pins $net_name" "$south of $shapes shape(s) reach the south edge"
  } else {
    # A tap may be split in two shapes round the other rail's tap, so shapes
    # closer than two tap widths count as one tap
    set taps 0
    set reach {}
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$reach eq "" || $low - $reach > 2 * $top_tap_width} {
        incr taps
      }
      set reach [expr {$reach eq "" ? $high : max($reach, $high)}]
    }
    verdict [expr {$taps == $top_taps}] "supply taps $net_name" "$taps tap(s) of $south shape(s) on the south edge, planned $top_taps"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Spare flops stay off the chains
set scan_masters [dict values $scan_twins]
set scan_flops   {}
set spare_flops  0
foreach inst $cells {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    lappend scan_flops [$inst getName]
  }
}

# Next element after a net: a scan flop, a lockup latch or a block's chain,
# behind the buffers and inverters that repair may have added
proc chain_next {net} {
  global scan_masters lockup_master
  set next    {}
  set pending [list $net]
  set seen    {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {($pin eq "SCD" && $master in $scan_masters) || ($pin eq "D" && $master eq $lockup_master) ||
          ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend next $iterm
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend next $bterm
      }
    }
  }
  return $next
}

set expected [set ${level_key}_scan_chains]
set complete 0
set chained  {}
for {set chain 0} {$chain < $expected} {incr chain} {
  set scan_in  [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    verdict 0 "scan chain $chain" "no scan_in\[$chain\] or scan_out\[$chain\] port, or nothing on it"
    continue
  }
  set net      [$scan_in getNet]
  set length   0
  set lockups  0
  set blocks   0
  set fault    ""
  set domain   ""
  set last     ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set fault "[llength $next] successors after net [$net getName]"
      break
    }
    set iterm [lindex $next 0]
    if {[string match *BTerm* $iterm]} {
      if {[$iterm getName] ne [$scan_out getName]} {
        set fault "chain ends at port [$iterm getName]"
      }
      break
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr blocks
      set out [$inst findITerm [string map {scan_in scan_out} [[$iterm getMTerm] getName]]]
      set this_domain [clock_root [$inst findITerm clk]]
      set last ""
    } elseif {[$master getName] eq $lockup_master} {
      incr lockups
      set out [$inst findITerm Q]
      set this_domain lockup
    } else {
      incr length
      lappend chained [$inst getName]
      set out [$inst findITerm Q]
      set this_domain [clock_root [$inst findITerm CLK]]
      set last $inst
    }
    if {$this_domain ne "lockup" && $domain ne "" && $domain ne "lockup" && $this_domain ne $domain} {
      set fault "domain changes from $domain to $this_domain at [plain_name $inst] without a lockup latch"
      break
    }
    set domain $this_domain
    set net [$out getNet]
    if {$net eq "NULL"} {
      set fault "chain stops at [plain_name $inst]"
      break
    }
  }
  if {$fault eq "" && $last ne "" && [sync_first_stage $last [clock_root [$last findITerm CLK]]]} {
    set fault "ends on the first synchronizer stage [plain_name $last]"
  }
  if {$fault eq ""} {
    incr complete
  }
  verdict [expr {$fault eq ""}] "scan chain $chain" \
    [expr {$fault eq "" ? "$length flops, $blocks block segment(s), $lockups lockup latch(es)" : $fault}]
}
verdict [expr {$complete == $expected}] "scan chain count" "$complete complete, planned $expected"

set missing [expr {[llength $scan_flops] - [llength [lsort -unique $chained]]}]
verdict [expr {[llength $scan_flops] > 0 && $missing == 0}] "scan flops on chains" \
  "[llength [lsort -unique $chained]] of [llength $scan_flops] scan flops, $spare_flops spare flops off the chains"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set max_level  [[$tech findLayer TopMetal1] getRoutingLevel]
set set_level  [[$tech findLayer $routing_layer_max] getRoutingLevel]
verdict [expr {$set_level <= $max_level && $set_level > 0}] "routing layer setting" "$routing_layer_min to $routing_layer_max"

set above {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
        lappend above "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
        lappend above "[$bterm getName] [[$shape getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {[llength $above] == 0}] "nothing above TopMetal1" \
  [expr {[llength $above] ? [join [lsort -unique [lrange $above 0 9]] {, }] : "pins and supply wires within Metal1 to TopMetal1"}]

puts "check_floorplan: $level, $checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
