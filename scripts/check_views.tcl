# ============================================================================
# check_views.tcl : hand-off views against sign-off and flat timing
# ============================================================================

set folder   $::env(VIEWS_DIR)
set modes    $::env(VIEWS_MODES)
set corners  $::env(VIEWS_CORNERS)
set parts    $::env(VIEWS_PARTS)
set limit    $::env(VIEWS_LIMIT)
set scripts  [file dirname [info script]]
source $scripts/report_table.tcl
set failures {}

set levels [dict create \
  fmb_site [dict create netlist $::env(VIEWS_SITE_NETLIST) spefs $::env(VIEWS_SITE_SPEFS) \
             signoff $::env(VIEWS_SITE_SIGNOFF) sdc $::env(VIEWS_SITE_SDC)] \
  fmb_top  [dict create netlist $::env(VIEWS_TOP_NETLIST) spefs $::env(VIEWS_TOP_SPEFS) \
             signoff $::env(VIEWS_TOP_SIGNOFF) sdc $::env(VIEWS_TOP_SDC)]]

set lines [list "Hand-off views of fmb_site and fmb_top in [llength $modes] mode(s) and [llength $corners] corner(s), slack in ns, limit $limit ns" ""]

proc read_text {name} {
  set file [open $name r]
  set text [read $file]
  close $file
  return $text
}

# Slack difference, or a dash where either side has no path
proc difference {first second} {
  if {$first eq "-" || $second eq "-"} {
    return "-"
  }
  return [expr {$first - $second}]
}

# A slack to three places, or the dash of no path
proc shown {value} {
  if {$value eq "-"} {
    return "-"
  }
  return [figure $value]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Copies, since the layout may rewrite its results during a run. Each level
# and corner has the parasitics of the agreement session (NAME_handoff.spef)
# and sign-off's own (NAME.spef), which the model and flat sessions read.
set inputs [list \
  fmb_site.v   [dict get $levels fmb_site netlist] \
  fmb_top.v    [dict get $levels fmb_top netlist] \
  fmb_site.lef $::env(VIEWS_SITE_LEF)]
foreach corner $corners {
  if {![dict exists $::env(VIEWS_CORNER_NAMES) $corner]} {
    lappend failures "no sign-off name of the corner $corner"
    continue
  }
  set name [dict get $::env(VIEWS_CORNER_NAMES) $corner]
  foreach {key value} [list model $::env(VIEWS_SITE_LIBS) fmb_site $::env(VIEWS_SITE_SPEFS) fmb_top $::env(VIEWS_TOP_SPEFS)] {
    if {![dict exists $value $corner]} {
      lappend failures "no $key file at the corner $corner"
    }
  }
  if {[llength $failures]} {
    continue
  }
  lappend inputs $corner/fmb_site.lib [dict get $::env(VIEWS_SITE_LIBS) $corner]
  dict for {level settings} $levels {
    lappend inputs $corner/${level}_handoff.spef [dict get $settings spefs $corner] \
                   $corner/$level.spef [dict get $settings signoff]/parasitics/$name.spef
  }
}

file delete -force $folder
file mkdir $folder/inputs
lappend lines "Inputs as copied"
foreach {name file} $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend failures "missing $file"
    continue
  }
  file mkdir [file dirname $folder/inputs/$name]
  file copy $file $folder/inputs/$name
  lappend lines [format "  %-28s %-58s %s" $name $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M"]]
}
lappend lines ""

# A netlist as the sorted list of its statements, each instance with its
# connections sorted, since writers order pins and wires their own way
proc netlist_statements {name} {
  set statements {}
  foreach statement [split [read_text $name] ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    set split [string first " (" $statement]
    set pins [regexp -all -inline {\.[^\s(]+ ?\((?:[^()]|\([^()]*\))*\)} [string range $statement $split end]]
    if {[llength $pins]} {
      lappend statements [concat [string range $statement 0 $split] [lsort $pins]]
    } else {
      lappend statements [lsort [regexp -all -inline {[^\s,(){}]+} $statement]]
    }
  }
  return [lsort $statements]
}

# Sign-off timed the netlist that its own run wrote from the layout, which
# must be the one handed off
dict for {level settings} $levels {
  set signoff_netlist [dict get $settings signoff]/layout/final.v
  if {![file isfile $signoff_netlist]} {
    lappend failures "missing $signoff_netlist"
  } elseif {[file isfile $folder/inputs/$level.v] &&
            [netlist_statements $signoff_netlist] ne [netlist_statements $folder/inputs/$level.v]} {
    lappend failures "$level: the netlist [dict get $settings netlist] differs from sign-off's $signoff_netlist"
  }
  if {![file isfile [dict get $settings sdc]]} {
    lappend failures "missing [dict get $settings sdc]"
  }
}
if {[llength $failures]} {
  finish "views check" $::env(VIEWS_TABLE)
}

# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

# Every endpoint's worst slack from the slack lines of sign-off's facts file
# (slack, side, check, port, slack in ns, pin, startpoint). Its worst slack
# lines and the worst path of each report must agree with them, so that a
# change of either format fails here.
proc signoff_slacks {level mode corner} {
  global failures
  set run [dict get $::levels $level signoff]/timing/$mode/[dict get $::env(VIEWS_CORNER_NAMES) $corner]
  foreach name {sta.tsv setup.rpt hold.rpt} {
    if {![file isfile $run/$name] || [file size $run/$name] == 0} {
      lappend failures "$level $mode $corner: missing sign-off report $run/$name"
      return {}
    }
  }
  set slacks [dict create]
  set worst  [dict create]
  set ended  0
  foreach line [split [read_text $run/sta.tsv] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      slack {
        lassign $fields - delay check port slack pin
        if {[llength $fields] != 7 || $delay ni {max min} || ![string is double -strict $slack]} {
          lappend failures "$level $mode $corner: unparsed slack line in $run/sta.tsv: $line"
          return {}
        }
        set key [list $delay [string map {\\ {}} $pin]]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
      worst {
        dict set worst [lindex $fields 1] [lindex $fields 2]
      }
      end {
        set ended 1
      }
    }
  }
  if {!$ended} {
    lappend failures "$level $mode $corner: $run/sta.tsv ends early"
    return {}
  }
  foreach {delay report} {max setup.rpt min hold.rpt} {
    set values {}
    dict for {key slack} $slacks {
      if {[lindex $key 0] eq $delay} {
        lappend values $slack
      }
    }
    if {![llength $values] || ![dict exists $worst $delay]} {
      lappend failures "$level $mode $corner: no $delay slack in $run/sta.tsv"
      return {}
    }
    set lowest   [tcl::mathfunc::min {*}$values]
    set matches  [regexp -all -inline -line {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} [read_text $run/$report]]
    set reported [lmap {line value} $matches {set value}]
    if {![llength $reported]} {
      lappend failures "$level $mode $corner: no slack line in $run/$report"
      return {}
    }
    set reported [tcl::mathfunc::min {*}$reported]
    if {abs($lowest - [dict get $worst $delay]) > 1e-5 || abs($lowest - $reported) > 1e-4} {
      lappend failures [format "%s %s %s: sign-off's %s slacks disagree (endpoints %.4f, worst line %.4f, %s %.4f)" \
        $level $mode $corner $delay $lowest [dict get $worst $delay] $report $reported]
      return {}
    }
  }
  return $slacks
}

# Every report is read before the sessions run, so that a missing or changed
# one stops the check at once
if {"agreement" in $parts} {
  dict for {level settings} $levels {
    foreach mode $modes {
      foreach corner $corners {
        dict set signoff $level $mode $corner [signoff_slacks $level $mode $corner]
      }
    }
  }
  if {[llength $failures]} {
    finish "views check" $::env(VIEWS_TABLE)
  }
}

# Lines of a session's file: side, pin and slack (a dash for no path)
proc session_slacks {name} {
  set slacks [dict create]
  foreach line [split [string trim [read_text $name]] \n] {
    lassign [split $line \t] delay pin slack
    dict set slacks [list $delay [string map {\\ {}} $pin]] $slack
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session for each level, mode and corner, so that no corner's delays
# leak into another's. A failed session is recorded and the others still run.
# The agreement sessions run in the timer that sign-off runs, because the
# router's own counts an output's budget from its reference register's early
# clock arrival at setup and its late one at hold, 0.11 ns from sign-off at
# the site's outputs at the slow corner. The model is held to the flat check
# in the flat check's own timer.
proc session {run script name settings} {
  global folder failures
  set assignments [lmap {key value} $settings {string cat $key = $value}]
  if {[catch {exec env {*}$assignments {*}$run $script >& $folder/$name.log}]} {
    lappend failures "$name: the session did not finish, see $folder/$name.log"
  }
}

set threads [list VIEWS_THREADS $::env(VIEWS_THREADS) FLAT_THREADS $::env(VIEWS_THREADS)]
foreach mode $modes {
  foreach corner $corners {
    set run ${mode}_$corner
    set start [clock seconds]
    set partition [list $folder/inputs/fmb_site.lef $folder/inputs/$corner/fmb_site.lib]
    if {"agreement" in $parts} {
      dict for {level settings} $levels {
        session $::env(VIEWS_SIGNOFF_RUN) $scripts/views_session.tcl ${level}_$run [concat $threads [list \
          VIEWS_LEVEL      $level \
          VIEWS_MODE       $mode \
          VIEWS_CORNER     $corner \
          VIEWS_NETLIST    $folder/inputs/$level.v \
          VIEWS_PARTITIONS [expr {$level eq "fmb_top" ? $partition : ""}] \
          VIEWS_SPEF       $folder/inputs/$corner/${level}_handoff.spef \
          VIEWS_SDC        [dict get $settings sdc] \
          VIEWS_OUT        $folder/${level}_$run]]
      }
    }

    # The flat session reads the inputs in this folder under the same names
    if {"fidelity" in $parts} {
      session $::env(VIEWS_FLAT_RUN) $scripts/views_session.tcl model_$run [concat $threads [list \
        VIEWS_LEVEL      fmb_top \
        VIEWS_MODE       $mode \
        VIEWS_CORNER     $corner \
        VIEWS_NETLIST    $folder/inputs/fmb_top.v \
        VIEWS_PARTITIONS $partition \
        VIEWS_SPEF       $folder/inputs/$corner/fmb_top.spef \
        VIEWS_SDC        [dict get $levels fmb_top sdc] \
        VIEWS_OUT        $folder/model_$run]]
      session $::env(VIEWS_FLAT_RUN) $scripts/flat_session.tcl flat_$run [concat $threads [list \
        FLAT_DIR         $folder \
        FLAT_MODE        $mode \
        FLAT_CORNER      $corner \
        FLAT_SDC         [dict get $levels fmb_top sdc] \
        FLAT_THROUGH     $folder/flat_$run.pins]]
    }
    puts "$mode $corner: [expr {[clock seconds] - $start}] s"
  }
}

# ----------------------------------------------------------------------------
# Agreement with sign-off
# ----------------------------------------------------------------------------

# Each endpoint's worst slack in the session on the handed-off parasitics
# against sign-off's, for the endpoints that both time
if {"agreement" in $parts} {
  lappend lines "Agreement: each endpoint's worst slack on the handed-off parasitics against sign-off's"
  lappend lines [format "%-8s %-5s %-6s %-5s %6s %6s %6s %8s %8s %8s %7s  %s" \
    level mode corner check ends only own failing session sign-off max endpoint]
  dict for {level settings} $levels {
    foreach mode $modes {
      foreach corner $corners {
        set run ${level}_${mode}_$corner
        if {![file isfile $folder/$run.endpoints]} {
          lappend lines [format "%-8s %-5s %-6s %s" $level $mode $corner "no result"]
          lappend failures "agreement $level $mode $corner: no endpoints from the session, see $folder/$run.log"
          continue
        }
        set own     [session_slacks $folder/$run.endpoints]
        set reports [dict get $signoff $level $mode $corner]
        foreach {delay check} {max setup min hold} {
          set compared 0
          set failing  0
          set largest  {}
          set only_signoff {}
          set only_own {}
          set worst_own ""
          set worst_signoff ""
          dict for {key slack} $reports {
            if {[lindex $key 0] ne $delay} {
              continue
            }
            if {$worst_signoff eq "" || $slack < $worst_signoff} {
              set worst_signoff $slack
            }
            if {![dict exists $own $key]} {
              lappend only_signoff [lindex $key 1]
              continue
            }
            set mine [dict get $own $key]
            set apart [expr {$mine - $slack}]
            incr compared
            if {abs($apart) > $limit} {
              incr failing
            }
            if {![llength $largest] || abs($apart) > abs([lindex $largest 0])} {
              set largest [list $apart [lindex $key 1] $mine $slack]
            }
          }
          dict for {key slack} $own {
            if {[lindex $key 0] ne $delay} {
              continue
            }
            if {$worst_own eq "" || $slack < $worst_own} {
              set worst_own $slack
            }
            if {![dict exists $reports $key]} {
              lappend only_own [lindex $key 1]
            }
          }
          lassign $largest apart pin mine theirs
          lappend lines [format "%-8s %-5s %-6s %-5s %6d %6d %6d %8d %8s %8s %7s  %s" \
            $level $mode $corner $check $compared [llength $only_signoff] [llength $only_own] $failing \
            [figure $worst_own] [figure $worst_signoff] [figure $apart] $pin]
          if {$failing} {
            lappend failures [format "agreement %s %s %s %s: %d of %d endpoint(s) beyond %s ns, largest %+.3f ns at %s (session %.3f, sign-off %.3f)" \
              $level $mode $corner $check $failing $compared $limit $apart $pin $mine $theirs]
          }
          if {[llength $only_signoff] || [llength $only_own]} {
            lappend failures [format "agreement %s %s %s %s: %d endpoint(s) timed by sign-off alone (first %s), %d by the session alone (first %s)" \
              $level $mode $corner $check [llength $only_signoff] [lindex $only_signoff 0] \
              [llength $only_own] [lindex $only_own 0]]
          }
        }
      }
    }
  }
  lappend lines "ends: endpoints compared; only, own: timed by sign-off or the session alone; max: largest session minus sign-off" ""
}

# ----------------------------------------------------------------------------
# Model at the partition pins
# ----------------------------------------------------------------------------

# Worst slack through each pin of every partition, the top timed on the
# partition's model against the flat design, both on sign-off's parasitics.
# A pin with a path in one session alone counts as a difference.
if {"fidelity" in $parts} {
  lappend lines "Model at the partition pins: worst slack through each pin, top with the model against the flat design"
  lappend lines [format "%-5s %-6s %-5s %5s %5s %5s %5s %5s %8s %8s %8s %7s  %s" \
    mode corner check pins clock timed none one failing model flat max pin]
  set listed {}

  # Differences whose cause is known stand in a list of their own, each line
  # a pin pattern, modes, corners, check and the cause. They are reported
  # with the cause and do not fail the check, but a line that matches no
  # difference does.
  set known {}
  if {$::env(VIEWS_KNOWN) ne ""} {
    foreach line [split [read_text $::env(VIEWS_KNOWN)] \n] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(setup|hold)\s+(.+)$} $line -> pattern known_modes known_corners check cause]} {
        lappend failures "fidelity: unreadable line in $::env(VIEWS_KNOWN): $line"
        continue
      }
      lappend known [list $pattern [split $known_modes ,] [split $known_corners ,] $check $cause]
    }
  }
  set matched {}
  set explained {}
  proc known_cause {pin mode corner check} {
    upvar known known matched matched
    foreach entry $known {
      lassign $entry pattern modes corners kind cause
      if {[string match $pattern $pin] && $mode in $modes && $corner in $corners && $check eq $kind} {
        dict set matched $entry 1
        return $cause
      }
    }
    return ""
  }

  foreach mode $modes {
    foreach corner $corners {
      set run ${mode}_$corner
      if {![file isfile $folder/model_$run.pins] || ![file isfile $folder/flat_$run.pins]} {
        lappend lines [format "%-5s %-6s %s" $mode $corner "no result"]
        lappend failures "fidelity $mode $corner: no partition pins from the sessions, see $folder/model_$run.log and $folder/flat_$run.log"
        continue
      }
      set model [session_slacks $folder/model_$run.pins]
      set flat  [session_slacks $folder/flat_$run.pins]
      if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} {
        lappend failures "fidelity $mode $corner: the sessions found different partition pins ([dict size $model] and [dict size $flat] entries)"
        continue
      }
      foreach {delay check} {max setup min hold} {
        set pins    0
        set clocks  0
        set timed   0
        set none    0
        set one     {}
        set failing 0
        set largest {}
        set worst_model ""
        set worst_flat  ""
        dict for {key through_model} $model {
          if {[lindex $key 0] ne $delay} {
            continue
          }
          incr pins
          set through_flat [dict get $flat $key]
          set pin [lindex $key 1]
          if {$through_model eq "clock"} {
            incr clocks
            continue
          }
          if {$through_model eq "-" && $through_flat eq "-"} {
            incr none
            continue
          }
          if {$through_model ne "-" && ($worst_model eq "" || $through_model < $worst_model)} {
            set worst_model $through_model
          }
          if {$through_flat ne "-" && ($worst_flat eq "" || $through_flat < $worst_flat)} {
            set worst_flat $through_flat
          }
          set apart [difference $through_model $through_flat]
          if {$apart eq "-" || abs($apart) > $limit} {
            set cause [known_cause $pin $mode $corner $check]
            if {$cause ne ""} {
              dict lappend explained $cause [list $pin $mode $corner $check $through_model $through_flat $apart]
              incr timed [expr {$apart ne "-"}]
              continue
            }
          }
          if {$apart eq "-"} {
            lappend one $pin
            lappend listed [list $pin $mode $corner $check $through_model $through_flat "-"]
            continue
          }
          incr timed
          if {abs($apart) > $limit} {
            incr failing
            lappend listed [list $pin $mode $corner $check $through_model $through_flat $apart]
          }
          if {![llength $largest] || abs($apart) > abs([lindex $largest 0])} {
            set largest [list $apart $pin]
          }
        }
        lassign $largest apart pin
        lappend lines [format "%-5s %-6s %-5s %5d %5d %5d %5d %5d %8d %8s %8s %7s  %s" \
          $mode $corner $check $pins $clocks $timed $none [llength $one] $failing \
          [figure $worst_model] [figure $worst_flat] [figure $apart] $pin]
        if {$failing} {
          lappend failures [format "fidelity %s %s %s: %d of %d partition pin(s) beyond %s ns, largest %s ns at %s" \
            $mode $corner $check $failing $timed $limit [figure $apart] $pin]
        }
        if {[llength $one]} {
          lappend failures [format "fidelity %s %s %s: %d partition pin(s) timed in one session alone (first %s)" \
            $mode $corner $check [llength $one] [lindex $one 0]]
        }
      }
    }
  }
  lappend lines "clock: clock pins, not timed; timed: through-paths in both sessions; none: in neither; one: in one session alone; max: largest model minus flat"

  # Known differences by cause, and list lines that matched nothing
  if {[dict size $explained]} {
    lappend lines "" "Partition pins beyond $limit ns with a known cause (listed in $::env(VIEWS_KNOWN))"
    dict for {cause entries} $explained {
      set largest {}
      foreach entry $entries {
        set apart [lindex $entry 6]
        if {![llength $largest] || ($apart ne "-" && ([lindex $largest 6] eq "-" || abs($apart) > abs([lindex $largest 6])))} {
          set largest $entry
        }
      }
      lassign $largest pin mode corner check through_model through_flat apart
      lappend lines [format "  %d, largest %s ns (%s %s %s %s): %s" [llength $entries] [shown $apart] $pin $mode $corner $check $cause]
    }
  }
  foreach entry $known {
    set run_here 0
    foreach mode [lindex $entry 1] {
      foreach corner [lindex $entry 2] {
        set run_here [expr {$run_here || ($mode in $modes && $corner in $corners)}]
      }
    }
    if {$run_here && ![dict exists $matched $entry]} {
      lappend failures "fidelity: the listed difference [lindex $entry 0] [join [lindex $entry 1] ,] [join [lindex $entry 2] ,] [lindex $entry 3] matches no pin beyond the limit"
    }
  }

  # Every difference to a file of its own, the largest in the table. Modes
  # whose figures agree share a line.
  set merged [dict create]
  foreach entry $listed {
    lassign $entry pin mode corner check through_model through_flat apart
    dict lappend merged [list $pin $corner $check [shown $through_model] [shown $through_flat] [shown $apart]] $mode
  }
  set rows {}
  dict for {key shared} $merged {
    lassign $key pin corner check through_model through_flat apart
    set size [expr {$apart eq "-" ? 1e9 : abs($apart)}]
    lappend rows [list $size [format "%-24s %-16s %-6s %-5s %8s %8s %7s" \
      $pin [join $shared ,] $corner $check $through_model $through_flat $apart]]
  }
  set heading [format "%-24s %-16s %-6s %-5s %8s %8s %7s" pin mode corner check model flat apart]
  set rows [lmap row [lsort -real -decreasing -index 0 $rows] {lindex $row 1}]
  set file [open $folder/fidelity.txt w]
  puts $file [join [concat [list $heading] $rows] \n]
  close $file
  if {[llength $rows]} {
    set count [expr {min(20, [llength $rows])}]
    lappend lines "" "Partition pins beyond $limit ns or timed in one session alone, the $count largest of [llength $rows] (all in $folder/fidelity.txt)"
    lappend lines $heading {*}[lrange $rows 0 [expr {$count - 1}]]
  }
  lappend lines ""
}

finish "views check" $::env(VIEWS_TABLE)
