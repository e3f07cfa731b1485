# ============================================================================
# abstract.tcl : LEF abstract of a level for its integrator
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage final

# Every layer up to TopMetal1 is blocked over the die, but for the pins. The
# partition's supply pins are its TopMetal1 stripes, which the top joins at
# their south ends only; the top's are its supply taps on the south edge.
write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
