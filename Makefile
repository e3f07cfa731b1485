# ============================================================================
# Makefile : synthesis, layout and sign-off of every level
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design files name the RTL of each level, so the list is kept there
json_files  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$1"))["files"]))')
json_clocks = $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$1"))["clocks"]))')

TOP_FILES   ?= $(call json_files,design.json)
SITE_FILES  ?= $(call json_files,designs/fmb_site.json)
SITE_CLOCKS ?= $(call json_clocks,designs/fmb_site.json)

# Timing view of the hardened site for the top's synthesis, once the layout
# has written it; without it the site is a black box with its RTL ports.
SITE_VIEW ?=

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,INPUTS,COMMAND) rewrites the target only when the content of
# the inputs or the command changes, so that dates alone never redo a stage.
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(subst ','\'',$2)'; sha256sum $1; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SITE_SYNTHESIS := $(call synthesize,fmb_site,constraints/fmb_site.sdc,rst_n,,,$(SITE_FILES),speed)
TOP_SYNTHESIS  := $(call synthesize,fmb_top,constraints/fmb_top.sdc,rst_n up_rst_n trst_n,fmb_site,$(SITE_VIEW),$(TOP_FILES))

# The tool's own binary counts as an input, so that a new version redoes a run
SYNTHESIS_INPUTS := tools/synth.tcl $(SYNTHESIS_LIBS) $(shell command -v $(SYNTHESIS))

build/fmb_site/synth.stamp: FORCE
	$(call stamp,$(SITE_FILES) constraints/fmb_site.sdc $(SYNTHESIS_INPUTS),$(SITE_SYNTHESIS))

build/fmb_top/synth.stamp: FORCE
	$(call stamp,$(TOP_FILES) constraints/fmb_top.sdc $(SITE_VIEW) $(SYNTHESIS_INPUTS),$(TOP_SYNTHESIS))

build/fmb_site/synth.v build/fmb_site/synth.sdc &: build/fmb_site/synth.stamp
	$(SITE_SYNTHESIS) > build/fmb_site/synth.log 2>&1 || { tail -n 20 build/fmb_site/synth.log; exit 1; }
	cp constraints/fmb_site.sdc build/fmb_site/synth.sdc
	@grep -h 'FLOW-040' build/fmb_site/synth.log; cat build/fmb_site/synth_counts.txt

build/fmb_top/synth.v build/fmb_top/synth.sdc &: build/fmb_top/synth.stamp
	$(TOP_SYNTHESIS) > build/fmb_top/synth.log 2>&1 || { tail -n 20 build/fmb_top/synth.log; exit 1; }
	cp constraints/fmb_top.sdc build/fmb_top/synth.sdc
	@grep -h 'FLOW-040' build/fmb_top/synth.log; cat build/fmb_top/synth_counts.txt

.PHONY: synth synth-site synth-top
synth-site: build/fmb_site/synth.v
synth-top:  build/fmb_top/synth.v
synth:      synth-site synth-top

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# flow/layout.mk adds the layout stages of both levels and their hand-off
# views under the target layout. It may point the early checks at a placed
# database (EARLY_SITE, EARLY_TOP) and add its own CI steps (CI_LAYOUT).
CI_LAYOUT :=
-include flow/layout.mk

EARLY_SITE ?= build/fmb_site/synth.v
EARLY_TOP  ?= build/fmb_top/synth.v

.PHONY: all layout
all: synth layout

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

# Constraints of every mode against the placed site, its macros and supplies
PLACED_MODES := func shift bist

.PHONY: check-placed test-check-placed
check-placed: $(SITE_LAYOUT)/6_place.def $(SITE_SDC)
	@status=0; \
	for mode in $(PLACED_MODES); do \
	  log=$(SITE_LAYOUT)/check_placed_$$mode.log; \
	  CHECK_LEVEL=fmb_site CHECK_DEF=$(SITE_LAYOUT)/6_place.def CHECK_SDC=$(SITE_SDC) SIGNOFF_MODE=$$mode \
	    $(OPEN_RUN) scripts/check_placed.tcl > $$log 2>&1 || status=1; \
	  grep -e '^FAIL' -e '^check_placed:' $$log; \
	  grep -q '^check_placed:' $$log || { tail -n 20 $$log; status=1; }; \
	done; \
	exit $$status

# The check must fail on the placed site edited to break each rule, and on
# the site's own layout under constraints with a name that matches nothing.
# A case's fmb_site.def.sed, where it has one, edits a copy of the placed
# DEF.
PLACED_BAD_CASES = placed_bad placed_bad_sdc

test-check-placed: $(SITE_LAYOUT)/6_place.def
	@mkdir -p build/flow
	@for case in $(PLACED_BAD_CASES); do \
	  log=build/flow/$$case.log; \
	  def=$(SITE_LAYOUT)/6_place.def; \
	  if test -f tests/cases/$$case/fmb_site.def.sed; then \
	    def=build/flow/$$case.def; \
	    $(call edited_copy,tests/cases/$$case/fmb_site.def.sed,$(SITE_LAYOUT)/6_place.def,$$def) || exit 1; \
	  fi; \
	  CHECK_LEVEL=fmb_site CHECK_DEF=$$def CHECK_SDC=tests/cases/$$case/fmb_site.sdc \
	    $(OPEN_RUN) scripts/check_placed.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -e '^FAIL' -e '^check_placed:' $$log; \
	  test $$status -eq 1 || { tail -n 20 $$log; echo "check_placed did not fail on $$case (exit $$status)"; exit 1; }; \
	  grep -v -e '^#' -e '^$$' tests/cases/$$case/expected.txt | while read -r line; do \
	    grep -qF -- "$$line" $$log || { echo "missing failure in $$case: $$line"; exit 1; }; \
	  done || exit 1; \
	  echo "check_placed detected $$case"; \
	done

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The last netlist of the site's layout in CI against its RTL. Scan and test
# inputs are held low, and the scan outputs, which the RTL ties low, are
# left out of both.
.PHONY: equiv-site
equiv-site: $(SITE_LAYOUT)/6_place.odb build/fmb_site/synth.v
	@test -s $(SITE_LAYOUT)/6_place.v || { echo "missing $(SITE_LAYOUT)/6_place.v"; exit 1; }
	$(call prove_equivalence,fmb_site,$(SITE_LAYOUT)/6_place.v,$(SITE_FILES),$(SITE_CLOCKS),scan_en test_mode,scan_out,$(SITE_LAYOUT)/equiv)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF := signoff run -j 4

# Checks of every landing: the bench with its mutants and, from RTL freeze,
# coverage
CHECK_ONLY ?= lock,design,bench,coverage,mutants

.PHONY: check early signoff ci

# Both levels run, so that one failure does not hide the other's
check:
	@status=0; \
	$(SIGNOFF) signoff/fmb_site.toml --only $(CHECK_ONLY) --out build/signoff-check/fmb_site || status=1; \
	$(SIGNOFF) signoff/fmb_top.toml  --only $(CHECK_ONLY) --out build/signoff-check/fmb_top  || status=1; \
	exit $$status

early: $(EARLY_SITE) $(EARLY_TOP)
	$(SIGNOFF) signoff/fmb_site.toml --early $(EARLY_SITE)
	$(SIGNOFF) signoff/fmb_top.toml  --early $(EARLY_TOP)

# The site runs first, because the top's check of levels reads its verdict.
# The project's own checks follow, and every step runs before the verdict.
signoff: all
	@status=0; \
	$(SIGNOFF) signoff/fmb_site.toml || status=1; \
	$(SIGNOFF) signoff/fmb_top.toml  || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# CI places the site alone and synthesizes the top for its early check. The
# top's floorplan check needs the routed site, so CI leaves it out.
CI_STEPS = check synth-site check-placed check-floorplan-site \
           $(filter-out check-floorplan check-floorplan-top,$(CI_LAYOUT)) \
           test-check-placed equiv-site early

ci: $(CI_STEPS)

# ============================================================================
# Project checks beside sign-off
# ============================================================================

# These read the netlists and databases as they stand and never start
# synthesis or layout, so a missing one fails the check. Each works on copies
# under build/checks or build/power, since the layout may rewrite its results
# during a run.
CHECK_DIR   := build/checks
BENCH_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# $(call edited_copy,SED,SOURCE,COPY) writes the copy of SOURCE that the sed
# script SED edits, and stops where the edit changes nothing
edited_copy = sed -f $1 $2 > $3 && { ! cmp -s $2 $3 || { echo "$1 changes nothing in $2"; exit 1; }; }

# $(call need_files,FILES) stops at the first missing file
need_files = for file in $1; do test -s $$file || { echo "missing $$file"; exit 1; }; done

# $(call expected_lines,CASE,LOG) stops at the first line of the case's
# expected.txt that the log lacks
expected_lines = grep -v -e '^\#' -e '^$$' $1/expected.txt | while read -r line; do \
                   grep -qF -- "$$line" $2 || { echo "missing in $2: $$line"; exit 1; }; \
                 done || exit 1

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# Views of fmb_top with their sites: rtl, synth, placed or final
FOUR_STATE_VIEWS ?= rtl synth
FOUR_STATE_SEEDS ?= 1 2 3

FOUR_STATE_rtl    = $(TOP_FILES) $(SIM_BANK_MODELS) $(SIM_RTL_CELLS)
FOUR_STATE_synth  = $(SIM_CELL_MODELS) $(SIM_BANK_MODELS) build/fmb_site/synth.v build/fmb_top/synth.v
FOUR_STATE_placed = $(SIM_CELL_MODELS) $(SIM_BANK_MODELS) $(SITE_LAYOUT)/6_place.v $(TOP_LAYOUT)/6_place.v
FOUR_STATE_final  = $(SIM_CELL_MODELS) $(SIM_BANK_MODELS) $(SITE_LAYOUT)/final.v $(TOP_LAYOUT)/final.v

# $(call four_state,NAME,FILES,SEEDS) runs the testbench once a seed in
# build/checks/four_state/NAME, on copies of the files built under build/,
# and sets status on a failure
define four_state
$(call need_files,$2); \
folder=$(CHECK_DIR)/four_state/$1; \
rm -rf $$folder; mkdir -p $$folder/files; \
for file in $2; do \
  case $$file in \
    build/*) copy=$$folder/files/$$(echo $$file | tr / _); cp $$file $$copy; echo $$copy ;; \
    *)       echo $$file ;; \
  esac; \
done > $$folder/files.f; \
echo scripts/four_state_tb.sv >> $$folder/files.f; \
for seed in $3; do \
  log=$$folder/seed$$seed.log; \
  $(call simulate,$$folder/files.f,four_state_tb,$$seed,) > $$log 2>&1; \
  result=$$?; \
  verdict=$$(grep -h 'FOUR-STATE' $$log | tail -n 1 | sed 's/^ERROR: [^ ]* //'); \
  echo "four-state $1, seed $$seed: $${verdict:-no verdict (exit $$result), see $$log}"; \
  grep -h '^UNKNOWN' $$log; \
  case "$$verdict" in "FOUR-STATE PASS"*) test $$result -eq 0 || status=1 ;; *) status=1 ;; esac; \
done;
endef

.PHONY: check-four-state test-check-four-state
check-four-state:
	@status=0; \
	$(foreach view,$(FOUR_STATE_VIEWS),$(if $(FOUR_STATE_$(view)),,echo "unknown view $(view)"; exit 1;) \
	  $(call four_state,$(view),$(FOUR_STATE_$(view)),$(FOUR_STATE_SEEDS))) \
	exit $$status

# The check must fail on RTL in which one control register has lost its
# reset. Each NAME.sed of the case edits a copy of rtl/NAME.
FOUR_STATE_CASE  := tests/cases/four_state_reset_lost
FOUR_STATE_EDITS  = $(patsubst %.sed,%,$(notdir $(wildcard $(FOUR_STATE_CASE)/*.sed)))
FOUR_STATE_BAD    = $(foreach file,$(TOP_FILES),$(if $(filter $(notdir $(file)),$(FOUR_STATE_EDITS)),$(CHECK_DIR)/four_state_edits/$(notdir $(file)),$(file))) \
                    $(SIM_BANK_MODELS) $(SIM_RTL_CELLS)

test-check-four-state:
	@test -n "$(FOUR_STATE_EDITS)" || { echo "no edit in $(FOUR_STATE_CASE)"; exit 1; }
	@rm -rf $(CHECK_DIR)/four_state_edits; mkdir -p $(CHECK_DIR)/four_state_edits
	@for name in $(FOUR_STATE_EDITS); do \
	  $(call edited_copy,$(FOUR_STATE_CASE)/$$name.sed,rtl/$$name,$(CHECK_DIR)/four_state_edits/$$name) || exit 1; \
	done
	@status=0; \
	$(call four_state,reset_lost,$(FOUR_STATE_BAD),1) \
	test $$status -eq 1 || { echo "the four-state check passed the case $(FOUR_STATE_CASE)"; exit 1; }; \
	$(call expected_lines,$(FOUR_STATE_CASE),$(CHECK_DIR)/four_state/reset_lost/seed1.log)
	@echo "four-state check detected $(FOUR_STATE_CASE)"

# ----------------------------------------------------------------------------
# Assertions of the clock gates
# ----------------------------------------------------------------------------

# Each case edits copies of RTL files (NAME.sed for rtl/NAME) as a mutant
# would, in a way that only clock edges show, and the testbench run of its
# plusargs must stop on the assertion that expected.txt names. The sign-off
# command's mutants run on netlists without the RTL's assertions, so these
# cases stand for the gates' mutants there.
ASSERTION_CASES := $(sort $(wildcard tests/cases/assert_*))

.PHONY: test-assertions
test-assertions:
	@test -n "$(ASSERTION_CASES)" || { echo "no case in tests/cases/assert_*"; exit 1; }
	@for case in $(ASSERTION_CASES); do \
	  folder=$(CHECK_DIR)/assertions/$$(basename $$case); \
	  rm -rf $$folder; mkdir -p $$folder/rtl; \
	  edits=$$(cd $$case && ls *.sed 2>/dev/null | sed 's/\.sed$$//'); \
	  test -n "$$edits" || { echo "$$case: no edit"; exit 1; }; \
	  for name in $$edits; do \
	    $(call edited_copy,$$case/$$name.sed,rtl/$$name,$$folder/rtl/$$name) || exit 1; \
	  done; \
	  { echo "$(call define_macro,FUNCTIONAL)"; \
	    for file in $(TOP_FILES); do \
	      if test -f $$folder/rtl/$$(basename $$file); then echo $$folder/rtl/$$(basename $$file); else echo $$file; fi; \
	    done; \
	    printf '%s\n' $(SIM_BANK_MODELS) $(SIM_RTL_CELLS) $(BENCH_FILES); } > $$folder/files.f; \
	  plusargs=$$(grep -v -e '^#' -e '^$$' $$case/plusargs); \
	  $(call simulate,$$folder/files.f,fmb_tb,1,$$plusargs) > $$folder/bench.log 2>&1; \
	  status=$$?; \
	  test $$status -ne 0 || { tail -n 5 $$folder/bench.log; echo "the bench passed the case $$case"; exit 1; }; \
	  $(call expected_lines,$$case,$$folder/bench.log); \
	  echo "bench stopped on $$(grep -v -e '^#' -e '^$$' $$case/expected.txt | tr '\n' ' ')in $$case"; \
	done

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# make check-scan-shift LEVEL=fmb_top NETLIST=build/fmb_top/final.v. The top's
# chains pass through the sites, so it also reads a site netlist.
LEVEL             ?= fmb_site
NETLIST           ?= build/$(LEVEL)/6_place.v
SCAN_SITE_NETLIST ?= $(SITE_LAYOUT)/final.v

SCAN_NETLISTS_fmb_site = $(NETLIST)
SCAN_NETLISTS_fmb_top  = $(SCAN_SITE_NETLIST) $(NETLIST)
SCAN_DEFINES_fmb_top   = $(call define_macro,SCAN_TOP)

# $(call scan_shift,NAME,LEVEL,NETLISTS) traces the chains of copies of the
# netlists and shifts a pattern through them in build/checks/scan_shift/NAME,
# and sets status on a failure
define scan_shift
$(call need_files,$3); \
folder=$(CHECK_DIR)/scan_shift/$1; \
rm -rf $$folder; mkdir -p $$folder/files; \
for file in $3; do cp $$file $$folder/files/$$(echo $$file | tr / _); done; \
netlists=$$(for file in $3; do echo $$folder/files/$$(echo $$file | tr / _); done); \
python3 -B scripts/scan_chains.py --top $2 --report $$folder/chains.txt --plusargs $$folder/lengths.f \
  $$netlists > $$folder/trace.log 2>&1; \
result=$$?; \
cat $$folder/trace.log; \
if test $$result -ne 0; then \
  status=1; \
else \
  printf '%s\n' $(SCAN_DEFINES_$2) $(SIM_CELL_MODELS) $(SIM_BANK_MODELS) $$netlists scripts/scan_shift_tb.sv \
    > $$folder/files.f; \
  cat $$folder/lengths.f >> $$folder/files.f; \
  $(call simulate,$$folder/files.f,scan_shift_tb,1,) > $$folder/shift.log 2>&1; \
  result=$$?; \
  grep -h -e '^chain' -e 'SCAN SHIFT' $$folder/shift.log | grep -v ' left after ' | sed 's/^ERROR: [^ ]* //'; \
  grep -q 'SCAN SHIFT PASS' $$folder/shift.log && test $$result -eq 0 || status=1; \
fi;
endef

.PHONY: check-scan-shift test-check-scan-shift
check-scan-shift:
	@test -n "$(SCAN_NETLISTS_$(LEVEL))" || { echo "LEVEL must be fmb_site or fmb_top"; exit 1; }
	@status=0; \
	$(call scan_shift,$(LEVEL)_$(basename $(notdir $(NETLIST))),$(LEVEL),$(SCAN_NETLISTS_$(LEVEL))) \
	exit $$status

# The check must fail on a site netlist with a broken chain link, and on one
# in which a flop's scan enable is tied low. Each case's netlist.sed edits a
# copy of the placed site.
SCAN_CASES = scan_link_broken scan_enable_lost

test-check-scan-shift:
	@for case in $(SCAN_CASES); do \
	  edited=$(CHECK_DIR)/scan_edits/$$case/fmb_site.v; \
	  mkdir -p $$(dirname $$edited); \
	  $(call need_files,$(SITE_LAYOUT)/6_place.v tests/cases/$$case/netlist.sed); \
	  $(call edited_copy,tests/cases/$$case/netlist.sed,$(SITE_LAYOUT)/6_place.v,$$edited) || exit 1; \
	  status=0; \
	  $(call scan_shift,$$case,fmb_site,$$edited) \
	  test $$status -eq 1 || { echo "the scan shift check passed the case $$case"; exit 1; }; \
	  cat $(CHECK_DIR)/scan_shift/$$case/trace.log $(CHECK_DIR)/scan_shift/$$case/shift.log \
	    > $(CHECK_DIR)/scan_shift/$$case/check.log 2>/dev/null; \
	  $(call expected_lines,tests/cases/$$case,$(CHECK_DIR)/scan_shift/$$case/check.log); \
	  echo "scan shift check detected $$case"; \
	done

# ----------------------------------------------------------------------------
# Idle and single-site power
# ----------------------------------------------------------------------------

# The final netlists with extracted parasitics where both levels have them,
# else the placed ones with estimated parasitics
POWER_DIR      := build/power
POWER_FINAL     = $(SITE_LAYOUT)/final.v $(SITE_LAYOUT)/final.odb $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.odb
POWER_VIEW     ?= $(if $(filter 4,$(words $(wildcard $(POWER_FINAL)))),final,placed)
POWER_STAGE     = $(if $(filter final,$(POWER_VIEW)),final,6_place)

# Typical corner, at which the specification states the power
POWER_CORNER    := typ
POWER_LIBRARIES  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_SITE_VIEW ?= $(SITE_LAYOUT)/fmb_site_typ.lib

# Windows as NAME:RUN:START:END with the testbench's figures, full load first.
# The limits are the specification's (Idle and single-site power).
POWER_WINDOWS := load:workload:load_start_ns:load_end_ns \
                 idle:idle:idle_start_ns:idle_end_ns \
                 single:single_site:single_start_ns:single_end_ns
POWER_LIMITS  := idle:15 single:40
CLOCK_PS       = $(shell python3 -c 'import json; print(round(json.load(open("design.json"))["clocks"][0]["period_ns"] * 1000))')

# $(call power_ratios,FOLDER,WINDOWS)
power_ratios = python3 -B scripts/power_ratios.py \
  --out $1 \
  --view $(POWER_VIEW) \
  --site-netlist $(SITE_LAYOUT)/$(POWER_STAGE).v \
  --top-netlist $(TOP_LAYOUT)/$(POWER_STAGE).v \
  --site-database $(SITE_LAYOUT)/$(POWER_STAGE).odb \
  --top-database $(TOP_LAYOUT)/$(POWER_STAGE).odb \
  --site-view $(POWER_SITE_VIEW) \
  --libraries '$(POWER_LIBRARIES)' \
  --corner $(POWER_CORNER) \
  --site-sdc constraints/fmb_site.sdc \
  --top-sdc constraints/fmb_top.sdc \
  --rc-rules $(PLATFORM_DIR)/rcx_patterns.rules \
  --rc-settings $(PLATFORM_DIR)/setRC.tcl \
  --models '$(SIM_CELL_MODELS) $(SIM_BANK_MODELS)' \
  --bench '$(BENCH_FILES)' \
  --windows '$2' \
  --limits '$(POWER_LIMITS)' \
  --idle idle \
  --period-ps $(CLOCK_PS) \
  --simulate '$(call simulate,{files},fmb_tb,1,{arguments})' \
  --activity '$(call record_activity,{saif},fmb_tb.dut,{from_ps},{to_ps}) $(call random_start,fmb_top,1)' \
  --activity-note 'zero-delay simulation of the same netlists from a random register start, each pin with its net' \
  --layout '$(LAYOUT_RUN)' \
  --script scripts/power_ratios.tcl \
  --parallel 3 \
  --layout-threads 2 \
  --run-timeout 240

.PHONY: check-power-ratios test-check-power-ratios
check-power-ratios:
	@mkdir -p $(POWER_DIR)
	@timeout 570 $(call power_ratios,$(POWER_DIR),$(POWER_WINDOWS))

# The check must fail when the idle window holds full load, as a bench whose
# idle figures marked a busy span would give
POWER_CASE := tests/cases/power_idle_busy

test-check-power-ratios:
	@$(call need_files,$(POWER_CASE)/windows.txt $(POWER_CASE)/expected.txt)
	@mkdir -p $(POWER_DIR)/$(notdir $(POWER_CASE))
	@timeout 570 $(call power_ratios,$(POWER_DIR)/$(notdir $(POWER_CASE)),$(shell grep -v -e '^#' -e '^$$' $(POWER_CASE)/windows.txt)) \
	  > $(POWER_DIR)/$(notdir $(POWER_CASE))/check.log 2>&1; \
	status=$$?; \
	cat $(POWER_DIR)/$(notdir $(POWER_CASE))/check.log; \
	test $$status -eq 1 || { echo "the power check passed the case $(POWER_CASE) (exit $$status)"; exit 1; }; \
	$(call expected_lines,$(POWER_CASE),$(POWER_DIR)/$(notdir $(POWER_CASE))/check.log)
	@echo "power check detected $(POWER_CASE)"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# fmb_top with every partition linked from its routed netlist and annotated
# with its own parasitics, in each mode and corner. Both levels' parasitics
# are those of their last whole sign-off run (build/signoff/NAME), one file
# a corner, so that run must come first. The check works on copies in
# FLAT_DIR.
FLAT_DIR        := $(CHECK_DIR)/flat
FLAT_TABLE      := $(CHECK_DIR)/flat_timing.txt
FLAT_SDC        := constraints/fmb_top.sdc
FLAT_MODES      := func shift bist
FLAT_CORNERS    := slow typ fast
FLAT_CORNER_SET := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
corner_name      = $(word 2,$(subst :, ,$(filter $(1):%,$(FLAT_CORNER_SET))))
flat_spefs       = $(foreach corner,$(FLAT_CORNERS),$(corner) build/signoff/$(1)/parasitics/$(call corner_name,$(corner)).spef)
FLAT_SITE_SPEFS  = $(call flat_spefs,fmb_site)
FLAT_TOP_SPEFS   = $(call flat_spefs,fmb_top)

# $(call flat_timing,FOLDER,TABLE,SDC,MODES,CORNERS,SITE_SPEFS,TOP_SPEFS)
# writes the table, and exits 1 on a failure
flat_timing = FLAT_DIR=$1 \
  FLAT_TABLE=$2 \
  FLAT_SDC="$3" \
  FLAT_MODES="$4" \
  FLAT_CORNERS="$5" \
  FLAT_SITE_SPEFS="$6" \
  FLAT_TOP_SPEFS="$7" \
  FLAT_SITE_NETLIST=$(SITE_LAYOUT)/final.v \
  FLAT_TOP_NETLIST=$(TOP_LAYOUT)/final.v \
  FLAT_THREADS=4 \
  FLAT_RUN='$(LAYOUT_RUN)' \
  timeout 900 $(LAYOUT_RUN) scripts/flat_timing.tcl

.PHONY: check-flat-timing test-check-flat-timing
check-flat-timing:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(FLAT_TABLE)
	@$(call flat_timing,$(FLAT_DIR),$(FLAT_TABLE),$(FLAT_SDC),$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_SITE_SPEFS),$(FLAT_TOP_SPEFS)) \
	  > $(CHECK_DIR)/flat_timing.log 2>&1; \
	status=$$?; \
	test -s $(FLAT_TABLE) && cat $(FLAT_TABLE) || { tail -n 20 $(CHECK_DIR)/flat_timing.log; status=1; }; \
	exit $$status

# The check must fail with the core clock cut to 5 ns, and with one net taken
# out of the partition's parasitics. Each case runs the functional mode at
# the typical corner alone, which keeps it short. A case's SDC is read after
# the design's, and its spef.sed edits a copy of the partition's parasitics.
FLAT_CASES     := flat_period_cut flat_spef_cut
FLAT_CASE_SPEF := build/signoff/fmb_site/parasitics/typ_1p20V_25C.spef
FLAT_CASE_TOP  := build/signoff/fmb_top/parasitics/typ_1p20V_25C.spef

test-check-flat-timing:
	@for case in $(FLAT_CASES); do \
	  folder=$(CHECK_DIR)/flat_cases/$$case; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sdc="$(FLAT_SDC) $$(ls tests/cases/$$case/*.sdc 2>/dev/null)"; \
	  spef=$(FLAT_CASE_SPEF); \
	  if test -f tests/cases/$$case/spef.sed; then \
	    $(call need_files,$(FLAT_CASE_SPEF)); \
	    $(call edited_copy,tests/cases/$$case/spef.sed,$(FLAT_CASE_SPEF),$$folder/fmb_site_typ.spef) || exit 1; \
	    spef=$$folder/fmb_site_typ.spef; \
	  fi; \
	  $(call flat_timing,$$folder/run,$$folder/table.txt,$$sdc,func,typ,typ $$spef,typ $(FLAT_CASE_TOP)) > $$folder/check.log 2>&1; \
	  status=$$?; \
	  grep -h -e '^FAIL' -e '^flat timing:' $$folder/table.txt; \
	  test $$status -eq 1 || { tail -n 20 $$folder/check.log; echo "the flat timing check passed the case $$case (exit $$status)"; exit 1; }; \
	  $(call expected_lines,tests/cases/$$case,$$folder/table.txt); \
	  echo "flat timing check detected $$case"; \
	done

# ----------------------------------------------------------------------------
# All checks of this section
# ----------------------------------------------------------------------------

# On the final netlists of both levels, beside the sign-off command. Every
# check runs, so that one failure does not hide another.
.PHONY: checks test-checks
checks:
	@status=0; \
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_VIEWS='rtl synth final' || status=1; \
	$(MAKE) --no-print-directory check-scan-shift LEVEL=fmb_site NETLIST=$(SITE_LAYOUT)/final.v || status=1; \
	$(MAKE) --no-print-directory check-scan-shift LEVEL=fmb_top NETLIST=$(TOP_LAYOUT)/final.v || status=1; \
	$(MAKE) --no-print-directory check-power-ratios || status=1; \
	$(MAKE) --no-print-directory check-flat-timing || status=1; \
	exit $$status

test-checks: test-check-four-state test-check-scan-shift test-check-power-ratios test-check-flat-timing test-assertions

# CI adds the checks that need only the RTL, both synthesized netlists and
# the placed site, with their failing cases
ci: check-four-state test-check-four-state check-scan-shift test-check-scan-shift test-assertions
