# ============================================================================
# simulation.mk : simulator commands of the project's own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

SIM_KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_BANK_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# The RTL instantiates the clock gate cell, which the testbench models
SIM_RTL_CELLS   := tb/cells/sg13g2_slgcp_1.v

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

SIM_THREADS := 1

# $(call simulate,FILE_LIST,TOP,SEED,ARGUMENTS) compiles and runs in four
# states. The cells' and banks' specify blocks are left out, since their
# zero-delay timing checks fire on every edge.
simulate = $(SIMULATOR) sim -f $1 --top $2 --seed $3 --threads $(SIM_THREADS) -nospecify $4

# $(call define_macro,NAME) as a file-list line
define_macro = +define+$1

# $(call record_activity,SAIF,SCOPE,FROM_PS,TO_PS) adds switching activity of
# the nets below SCOPE from FROM_PS on, and ends the run at TO_PS. A run cut
# off there exits 1, so the caller checks the file's duration instead.
record_activity = --activity $1 --activity-scope $2 --activity-from $3 -timeout $4

# $(call random_start,MODULE,SEED) starts every register and memory below
# MODULE at a random value in place of the unknown, as silicon would
random_start = --two-state=random:$2 --two-state-module $1

# ----------------------------------------------------------------------------
# Runs with routed delays
# ----------------------------------------------------------------------------

# $(call sdf_annotation,DELAYS,SCOPE,SDF) takes the min or max delays of SDF
# for the instance SCOPE
sdf_annotation = -sdf $1:$2=$3

# $(call simulate_timed,FILE_LIST,TOP,SEED,ANNOTATIONS,VIOLATIONS,ARGUMENTS)
# keeps the specify blocks and their timing checks, and writes every
# violation to VIOLATIONS. A check reports and leaves the register as it is.
# No module is timed at its pins (-sdf_macro none), because a partition's
# own netlist and file time the cells inside it.
simulate_timed = $(SIMULATOR) sim -f $1 --top $2 --seed $3 --threads $(SIM_THREADS) -sdf_macro none $4 -tchk_report $5 $6

# $(call timed_run,FOLDER,TEST,DELAYS,SCOPE,TIMEOUT_S,ARGUMENTS) runs the
# testbench of FOLDER/files.f with the routed delays of FOLDER/files, the
# top's fmb_top.sdf on SCOPE and fmb_site.sdf on each partition that
# FOLDER/sites.txt names. It writes FOLDER/TEST.log, the annotation summary
# (TEST.annotation), the violations (TEST.checks) and each step's exit status
# with the run's seconds (TEST.status).
timed_run = annotations="$(call sdf_annotation,$3,$4,$1/files/fmb_top.sdf)"; \
  for site in $$(cat $1/sites.txt); do \
    annotations="$$annotations $(call sdf_annotation,$3,$4.$$site,$1/files/fmb_site.sdf)"; \
  done; \
  start=$$(date +%s); \
  timeout $5 $(call simulate_timed,$1/files.f,fmb_tb,1,$$annotations,$1/$2.violations,$6) > $1/$2.log 2>&1; \
  echo "simulation $$?" > $1/$2.status; \
  echo "seconds $$(( $$(date +%s) - start ))" >> $1/$2.status; \
  $(call annotation_summary,$1/$2.log,$4,$$(( $$(wc -l < $1/sites.txt) + 1 ))) > $1/$2.annotation; \
  echo "annotation $$?" >> $1/$2.status; \
  { $(call timing_violations,$1/$2.violations,$1/$2.log); } > $1/$2.checks; \
  echo "checks $$?" >> $1/$2.status

# $(call annotation_summary,LOG,TOP_SCOPE,FILES) prints the annotation of a
# run in one line. It exits 1 unless the log holds one summary for each of
# the FILES annotations, each one understood, and every instance below
# TOP_SCOPE is fully annotated. The file of TOP_SCOPE leaves the partitions'
# instances to their own files, and counts each partition as a cell that it
# cannot find. The simulator gives a coverage count only for a scope that is
# not complete, so a partition's instances are counted from its cells, less
# the one entry of its own wires.
annotation_summary = awk -v top="$2" -v files="$3" ' \
  function count(pattern, which,   piece, parts) { \
    if (!match($$0, pattern)) { unparsed = 1; return 0 } \
    piece = substr($$0, RSTART, RLENGTH); \
    split(piece, parts, /[^0-9]+/); \
    return parts[which + 1] + 0; \
  } \
  /^\[sdf\] / { \
    n++; \
    scope[n] = match($$0, /scope [^)]*\)/) ? substr($$0, RSTART + 6, RLENGTH - 7) : ""; \
    cells[n] = count("cells [0-9]+/[0-9]+ matched \\([0-9]+ not found, [0-9]+ CELLTYPE mismatch", 1); \
    listed[n] = count("cells [0-9]+/[0-9]+ matched \\([0-9]+ not found, [0-9]+ CELLTYPE mismatch", 2); \
    missing[n] = count("cells [0-9]+/[0-9]+ matched \\([0-9]+ not found, [0-9]+ CELLTYPE mismatch", 3); \
    mismatch[n] = count("cells [0-9]+/[0-9]+ matched \\([0-9]+ not found, [0-9]+ CELLTYPE mismatch", 4); \
    unresolved[n] = count("applied, [0-9]+ unresolved", 1); \
    errors[n] = count("parse errors [0-9]+", 1); \
    covered[n] = index($$0, "coverage: ") > 0; \
    if (covered[n]) { \
      fully[n] = count("coverage: [0-9]+ of [0-9]+ annotatable instances fully annotated \\([0-9]+ partial", 1); \
      total[n] = count("coverage: [0-9]+ of [0-9]+ annotatable instances fully annotated \\([0-9]+ partial", 2); \
      partial[n] = count("coverage: [0-9]+ of [0-9]+ annotatable instances fully annotated \\([0-9]+ partial", 3); \
    } \
  } \
  END { \
    if (n == 0) { print "sdf annotation: no summary in the log"; exit 1 } \
    if (n != files) { printf "sdf annotation: %d summaries for %d files\n", n, files; bad = 1 } \
    if (unparsed) { print "sdf annotation: a summary line was not understood"; bad = 1 } \
    for (i = 1; i <= n; i++) { \
      if (mismatch[i] || unresolved[i] || errors[i] || partial[i]) { \
        printf "sdf annotation: %s has %d cell type mismatches, %d unresolved wires, %d parse errors, %d instances partly annotated\n", \
          scope[i], mismatch[i], unresolved[i], errors[i], partial[i]; \
        bad = 1; \
      } \
      if (scope[i] == top) { tops++; t = i; continue } \
      partitions++; \
      inside += covered[i] ? fully[i] : cells[i] - 1; \
      if ((covered[i] && fully[i] != total[i]) || missing[i] || cells[i] != listed[i]) { \
        printf "sdf annotation: %s has %d of %d instances annotated, %d of %d cells found\n", scope[i], fully[i], total[i], cells[i], listed[i]; \
        bad = 1; \
      } \
    } \
    if (tops != 1) { printf "sdf annotation: %d summaries for %s\n", tops, top; exit 1 } \
    if (!covered[t]) { fully[t] = cells[t] - 1; total[t] = fully[t] } \
    annotated = fully[t] + inside; \
    if (fully[t] == 0 || annotated != total[t] || missing[t] != partitions) { \
      printf "sdf annotation: %s has %d of %d instances annotated, %d cells not found for %d partitions\n", top, annotated, total[t], missing[t], partitions; \
      bad = 1; \
    } \
    printf "sdf annotation: %d of %d instances fully annotated from %d files (top %d, %d partitions %d)\n", \
      annotated, total[t], n, fully[t], partitions, inside; \
    exit bad; \
  }' $1

# $(call timing_violations,REPORT,LOG) prints each violation of REPORT as
# TIME_NS CHECK INSTANCE SHORT_BY_NS. It exits 1 where the log has no count
# of violations in picoseconds, or the report holds another number of rows.
timing_violations = count=$$(sed -n 's/^\[tchk\] timing checks (report-only, unit 1ps): \([0-9]*\) violation.*/\1/p' $2); \
  test -n "$$count" && test -f $1 && \
  awk -F '\t' -v count="$$count" ' \
    NR > 1 { rows++; printf "%.3f %s %s %.3f\n", $$1 / 1000, $$4, $$2, $$8 / 1000 } \
    END { if (rows + 0 != count + 0) { printf "timing checks: %d rows for %d violations\n", rows, count; exit 1 } }' $1

# ----------------------------------------------------------------------------
# Commands for the checks' scripts
# ----------------------------------------------------------------------------

# Each runs where the script has set the shell variables that it names
export SIMULATE_RUN = $(call simulate,$$files,$$top,$$seed,$$arguments)
export TIMED_RUN    = $(call timed_run,$$folder,$$test,$$delays,$$scope,$$timeout,$$arguments)

# Filter that takes the simulator's prefix off a testbench's error line
export SIMULATION_PLAIN = sed 's/^ERROR: [^ ]* //'
