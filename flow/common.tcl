# ============================================================================
# common.tcl : kit files and shared steps of the layout flow
# ============================================================================

set_thread_count 8

set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/settings.tcl
source $flow_dir/netlist.tcl

# Options that only the layout tool in use takes, from the tool settings
if {![info exists ::env(FLOW_HOOKS)]} {
  error "FLOW_HOOKS is not set: the tool settings are missing"
}
source $::env(FLOW_HOOKS)

# Kit views
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $::env(FLOW_HOME)/$tech_lef_path
set cell_lef     $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set bank_lef     $kit_dir/sg13g2_sram/lef/$bank_master.lef
foreach {corner cells banks} $corner_libraries {
  set corner_libs($corner) [list \
    $kit_dir/sg13g2_stdcell/lib/$cells.lib \
    $kit_dir/sg13g2_sram/lib/${bank_master}_$banks.lib]
}

# Stage files of this level
set level     $::env(FLOW_LEVEL)
set level_dir $::env(FLOW_LEVEL_DIR)
set level_key [string map {fmb_ ""} $level]
set views     [split [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : ""}] " "]
source $flow_dir/$level_key/settings.tcl

# ----------------------------------------------------------------------------
# Reading and writing stages
# ----------------------------------------------------------------------------

# views holds pairs of LEF and Liberty of hardened blocks used at this level
proc read_views {} {
  global tech_lef cell_lef bank_lef views
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $bank_lef
  foreach {lef lib} $views {
    read_lef $lef
  }
  read_libraries
}

# With one corner the libraries serve every check. With several, each corner
# takes its own, and a view's Liberty is named by its corner (NAME_slow.lib).
proc read_libraries {{corners slow}} {
  global corner_libs views dont_use_cells
  if {[llength $corners] == 1} {
    foreach lib $corner_libs($corners) {
      read_liberty $lib
    }
    foreach {lef lib} $views {
      read_liberty [view_library $lib $corners]
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
      }
      foreach {lef lib} $views {
        read_liberty -corner $corner [view_library $lib $corner]
      }
    }
  }
  set_dont_use $dont_use_cells
}

proc view_library {lib corner} {
  return [string map [list _slow.lib _$corner.lib] $lib]
}

# The scan enable stays free in layout, so that repair builds its buffer tree
# and later hold repair sees the shift paths. Views keep the constraints as
# sign-off reads them (::view_constraints). Behind a built tree the clocks are
# propagated, and the port budgets count from the tree's mean arrival.
proc read_constraints {} {
  global platform_dir
  read_sdc $::env(FLOW_SDC)
  if {![info exists ::view_constraints] || !$::view_constraints} {
    unset_case_analysis [get_ports scan_en]
    bank_hold_margin
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  restore_via_resistance
}

# The platform's wire estimates give each via a tenth of the resistance that
# the technology LEF gives it, and the value is kept in the database, where
# extraction reads it. Every session puts the LEF's values back, as sign-off
# extracts with them.
proc lef_via_resistance {lef} {
  set file [open $lef r]
  set values {}
  set layer ""
  set cut 0
  while {[gets $file line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line - name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^END\s+(\S+)} $line - name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
      lappend values $layer $ohms
    }
  }
  close $file
  if {![llength $values]} {
    error "lef_via_resistance: no cut layer with a resistance in $lef"
  }
  return $values
}

proc restore_via_resistance {} {
  global tech_lef
  set tech [[ord::get_db] getTech]
  foreach {name ohms} [lef_via_resistance $tech_lef] {
    [$tech findLayer $name] setResistance $ohms
  }
}

# Worst setup and hold slack of the session
proc report_slacks {} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Detailed routing on the level's layers, its markers in the named report
proc route_in_detail {report} {
  global level_dir routing_layer_min routing_layer_max
  detailed_route \
    -output_drc           $level_dir/$report \
    -bottom_routing_layer $routing_layer_min \
    -top_routing_layer    $routing_layer_max
}

# Places the cells that a repair on extracted wires added, routes the nets
# that it changed and extracts the level again, so that the next repair
# starts from wires and not from estimates of the nets that lost theirs
proc route_repairs {corners name} {
  detailed_placement
  global_route -end_incremental
  route_in_detail 9_route_drc.rpt
  read_extracted $corners $name
  report_slacks
}

# Fill, the last checks of a routed stage and its database
proc fill_and_save {fill_cells stage} {
  global level_dir
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  check_antennas -report_file $level_dir/${stage}_antenna.rpt
  detailed_route -check_only -output_drc $level_dir/${stage}_check.rpt

  save_stage $stage
}

# A copy of a nominal parasitics file with the corner's wire capacitance
# scale (extracted_capacitance) in its capacitance unit
proc scale_spef {nominal corner scaled} {
  global extracted_capacitance
  set file [open $nominal r]
  set text [read $file]
  close $file
  set unit [string first "\n*C_UNIT 1 PF\n" $text]
  if {$unit < 0} {
    error "scale_spef: $nominal has no nominal capacitance unit (*C_UNIT 1 PF)"
  }
  set scale [dict get $extracted_capacitance $corner]
  set file [open $scaled w]
  if {$scale == 1} {
    puts -nonewline $file $text
  } else {
    puts -nonewline $file [string replace $text $unit [expr {$unit + 13}] "\n*C_UNIT $scale PF\n"]
  }
  close $file
}

# Nominal parasitics of the routed level, extracted from its DEF by the
# extractor that sign-off runs, with the same rules and cut resistances.
# The router's own extraction differs from it (specification, section
# 12.1), so every stage that measures a routed level extracts this way.
# Faults of the layout, such as wires that touch another net, stop it.
proc write_extracted {def nominal} {
  global flow_dir platform_dir tech_lef cell_lef bank_lef views
  write_def $def
  set ::env(FLOW_EXTRACT_LEFS)  [concat $tech_lef $cell_lef $bank_lef [lmap {lef lib} $views {set lef}]]
  set ::env(FLOW_EXTRACT_DEF)   $def
  set ::env(FLOW_EXTRACT_RULES) $platform_dir/rcx_patterns.rules
  set ::env(FLOW_EXTRACT_SPEF)  $nominal
  set log [file rootname $nominal].log
  if {[catch {exec {*}$::env(FLOW_EXTRACT_RUN) $flow_dir/extract.tcl > $log 2>@1} message]} {
    error "write_extracted: the extraction of $def failed ($message), see $log"
  }
  if {![file exists $nominal] || [file size $nominal] == 0} {
    error "write_extracted: no parasitics written to $nominal, see $log"
  }
}

# Parasitics extracted from the routed level, then read for each corner with
# its wire capacitance scaled as sign-off scales it. The nominal file and each
# corner's copy (NAME_CORNER.spef) stay in the level's folder.
proc read_extracted {corners name} {
  global level_dir
  set nominal $level_dir/${name}_nominal.spef
  write_extracted $level_dir/${name}_extracted.def $nominal
  foreach corner $corners {
    set scaled $level_dir/${name}_$corner.spef
    scale_spef $nominal $corner $scaled
    if {[llength $corners] == 1} {
      read_spef $scaled
    } else {
      read_spef -corner $corner $scaled
    }
  }
}

# The banks' inputs hold for up to 1.05 ns at the slow corner, where a small
# error of the estimates would break hold. Repair keeps this uncertainty for
# hold at their clock pins, in place of the constraints' own.
proc bank_hold_margin {} {
  global bank_hold_uncertainty
  set pins {}
  foreach iterm [bank_clock_pins] {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {[llength $pins]} {
    set_clock_uncertainty -hold $bank_hold_uncertainty $pins
  }
}

# The technology's own tracks miss the cells' grid on the lower layers, so
# these take the site width across and the metal pitch along the rows. Above
# them the pitch given for TopMetal1 (2.28 um) is below its width and spacing
# (3.28 um), so global routing would count tracks that detailed routing
# cannot use. Those layers take width and spacing as their pitch.
proc make_cell_tracks {} {
  global cell_track_layers row_site_width track_pitch_y
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    if {$name in $cell_track_layers} {
      make_tracks $name -x_pitch $row_site_width -y_pitch $track_pitch_y \
        -x_offset $row_site_width -y_offset $track_pitch_y
    } else {
      set pitch [to_um [expr {max([$layer getPitch], [$layer getWidth] + [$layer getSpacing])}]]
      make_tracks $name -x_pitch $pitch -y_pitch $pitch -x_offset [expr {$pitch / 2}] -y_offset [expr {$pitch / 2}]
    }
  }
}

# Signal layers end at TopMetal1, since TopMetal2 belongs to the chip
proc limit_routing_layers {} {
  global routing_layer_min routing_layer_max
  set_routing_layers -signal $routing_layer_min-$routing_layer_max \
    -clock $routing_layer_min-$routing_layer_max
}

proc load_netlist {} {
  global level
  read_views
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
  read_constraints
}

proc load_stage {name {corners slow}} {
  global level_dir
  read_libraries $corners
  read_db $level_dir/$name.odb
  read_constraints
  limit_routing_layers
}

proc save_stage {name} {
  global level_dir
  write_db $level_dir/$name.odb
  write_def $level_dir/$name.def
}

# Every port at its row of the level's pin table, fixed. Each pin is read
# back, so that a build whose pins differ from the table stops here.
proc place_pins_from_table {table_path die_width die_height} {
  set table [open $table_path r]
  set rows  [split [read $table] \n]
  close $table

  set block  [ord::get_db_block]
  set placed {}
  foreach row $rows {
    set words [regexp -all -inline {\S+} [lindex [split $row #] 0]]
    if {[llength $words] == 0} {
      continue
    }
    if {[lindex $words 0] eq "outline"} {
      if {[lmap value [lrange $words 1 end] {to_dbu $value}] ne [lmap value [list 0 0 $die_width $die_height] {to_dbu $value}]} {
        error "pin table outline [lrange $words 1 end] differs from the die, 0 0 $die_width $die_height"
      }
      continue
    }
    if {[llength $words] != 7} {
      error "pin table: unreadable row: $row"
    }
    lassign $words name edge layer lx ly ux uy
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin table: $name is not a port of [$block getName]"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]] \
      -pin_size [list [expr {$ux - $lx}] [expr {$uy - $ly}]]
    set shapes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    set shape  [lindex $shapes 0]
    if {[llength $shapes] != 1 || [[$shape getTechLayer] getName] ne $layer ||
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne [lmap value [list $lx $ly $ux $uy] {to_dbu $value}]} {
      error "pin $name placed as [llength $shapes] shape(s), the first [[$shape getTechLayer] getName] [box_um $shape], where the table gives $layer $lx $ly $ux $uy"
    }
    lappend placed $name
  }

  set unplaced {}
  foreach name [port_names *] {
    if {$name ni $placed} {
      lappend unplaced $name
    }
  }
  if {[llength $unplaced]} {
    error "no row of the pin table places [join $unplaced {, }]"
  }
  puts "floorplan: [llength $placed] pins placed from flow/[file tail [file dirname $table_path]]/[file tail $table_path]"
}

# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

proc snap_down {value pitch {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc to_dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc to_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Box of an instance or the core in microns: {lx ly ux uy}
proc box_um {rect} {
  return [list [to_um [$rect xMin]] [to_um [$rect yMin]] [to_um [$rect xMax]] [to_um [$rect yMax]]]
}

# Rows that cross a box lose the part inside it
proc cut_rows_across {lx ly ux uy} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[to_um [$box yMax]] <= $ly || [to_um [$box yMin]] >= $uy ||
        [to_um [$box xMax]] <= $lx || [to_um [$box xMin]] >= $ux} {
      continue
    }
    set site    [$row getSite]
    set step    [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set row_lx  [$box xMin]
    set row_ux  [$box xMax]
    set row_y   [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([to_dbu $lx] - $row_lx) / $step}]
    set east_start [expr {$row_lx + int(ceil(double([to_dbu $ux] - $row_lx) / $step)) * $step}]
    set east_sites [expr {($row_ux - $east_start) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_lx $row_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $step
    }
  }
}

# Names of the ports that match a glob pattern
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# The one instance of a master whose name matches a glob pattern
proc instance_of {master_name pattern} {
  set matched {}
  foreach inst [instances_of $master_name] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend matched $inst
    }
  }
  if {[llength $matched] != 1} {
    error "$pattern matches [llength $matched] instances of $master_name"
  }
  return [lindex $matched 0]
}

# Area of the standard cells in um2, with every flop counted as its scan twin
proc cell_area_with_scan {} {
  global scan_twins
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Centre of the placed cells whose names match a pattern, in dbu. A centre
# that falls on a macro or within clearance of it moves to the nearest point
# outside, so that its group lands in the rows beside the logic. With side
# east or west only the cells beyond that edge of the macros count.
proc unit_centre {patterns clearance {side ""}} {
  set block [ord::get_db_block]
  lassign [macro_span] macros_west macros_east
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {($side eq "east" && [$box xCenter] < $macros_east) || ($side eq "west" && [$box xCenter] > $macros_west)} {
      continue
    }
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "unit_centre: no placed instance matches $patterns [expr {$side eq "" ? "" : "$side of the macros"}]"
  }
  return [clear_of_macros [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $clearance]
}

# Centre of the macro pins that match INSTANCE/PIN patterns, in dbu
proc pin_centre {patterns clearance} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [plain_name $inst]/[[$iterm getMTerm] getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set box   [$iterm getBBox]
          set sum_x [expr {$sum_x + [$box xCenter]}]
          set sum_y [expr {$sum_y + [$box yCenter]}]
          incr count
          break
        }
      }
    }
  }
  if {!$count} {
    error "pin_centre: no macro pin matches $patterns"
  }
  return [clear_of_macros [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $clearance]
}

# West and east edges of the macros together, in dbu
proc macro_span {} {
  set west {}
  set east {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box  [$inst getBBox]
      set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
      set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
    }
  }
  return [list $west $east]
}

# A point moved to the nearest place outside every macro and its clearance
proc clear_of_macros {x y clearance} {
  set margin [to_dbu $clearance]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set lx  [expr {[$box xMin] - $margin}]
    set ly  [expr {[$box yMin] - $margin}]
    set ux  [expr {[$box xMax] + $margin}]
    set uy  [expr {[$box yMax] + $margin}]
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} {
      continue
    }
    set moves [list [expr {$x - $lx}] $lx $y  [expr {$ux - $x}] $ux $y \
                    [expr {$y - $ly}] $x $ly  [expr {$uy - $y}] $x $uy]
    set nearest [lindex [lsort -integer -index 0 [lmap {span to_x to_y} $moves {list $span $to_x $to_y}]] 0]
    lassign $nearest - x y
  }
  return [list $x $y]
}

# Spare gates for fixes in metal alone: a group beside the logic or the
# macro pins that each names, its inputs tied low (active-low pins high)
# through tie cells of at most eight loads, its outputs open. Repair must
# leave the gates as they are, so they are dont_touch. The flops are not,
# because the tree builder stops at a dont_touch sink. They take the root
# net of their group's clock instead, so that the tree reaches them, and a
# group with clock none holds no flops.
proc insert_spares {groups mix clock_port clearance} {
  global tie_low_master tie_high_master row_height
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set pitch  [to_dbu 6.0]
  set height [to_dbu $row_height]
  set total  0

  foreach {group spec} $groups {
    if {[dict exists $spec pins]} {
      lassign [pin_centre [dict get $spec pins] $clearance] centre_x centre_y
    } else {
      set side [expr {[dict exists $spec side] ? [dict get $spec side] : ""}]
      lassign [unit_centre [dict get $spec cells] $clearance $side] centre_x centre_y
    }
    set group_clock [expr {[dict exists $spec clock] ? [dict get $spec clock] : $clock_port}]
    set clock NULL
    if {$group_clock ne "none"} {
      set port [$block findBTerm $group_clock]
      if {$port eq "NULL"} {
        error "insert_spares: group $group names clock $group_clock, which is no port"
      }
      set clock [$port getNet]
    }

    set cells {}
    foreach {kind master_name count} $mix {
      set master [$db findMaster $master_name]
      if {$clock eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      }
    }

    # Ties, eight loads each
    set low  {}
    set high {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock
        } elseif {[string match *_B $pin]} {
          lappend high $iterm
        } else {
          lappend low $iterm
        }
      }
    }
    foreach {level loads tie_master} [list low $low $tie_low_master high $high $tie_high_master] {
      set kind [string map {sg13g2_ ""} $tie_master]
      for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set index [expr {$first / 8}]
        set tie   [odb::dbInst_create $block [$db findMaster $tie_master] spare_${group}_${kind}_$index]
        set net   [odb::dbNet_create $block spare_${group}_${level}_$index]
        [$tie getFirstOutput] connect $net
        foreach iterm [lrange $loads $first [expr {$first + 7}]] {
          $iterm connect $net
        }
        lappend cells $tie
      }
    }

    # Connections first, since a dont_touch cell takes none
    foreach inst $cells {
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }

    # Rows of eight round the centre, for legalization to settle
    set rows [expr {([llength $cells] + 7) / 8}]
    set index 0
    foreach inst $cells {
      set x [expr {$centre_x + ($index % 8 - 4) * $pitch}]
      set y [expr {$centre_y + ($index / 8 - $rows / 2) * $height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
    puts [format "spares: %s, %d cells at %.1f %.1f, flops on %s" $group [llength $cells] [to_um $centre_x] [to_um $centre_y] $group_clock]
    incr total [llength $cells]
  }
  global_connect
  puts "spares: $total cells in [expr {[llength $groups] / 2}] groups"
}

# After legalization the spares stay where they are, and each open output
# keeps one via position free of wiring on Metal2 and Metal3. Other nets and
# the groups' own ties had crossed outputs there, which then had no access
# point for a fix that holds every other net. The position is the one on the
# output's Metal1, on the tracks, farthest from the cell's other pins, so
# that their own vias stay clear of it. A fix in metal removes the blockages
# over each output that it connects before routing.
proc hold_spares {} {
  global tie_low_master tie_high_master row_site_width track_pitch_y
  set block  [ord::get_db_block]
  set tech   [[ord::get_db] getTech]
  set half   [to_dbu 0.145]
  set step_x [to_dbu $row_site_width]
  set step_y [to_dbu $track_pitch_y]
  set kept   0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] in [list $tie_low_master $tie_high_master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      set others {}
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] ni {POWER GROUND}} {
          lappend others {*}[pin_rects $other]
        }
      }
      set best     {}
      set distance -1
      foreach rect [pin_rects $iterm] {
        foreach point [via_points $rect $step_x $step_y] {
          set nearest [rect_distance {*}$point $others]
          if {$nearest > $distance} {
            set best     $point
            set distance $nearest
          }
        }
      }
      if {![llength $best]} {
        error "hold_spares: no via fits on [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lassign $best x y
      foreach layer {Metal2 Metal3} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
          [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      }
      incr kept
    }
  }
  puts "spares: a via position kept free on $kept open outputs"
}

# Points on the tracks where a Via1 fits inside a rectangle of Metal1, one
# way round or the other (0.29 by 0.21 um), or else its centre if a via fits
proc via_points {rect step_x step_y} {
  lassign $rect lx ly ux uy
  set long  [to_dbu 0.145]
  set short [to_dbu 0.105]
  set points {}
  for {set x [expr {int(ceil(double($lx + $short) / $step_x)) * $step_x}]} {$x <= $ux - $short} {incr x $step_x} {
    for {set y [expr {int(ceil(double($ly + $short) / $step_y)) * $step_y}]} {$y <= $uy - $short} {incr y $step_y} {
      if {($x - $lx >= $long && $ux - $x >= $long) || ($y - $ly >= $long && $uy - $y >= $long)} {
        lappend points [list $x $y]
      }
    }
  }
  if {![llength $points] && min($ux - $lx, $uy - $ly) >= 2 * $short && max($ux - $lx, $uy - $ly) >= 2 * $long} {
    lappend points [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
  }
  return $points
}

# Metal1 rectangles of an instance pin as placed, in dbu
proc pin_rects {iterm} {
  set transform [[$iterm getInst] getTransform]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $rects
}

# Least distance from a point to a list of rectangles, in dbu
proc rect_distance {x y rects} {
  set least 1e9
  foreach rect $rects {
    lassign $rect lx ly ux uy
    set dx [expr {max($lx - $x, 0, $x - $ux)}]
    set dy [expr {max($ly - $y, 0, $y - $uy)}]
    set least [expr {min($least, hypot($dx, $dy))}]
  }
  return $least
}

# Mean arrival at clock pins, midway between early and late, at one scene
# where several are loaded
proc mean_arrival {pins {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set sum     0.0
  set count   0
  foreach pin $pins {
    with_output_to_variable arrival { report_arrival {*}$options -digits 4 $pin }
    foreach {line clock edge early late} [regexp -all -inline -line {^\((\S+) ([v^])\) r (-?[\d.]+):(-?[\d.]+)} $arrival] {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "mean_arrival: no arrival at [llength $pins] pin(s)"
  }
  return [expr {$sum / $count}]
}

# Flop clock pins of a clock, macros left out
proc flop_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins  {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name     [get_full_name $pin]
    set instance [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {![[$instance getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Drivers of register clock pins whose slew at slow exceeds the limit take
# the next size of their family, round by round, until no pin exceeds it. A
# clock gate, which has one size, moves beside its registers first, and
# takes a buffer among them only if that is not enough. On a routed level,
# on the parasitics read, a gate takes the buffer at once, and the caller
# places the cells and routes the nets whose wires went.
proc sharpen_clock_leaves {limit {routed 0}} {
  global clock_leaf_buffer
  set db    [ord::get_db]
  set moved {}
  for {set round 1} {$round <= 4} {incr round} {
    set drivers {}
    foreach clock [all_clocks] {
      foreach pin [flop_clock_pins $clock] {
        if {[pin_slew $pin slow] > $limit} {
          set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
          if {$driver ne "NULL" && ![string match *BTerm* $driver]} {
            dict set drivers [$driver getInst] 1
          }
        }
      }
    }
    if {![dict size $drivers]} {
      break
    }
    set sized 0
    foreach inst [dict keys $drivers] {
      set master [[$inst getMaster] getName]
      set larger NULL
      if {[regexp {^(.*_)(\d+)$} $master -> family strength]} {
        set larger [$db findMaster $family[expr {$strength * 2}]]
      }
      if {$larger ne "NULL"} {
        $inst swapMaster $larger
        incr sized
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      set loads {}
      set x 0
      set y 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta::db_to_sta_pin $iterm]
          lassign [$iterm getAvgXY] found pin_x pin_y
          set x [expr {$x + $pin_x}]
          set y [expr {$y + $pin_y}]
        }
      }
      set x [expr {$x / [llength $loads]}]
      set y [expr {$y / [llength $loads]}]

      # A gate's leaf routes longer than the placement estimate, by up to
      # 0.03 ns of slew at slow, and the gate has no other size. On a routed
      # level it takes a buffer among its registers, and its old wire goes.
      if {$routed} {
        insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $loads -location [list [to_um $x] [to_um $y]] \
          -buffer_name clkbuf_sharp -net_name clknet_sharp
        set wire [$output getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        puts "clock leaves: [$inst getName] ($master) takes a buffer among its [llength $loads] loads, rerouted"
        incr sized
        continue
      }
      if {$inst ni $moved} {
        set box [$inst getBBox]
        $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        lappend moved $inst
        puts "clock leaves: [$inst getName] ($master) moves beside its [llength $loads] loads"
      } else {
        insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $loads -location [list [to_um $x] [to_um $y]] \
          -buffer_name clkbuf_sharp -net_name clknet_sharp
        puts "clock leaves: [$inst getName] ($master) takes a buffer among its [llength $loads] loads"
      }
      incr sized
    }
    if {!$routed} {
      detailed_placement
      estimate_parasitics -placement
    }
    puts "clock leaves: round $round, [dict size $drivers] drivers over $limit ns, $sized sized up or moved"
    if {!$sized} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Mean insertion delay of a partition's flops by the slew at its clock pin,
# from its view of each corner: {corner {slew delay ...}}
proc site_insertion_tables {corners} {
  global views top_site_clock_pin
  set tables {}
  foreach corner $corners {
    foreach {lef lib} $views {
      set name [string map [list _slow.lib _$corner.insertion] $lib]
      set file [open $name r]
      while {[gets $file line] >= 0} {
        if {[llength $line] != 3} {
          error "site_insertion_tables: unreadable line in $name: $line"
        }
        lassign $line clock slew delay
        if {$clock eq $top_site_clock_pin} {
          dict lappend tables $corner $slew $delay
        }
      }
      close $file
    }
    if {![dict exists $tables $corner] || [llength [dict get $tables $corner]] < 4} {
      error "site_insertion_tables: no insertion delays of $top_site_clock_pin at $corner"
    }
  }
  return $tables
}

# Insertion delay at a slew, between the table's points
proc insertion_at {table slew} {
  set points [lsort -real -index 0 [lmap {x y} $table {list $x $y}]]
  if {$slew > [lindex $points end 0]} {
    error "insertion_at: slew $slew ns beyond the table's [lindex $points end 0] ns"
  }
  for {set point 1} {$point < [llength $points] - 1 && $slew > [lindex $points $point 0]} {incr point} {}
  lassign [lindex $points [expr {$point - 1}]] x0 y0
  lassign [lindex $points $point] x1 y1
  return [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
}

# Latest rising slew at a pin at one corner, from the timer's own figure
proc pin_slew {pin corner} {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL"} {
    error "pin_slew: no corner $corner in this session"
  }
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set slew   [sta::Vertex_slew_scenes_string $vertex rise [list $scene] max 0 6]
  if {![string is double -strict $slew]} {
    error "pin_slew: no rising slew of [get_full_name $pin] at $corner"
  }
  return $slew
}

# Clock pins of the top's flops on a partition's port paths: those that
# drive its inputs and those that its outputs reach. The partition pins that
# match a pattern of the skip list (top_site_port_skip unless given) are
# left out.
proc port_path_registers {partition clock args} {
  global top_site_port_skip
  set skip [expr {[llength $args] ? [lindex $args 0] : $top_site_port_skip}]
  set flops {}
  foreach pin [flop_clock_pins $clock] {
    set name [get_full_name $pin]
    dict set flops [string range $name 0 [expr {[string last / $name] - 1}]] $pin
  }
  set registers {}
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      set skipped [expr {$skipped || [string match $pattern $name]}]
    }
    if {$skipped} {
      continue
    }
    set pin [get_pins [$partition getName]/$name]
    if {[$iterm isInputSignal]} {
      set points [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set points [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach point $points {
      set name [get_full_name $point]
      set owner [string range $name 0 [expr {[string last / $name] - 1}]]
      if {[dict exists $flops $owner]} {
        dict set registers $owner [dict get $flops $owner]
      }
    }
  }
  if {![dict size $registers]} {
    error "port_path_registers: no register of [get_name $clock] on the port paths of [$partition getName]"
  }
  return [dict values $registers]
}

# ----------------------------------------------------------------------------
# Clock tree on global routes
# ----------------------------------------------------------------------------

# Parasitics of the whole level on its global routes, foretold from the
# kit's extraction rules. Against the routed top, the estimate from placement
# alone misplaced the register clock pins behind the long trunks by up to
# 0.4 ns against each other, this one by up to 0.14 ns. The platform's wire
# values come back with the next read_constraints. Further options go to
# estimate_parasitics.
proc estimate_on_routes {args} {
  global platform_dir
  global_route
  forecast_extraction $platform_dir/rcx_patterns.rules
  estimate_parasitics -global_routing {*}$args
}

# Mean arrival of each clock pin at one scene, by the pin's full name
proc pin_arrivals {pins scene} {
  set arrivals {}
  foreach pin $pins {
    dict set arrivals [get_full_name $pin] [mean_arrival $pin $scene]
  }
  return $arrivals
}

# Instance pin of a full pin name in the database
proc database_pin {name} {
  set owner [string range $name 0 [expr {[string last / $name] - 1}]]
  return [[[ord::get_db_block] findInst $owner] findITerm [string range $name [expr {[string last / $name] + 1}] end]]
}

# Clock input of a buffer, inverter or clock gate of the tree, or NULL
proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input ne "NULL"} {
    return $input
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Cells of the clock tree above a clock pin, nearest first, as far as the
# cell that a port drives
proc clock_cells_above {name} {
  set iterm [database_pin $name]
  set cells {}
  while {[llength $cells] < 64} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || [string match *BTerm* $driver]} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set iterm [clock_input $inst]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}

# Clock pins of the flops that take an input port at their data pin or
# drive an output port, leaving out the clocks and the ports that match a
# pattern of the skip list
proc port_register_clock_pins {skip} {
  foreach direction {inputs outputs} ports [list [all_inputs -no_clocks] [all_outputs]] {
    set kept($direction) {}
    foreach port $ports {
      set matched 0
      foreach pattern $skip {
        set matched [expr {$matched || [string match $pattern [get_full_name $port]]}]
      }
      if {!$matched} {
        lappend kept($direction) $port
      }
    }
  }
  set points {}
  foreach pin [get_fanout -from $kept(inputs) -endpoints_only -flat] {
    if {[get_name $pin] eq "D"} {
      lappend points $pin
    }
  }
  lappend points {*}[get_fanin -to $kept(outputs) -startpoints_only -flat]
  set block [ord::get_db_block]
  set pins  {}
  foreach point $points {
    set name  [get_full_name $point]
    set owner [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst  [$block findInst $owner]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
      dict set pins $owner/CLK 1
    }
  }
  return [dict keys $pins]
}

# Clock pins that a cell of the clock tree reaches through buffers,
# inverters and clock gates: those of registers, partitions and the tree's
# other ends
proc clock_sinks_below {inst} {
  set sinks {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cells [lassign $cells cell]
    foreach iterm [[[$cell getFirstOutput] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load   [$iterm getInst]
      set output [$load getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" &&
          [clock_input $load] eq $iterm} {
        lappend cells $load
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Input pins on the net that a tree cell drives
proc cell_loads {inst} {
  set net [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Latest slew at a set of pins at one scene
proc worst_slew {pins scene} {
  return [tcl::mathfunc::max 0.0 {*}[lmap pin $pins {pin_slew $pin $scene}]]
}

# Sum over the leaf clusters of a group of clock pins of the farthest that a
# cluster's pins lie outside a window, in ns
proc window_excess {arrivals low high} {
  set worst {}
  dict for {name arrival} $arrivals {
    set leaf [[[net_driver [[database_pin $name] getNet]] getInst] getName]
    set outside [expr {max(0.0, $low - $arrival, $arrival - $high)}]
    if {![dict exists $worst $leaf] || [dict get $worst $leaf] < $outside} {
      dict set worst $leaf $outside
    }
  }
  return [tcl::mathop::+ 0.0 {*}[dict values $worst]]
}

proc arrival_spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Next size of a buffer or inverter of the tree in one of the lists of
# sizes, larger (step 1) or smaller (step -1), or nothing
proc tree_cell_size {inst step sizes} {
  set master [[$inst getMaster] getName]
  foreach list $sizes {
    set index [lsearch -exact $list $master]
    if {$index >= 0 && $index + $step >= 0} {
      return [lindex $list [expr {$index + $step}]]
    }
  }
  return ""
}
