# ============================================================================
# edit.tcl : a foreign net on Metal2 over the upper group's outputs
# ============================================================================

# Each open output of the upper group lies under a Metal2 rectangle of a
# net of its own, 0.3 um beyond the pin on every side, as the tie wiring and
# a neighbouring net of release 1.1 lay over two of them
set block  [ord::get_db_block]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set net    [odb::dbNet_create $block spare_access_intruder]
$net setSpecial
set wire   [odb::dbSWire_create $net ROUTED]
set margin [ord::microns_to_dbu 0.3]
set covered 0
foreach inst [$block getInsts] {
  if {![string match spare_upper_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      set box [$iterm getBBox]
      odb::dbSBox_create $wire $metal2 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
      incr covered
    }
  }
}
puts "edit: $covered outputs of the upper group covered"
