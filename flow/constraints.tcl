# ============================================================================
# constraints.tcl : constraints of a level for one mode, as timed
# ============================================================================

# The mode comes from SIGNOFF_MODE, as in sign-off. The file is written with
# the port delays counted from the clock pins that the tree gave them.
set ::clock_tree_built 1
set ::view_constraints 1

source [file dirname [info script]]/common.tcl

set mode $::env(SIGNOFF_MODE)
load_stage final

# Read again on extracted wires, so that the mean arrival counts them
read_extracted slow ${level}_constraints_$mode
read_constraints
write_sdc -digits 4 $level_dir/${level}_$mode.sdc
