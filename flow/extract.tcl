# ============================================================================
# extract.tcl : nominal parasitics of a routed DEF, as sign-off extracts
# ============================================================================

# The router's own extraction gives about 60 % more coupling and 25 % less
# ground capacitance than the open extractor that sign-off runs, so stages
# that measure before sign-off extracts use the same extractor and rules.
foreach lef $::env(FLOW_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_EXTRACT_DEF)

# Cut resistances of the technology LEF, which sign-off extracts with
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "extract: %s %.2f ohm" [$layer getName] [$layer getResistance]]
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_EXTRACT_RULES)
write_spef $::env(FLOW_EXTRACT_SPEF)
