# ============================================================================
# equivalence.mk : eqcheck proof of a netlist against the RTL
# ============================================================================

# $(call prove_equivalence,LEVEL,NETLIST,FILES,CLOCKS,HELD,REMOVED,FOLDER)
# proves NETLIST equal to the RTL FILES of LEVEL in the functional mode, with
# the HELD inputs tied low and the REMOVED outputs left out of both. The
# stages of the level's synthesis guide the search. FOLDER/out keeps the
# job's log and report.
prove_equivalence = tclsh tools/equivalence.tcl \
  top     $1 \
  netlist $2 \
  stages  build/$1/stages \
  files   '$3' \
  libs    '$(SYNTHESIS_LIBS)' \
  clocks  '$4' \
  held    '$5' \
  remove  '$6' \
  work    $7

# $(call prove_edit,TOP,FILES,EDITS,MODELS,CLOCKS,RESETS,HELD,PERIOD_PS,FOLDER)
# proves module TOP of the RTL FILES, with the EDITS copies in place of the
# files of the same name, equal from reset to the unedited RTL. The MODELS
# copies stand in for their files in both designs, and the HELD inputs are
# tied low where TOP has them. EDITS and MODELS may name shell variables.
# Exit 0 is a proof, 1 a difference and 2 no answer, and the last line of
# the output gives the verdict. FOLDER/out keeps the logs and reports.
EDIT_BUDGET ?= 1800

prove_edit = tclsh tools/edit_equivalence.tcl \
  top     $1 \
  files   '$2' \
  edits   "$3" \
  models  "$4" \
  libs    '$(SYNTHESIS_LIBS)' \
  lefs    '$(SYNTHESIS_LEFS)' \
  clocks  '$5' \
  resets  '$6' \
  held    '$7' \
  period  $8 \
  budget  $(EDIT_BUDGET) \
  work    $9
