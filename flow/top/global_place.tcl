# ============================================================================
# global_place.tcl : unit regions and first global placement of fmb_top
# ============================================================================

source [file dirname [info script]]/../common.tcl

load_stage 3_pdn

set block      [ord::get_db_block]
set partitions [lmap pattern $top_site_instances {instance_of $top_site_master $pattern}]

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# Synthesis keeps unit names on registers alone. A unit's cells are its
# registers and every movable cell all of whose loads are among them, which
# takes in the next-state logic and the register clock gates but leaves any
# cell that also drives another unit, a partition or a port.
proc unit_cells {patterns} {
  global clock_gate_master
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$master isSequential]} {
      continue
    }
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set members $inst 1
        break
      }
    }
  }

  set pending [dict keys $members]
  while {[llength $pending]} {
    set inst    [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach input [$inst getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match *BTerm* $driver]} {
        continue
      }
      set cell   [$driver getInst]
      set master [$cell getMaster]
      if {[dict exists $members $cell] || [$cell isFixed] || [$master isBlock] ||
          ([$master isSequential] && [$master getName] ne $clock_gate_master)} {
        continue
      }
      set inside 1
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$output getNet] getBTerms]]} {
          set inside 0
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        dict set members $cell 1
        lappend pending $cell
      }
    }
  }
  return [dict keys $members]
}

proc cells_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# Box of a region: the west end beside the ports that serve its cells alone, or
# the band beside a partition's pins, centred on them. Each is sized for the
# unit's cells at the regions' utilization, on whole rows and sites.
proc region_box {place cells} {
  global block partitions top_region_utilization top_region_edge_strip top_halo \
    row_height row_site_width
  lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
  set area [expr {[cells_area $cells] / $top_region_utilization}]

  if {$place eq "west_end"} {
    set lx [snap_up [expr {$core_lx + $top_region_edge_strip}] $row_site_width $core_lx]
    set ux [snap_down [expr {[lindex [box_um [[lindex $partitions 0] getBBox]] 0] - $top_halo}] $row_site_width $core_lx]
    set members {}
    foreach inst $cells {
      dict set members $inst 1
    }
    set ports {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || ![llength [$net getITerms]]} {
        continue
      }
      set own 1
      foreach iterm [$net getITerms] {
        if {![dict exists $members [$iterm getInst]]} {
          set own 0
        }
      }
      if {$own} {
        lappend ports [lindex [box_um [$bterm getBBox]] 1]
      }
    }
    if {![llength $ports]} {
      error "region at the west end: no port serves its cells alone"
    }
    set centre [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
    set height [snap_up [expr {$area / ($ux - $lx)}] $row_height]
    if {$height > $core_uy - $core_ly} {
      error [format "region at the west end: %.0f um2 of cells do not fit %.2f um of width" $area [expr {$ux - $lx}]]
    }
    set ly [snap_down [expr {$centre - $height / 2}] $row_height $core_ly]
    set ly [expr {max($core_ly, min($ly, $core_uy - $height))}]
    set uy [expr {min($core_uy, $ly + $height)}]
    return [list $lx $ly $ux $uy]
  }

  lassign [split $place :] instance pattern
  set partition [$block findInst $instance]
  if {$partition eq "NULL"} {
    error "region beside $instance: no such partition"
  }
  set pins {}
  foreach iterm [$partition getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend pins [box_um [$iterm getBBox]]
    }
  }
  if {![llength $pins]} {
    error "region beside $instance: no pin of [[$partition getMaster] getName] matches $pattern"
  }
  lassign [box_um [$partition getBBox]] part_lx part_ly part_ux part_uy
  set centre_x [expr {([tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]] + \
                       [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]) / 2}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]

  # The row next to the partition stays free for its pins' diodes and buffers
  if {$centre_y > ($part_ly + $part_uy) / 2} {
    set ly [snap_up [expr {$part_uy + $top_halo + $row_height}] $row_height $core_ly]
    set uy [snap_down $core_uy $row_height $core_ly]
  } else {
    set ly $core_ly
    set uy [snap_down [expr {$part_ly - $top_halo - $row_height}] $row_height $core_ly]
  }
  if {$uy - $ly < $row_height} {
    error "region beside $instance: no row between the partition and the core edge"
  }
  set width [snap_up [expr {$area / ($uy - $ly)}] $row_site_width]
  set lx [snap_down [expr {$centre_x - $width / 2}] $row_site_width $core_lx]
  set lx [expr {max($part_lx, min($lx, $part_ux - $width))}]
  return [list $lx $ly [expr {$lx + $width}] $uy]
}

# Regions of units that the netlist may not hold yet are left out while none
# of them matches. Once one matches, every region must.
set regions  {}
set missing  {}
set optional 0
foreach {name place patterns} $top_unit_regions {
  set cells [unit_cells $patterns]
  if {[llength $cells]} {
    lappend regions $name $place $cells
    if {$name in $top_optional_regions} {
      set optional 1
    }
  } else {
    lappend missing $name $patterns
  }
}
foreach {name patterns} $missing {
  if {$name ni $top_optional_regions || $optional} {
    error "region $name: no register matches $patterns"
  }
  puts "global place: region $name left out, since no register matches $patterns"
}

# A region keeps every other cell out, also the buffers that repair and the
# tree builder add, which join no group. The regions are therefore sized to
# their units and leave the rest of the west end and the bands free.
#
# A stage beside a partition's pins holds a few registers. Small regions there
# took global placement from 2.00 to 2.46 mm of wire, since the placer spread
# the south band's credit buffers into the north band, so these registers are
# placed in their box, one a row, and held firm instead.
set firm {}
foreach {name place cells} $regions {
  lassign [region_box $place $cells] lx ly ux uy
  if {$place ne "west_end"} {
    set y $ly
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      if {$y + $row_height > $uy + 1e-6} {
        error "stage $name: more registers than rows in its box"
      }
      set orient ""
      foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == [to_dbu $y]} {
          set orient [$row getOrient]
        }
      }
      if {$orient eq ""} {
        error "stage $name: no row at y $y"
      }
      $inst setOrient $orient
      $inst setLocation [to_dbu $lx] [to_dbu $y]
      $inst setPlacementStatus FIRM
      lappend firm $name $inst
      set y [expr {$y + $row_height}]
    }
    puts [format "global place: stage %s held firm at %.2f %.2f, one register a row" $name $lx $ly]
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "global place: region %s at %.2f %.2f %.2f %.2f, %d cells of %.0f um2" \
    $name $lx $ly $ux $uy [llength $cells] [cells_area $cells]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven weights spread the south band's credit buffers along the band,
# which took global placement to 2.0 to 2.2 mm of wire and global routing to
# overflow in the south band; the top's paths keep their slack without them.
global_placement -routability_driven -density $top_place_density

# Repair in placement may remove cells of a group, so each is read again
foreach {name place cells} $regions {
  if {$place ne "west_end"} {
    continue
  }
  set cells [[$block findGroup $name] getInsts]
  set xs    [lmap inst $cells {to_um [[$inst getBBox] xMin]}]
  set ys    [lmap inst $cells {to_um [[$inst getBBox] yMin]}]
  puts [format "global place: region %s holds %d cells at x %.2f to %.2f, y %.2f to %.2f um" $name [llength $cells] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

save_stage 4_global_place
