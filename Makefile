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

# Constraints of every mode against the placed level, its macros, supplies
# and spare groups, and the supply sources of its sign-off configuration
# against the grid. The site's check builds what it reads, for CI. The top's
# takes the supply sources and spare groups alone, on the placed top and the
# site's views as they stand, beside the other checks.
PLACED_MODES := func shift bist
PLACED_DIR   ?= build/flow

.PHONY: check-placed check-placed-top test-check-placed
check-placed: $(SITE_LAYOUT)/6_place.def $(SITE_SDC)
	@CHECK_MODES="$(PLACED_MODES)" OPEN_RUN="$(OPEN_RUN)" scripts/check_placed.sh fmb_site placed \
	  $(SITE_LAYOUT)/6_place.def $(SITE_SDC) signoff/fmb_site.toml $(PLACED_DIR)/check_placed_fmb_site

check-placed-top:
	@CHECK_MODES=func CHECK_PARTS=sources OPEN_RUN="$(OPEN_RUN)" scripts/check_placed.sh fmb_top placed \
	  $(TOP_LAYOUT)/6_place.def "" signoff/fmb_top.toml $(PLACED_DIR)/check_placed_fmb_top $(SITE_VIEWS)

# The check must fail on the placed site edited to break each rule, on the
# site's own layout under constraints with a name that matches nothing or
# with one output neither delayed nor bounded, on a configuration with one
# supply source moved off its stripe and one left out, on one that cannot be
# read, on the placed site without one spare group, short of one spare in
# another and with one spare input open, and with one spare flop unclocked
# and one clocked from a tie cell. A case's fmb_site.def.sed edits a copy of
# the placed DEF, and its fmb_site.toml.sed a copy of the file of the site's
# sign-off configuration that lists the supply sources. A case without
# constraints of its own takes the site's.
PLACED_BAD_CASES = placed_bad placed_bad_sdc placed_bad_sources placed_sources_unread placed_bad_spares placed_bad_clock \
                   placed_bad_output

test-check-placed: $(SITE_LAYOUT)/6_place.def $(SITE_SDC)
	@OPEN_RUN="$(OPEN_RUN)" scripts/test_check_placed.sh $(SITE_LAYOUT) $(SITE_SDC) signoff/fmb_site.toml \
	  $(PLACED_DIR) $(addprefix tests/cases/,$(PLACED_BAD_CASES))

# The routed levels: supplies, macros, legality and constraints in every
# mode, and a free access point on every spare pin. The spare groups are
# counted on the placed database alone, since a fix uses them.
.PHONY: check-final check-final-top test-check-final
check-final: $(SITE_LAYOUT)/final.def $(SITE_SDC)
	@OPEN_RUN="$(OPEN_RUN)" LAYOUT_RUN="$(LAYOUT_RUN)" scripts/check_final.sh fmb_site $(SITE_LAYOUT)/final.def \
	  $(SITE_SDC) signoff/fmb_site.toml $(PLACED_DIR)/final

check-final-top:
	@OPEN_RUN="$(OPEN_RUN)" LAYOUT_RUN="$(LAYOUT_RUN)" scripts/check_final.sh fmb_top $(TOP_LAYOUT)/final.def \
	  $(TOP_SDC) signoff/fmb_top.toml $(PLACED_DIR)/final $(SITE_VIEWS)

# Both must fail on the routed site: the final check on one spare group
# removed with three faults besides, which it names while it counts no
# group, and the access check on a foreign net laid over the upper group's
# outputs
test-check-final: $(SITE_LAYOUT)/final.def $(SITE_SDC)
	@OPEN_RUN="$(OPEN_RUN)" scripts/test_check_placed.sh $(SITE_LAYOUT) $(SITE_SDC) signoff/fmb_site.toml \
	  $(PLACED_DIR) tests/cases/placed_final_bad
	@LAYOUT_RUN="$(LAYOUT_RUN)" scripts/test_spare_access.sh fmb_site $(SITE_LAYOUT)/final.def $(PLACED_DIR) \
	  tests/cases/spare_access_covered

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

# Each level's signal pins against its pin table, which the floorplan reads:
# no pin missing or extra, and each on the edge and layer and at the place
# and size of its row, with the outline too. The site is held on its final
# layout and its abstract, the top on its final layout, and CI holds the
# placed site. The tables were generated from the release 2.1 layouts.
PIN_TABLE_fmb_site := flow/site/pins.txt
PIN_TABLE_fmb_top  := flow/top/pins.txt
PIN_DIR            := $(PLACED_DIR)/pin_table

# $(call pin_table,LEVEL,LAYOUTS) holds DEFs or LEF abstracts to the table
pin_table = python3 -B scripts/pin_table.py check $1 $(PIN_TABLE_$1) $2

.PHONY: check-pin-table-site check-pin-table-top check-pin-table-placed test-check-pin-table
check-pin-table-site:
	@$(call pin_table,fmb_site,$(SITE_LAYOUT)/final.def $(SITE_LAYOUT)/fmb_site.lef)

check-pin-table-top:
	@$(call pin_table,fmb_top,$(TOP_LAYOUT)/final.def)

check-pin-table-placed: $(SITE_LAYOUT)/6_place.def
	@$(call pin_table,fmb_site,$(SITE_LAYOUT)/6_place.def)

# The check must fail on the placed site with one pin moved along its edge,
# one on the other layer, one widened, one moved to the other edge, one
# renamed and the outline widened, and on the same DEF cut short inside its
# pins. The case's fmb_site.def.sed and cut.def.sed edit copies of it.
PIN_CASE := tests/cases/pin_moved

test-check-pin-table: $(SITE_LAYOUT)/6_place.def
	@rm -rf $(PIN_DIR); mkdir -p $(PIN_DIR)
	@$(foreach edit,fmb_site cut,$(call edited_copy,$(PIN_CASE)/$(edit).def.sed,$(SITE_LAYOUT)/6_place.def,$(PIN_DIR)/$(edit).def) &&) true
	@scripts/failing_case.sh --append --lines-later "pin table check" $(PIN_CASE) $(PIN_DIR)/check.log \
	  $(call pin_table,fmb_site,$(PIN_DIR)/fmb_site.def)
	@scripts/failing_case.sh --append "pin table check" $(PIN_CASE) $(PIN_DIR)/check.log \
	  $(call pin_table,fmb_site,$(PIN_DIR)/cut.def)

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

# Surviving mutants held to change no output are proved equal to the RTL
# from reset, in the functional mode. In each case NAME.sed edits a copy of
# rtl/NAME for the mutant alone, model/NAME.sed one for both designs, top
# names the module of the proof and expected.txt the verdict. A case whose
# edit does change an output must come out not equivalent. A proof without
# an answer fails its case, whatever the case expects.
EQUAL_CASES := $(sort $(wildcard tests/cases/equal_*))
EQUAL_DIR   ?= build/equal

# $(call prove_open,TOP,FILES,EDITS,MODELS,CLOCK,RESET,HELD,FOLDER) gives
# the same proof with the open tools, for a case that holds open_tools. The
# search for a failing trace runs only where the proof has no answer.
OPEN_PROOF_SECONDS  ?= 300
OPEN_SEARCH_SECONDS ?= 300

prove_open = tclsh scripts/prove_open.tcl top $1 files '$2' edits "$3" models "$4" clock $5 reset $6 held '$7' \
  prove_seconds $(OPEN_PROOF_SECONDS) search_seconds $(OPEN_SEARCH_SECONDS) work $8

# The proofs run with the shell variables top, edits, models and folder of
# each case
.PHONY: prove-equal-mutants
prove-equal-mutants: export EDIT_PROOF = $(call prove_edit,$$top,$(SITE_FILES),$$edits,$$models,$(SITE_CLOCKS),rst_n,scan_en test_mode,$(CLOCK_PS),$$folder)
prove-equal-mutants: export OPEN_PROOF = $(call prove_open,$$top,$(SITE_FILES),$$edits,$$models,$(SITE_CLOCKS),rst_n,scan_en test_mode,$$folder)
prove-equal-mutants:
	@test -n "$(EQUAL_CASES)" || { echo "no case in tests/cases/equal_*"; exit 1; }
	@scripts/prove_equal.sh $(EQUAL_DIR) $(EQUAL_CASES)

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

# The site is signed off ahead of the top, because the top's check of levels
# reads its verdict. Both run with the release bars, and the project's own
# checks follow. Every step runs before the verdict.
signoff: all
	@status=0; \
	$(SIGNOFF) signoff/fmb_site.toml --release || status=1; \
	$(SIGNOFF) signoff/fmb_top.toml  --release || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# CI places the site alone and synthesizes the top for its early check. The
# top's floorplan check needs the routed site, so CI leaves it out.
CI_STEPS = check synth-site check-placed check-pin-table-placed check-floorplan-site \
           $(filter-out check-floorplan check-floorplan-top,$(CI_LAYOUT)) \
           test-check-placed test-check-pin-table equiv-site early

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
edited_copy = scripts/edited_copy.sh $1 $2 $3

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
# build/checks/four_state/NAME, on copies of the files built under build/
four_state = scripts/four_state.sh $1 $(CHECK_DIR)/four_state/$1 '$3' $2

# Every view runs, so that one failure does not hide another
.PHONY: check-four-state test-check-four-state
check-four-state:
	@status=0; \
	$(foreach view,$(FOUR_STATE_VIEWS),$(if $(FOUR_STATE_$(view)),,$(error unknown view $(view))) \
	  $(call four_state,$(view),$(FOUR_STATE_$(view)),$(FOUR_STATE_SEEDS)) || status=1;) \
	exit $$status

# The check must fail on RTL in which one control register has lost its
# reset. Each NAME.sed of the case edits a copy of rtl/NAME.
FOUR_STATE_CASE  := tests/cases/four_state_reset_lost
FOUR_STATE_EDITS  = $(patsubst %.sed,%,$(notdir $(wildcard $(FOUR_STATE_CASE)/*.sed)))
FOUR_STATE_BAD    = $(foreach file,$(TOP_FILES),$(if $(filter $(notdir $(file)),$(FOUR_STATE_EDITS)),$(CHECK_DIR)/four_state_edits/$(notdir $(file)),$(file))) \
                    $(SIM_BANK_MODELS) $(SIM_RTL_CELLS)

test-check-four-state:
	@test -n "$(FOUR_STATE_EDITS)" || { echo "no edit in $(FOUR_STATE_CASE)"; exit 1; }
	@rm -rf $(CHECK_DIR)/four_state_edits
	@$(foreach name,$(FOUR_STATE_EDITS),scripts/edited_copy.sh $(FOUR_STATE_CASE)/$(name).sed rtl/$(name) $(CHECK_DIR)/four_state_edits/$(name) &&) true
	@scripts/failing_case.sh --report $(CHECK_DIR)/four_state/reset_lost/seed1.log "four-state check" $(FOUR_STATE_CASE) \
	  $(CHECK_DIR)/four_state_edits/check.log $(call four_state,reset_lost,$(FOUR_STATE_BAD),1)

# ----------------------------------------------------------------------------
# Failing cases of the testbench
# ----------------------------------------------------------------------------

# Each case edits copies of RTL or bench files (NAME.sed for the file NAME)
# as a mutant would, and the testbench run of its plusargs must fail with the
# lines that expected.txt names. The sign-off command's mutants run on netlists without
# the RTL's assertions. The assert_* cases change a clock gate in a way that
# only clock edges show and must stop on its assertion, so they stand for
# the gates' mutants there. The bench_* cases also delete the assertion that
# would catch the change, so that the testbench's own checks must find it.
# The pins_* cases do the same for the pin checks, which the testbench takes
# in for them alone.
ASSERTION_CASES := $(sort $(wildcard tests/cases/assert_* tests/cases/bench_* tests/cases/pins_*))
PIN_CHECKS      := tb/fmb_pin_checks.sv

ASSERTION_DIR   := $(CHECK_DIR)/assertions

.PHONY: test-assertions
test-assertions: $(addprefix test-assertion-,$(notdir $(ASSERTION_CASES)))
	@test -n "$(ASSERTION_CASES)" || { echo "no case in tests/cases/assert_*, bench_* or pins_*"; exit 1; }

test-assertion-%:
	@rm -rf $(ASSERTION_DIR)/$*; mkdir -p $(ASSERTION_DIR)/$*
	@{ echo "$(call define_macro,FUNCTIONAL)"; \
	  scripts/case_sources.sh tests/cases/$* $(ASSERTION_DIR)/$*/files $(TOP_FILES) $(SIM_BANK_MODELS) $(SIM_RTL_CELLS) \
	    $(BENCH_FILES) $(if $(filter pins_%,$*),$(PIN_CHECKS)); } > $(ASSERTION_DIR)/$*/files.f
	@scripts/failing_case.sh --quiet --nonzero bench tests/cases/$* $(ASSERTION_DIR)/$*/bench.log \
	  scripts/simulate.sh $(ASSERTION_DIR)/$*/files.f fmb_tb 1 $$(grep -v -e '^#' -e '^$$' tests/cases/$*/plusargs)

# Probes bound to the banks, the clock gate cells and the partitions check
# the bank enables, the gates and the BIST sequence at their pins, as the
# interface datasheet gives them in sections 6.2 and 7. The sign-off bench
# may not reach inside the design, so every testbench run takes them here,
# on the views of the four-state check.
PIN_VIEWS ?= rtl synth
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: check-pins
check-pins:
	@status=0; \
	$(foreach view,$(PIN_VIEWS),$(if $(filter rtl synth final,$(view)),,$(error unknown view $(view))) \
	  scripts/check_pins.sh $(view) $(CHECK_DIR)/pins/$(view) '$(BENCH_RUNS)' '$(call define_macro,FUNCTIONAL)' \
	    $(FOUR_STATE_$(view)) $(BENCH_FILES) $(PIN_CHECKS) || status=1;) \
	exit $$status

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
# with captures between full loads
scan_shift = env SCAN_DEFINES='$(SCAN_DEFINES_$2)' SCAN_MODELS='$(SIM_CELL_MODELS) $(SIM_BANK_MODELS)' \
  scripts/scan_shift.sh $2 $(CHECK_DIR)/scan_shift/$1 $3

.PHONY: check-scan-shift test-check-scan-shift
check-scan-shift:
	@test -n "$(SCAN_NETLISTS_$(LEVEL))" || { echo "LEVEL must be fmb_site or fmb_top"; exit 1; }
	@$(call scan_shift,$(LEVEL)_$(basename $(notdir $(NETLIST))),$(LEVEL),$(SCAN_NETLISTS_$(LEVEL)))

# The check must fail on a site netlist with a broken chain link, on one in
# which a flop's scan enable is tied low, and on one whose BIST enable gate
# stands in front of its register instead of behind it, so that the banks'
# port select follows the shifted pattern. A case's netlist.sed edits a copy
# of the placed site.
SCAN_CASES   = scan_link_broken scan_enable_lost scan_gate_before_register
scan_netlist = $(if $(wildcard tests/cases/$1/netlist.sed),$(CHECK_DIR)/scan_edits/$1/fmb_site.v,$(SITE_LAYOUT)/6_place.v)

test-check-scan-shift: $(addprefix test-scan-shift-,$(SCAN_CASES))

test-scan-shift-%:
	@rm -rf $(CHECK_DIR)/scan_edits/$*
	@$(if $(wildcard tests/cases/$*/netlist.sed),scripts/edited_copy.sh tests/cases/$*/netlist.sed $(SITE_LAYOUT)/6_place.v $(call scan_netlist,$*))
	@scripts/failing_case.sh --report $(CHECK_DIR)/scan_shift/$*/trace.log --report $(CHECK_DIR)/scan_shift/$*/shift.log \
	  "scan shift check" tests/cases/$* $(CHECK_DIR)/scan_edits/$*/check.log $(call scan_shift,$*,fmb_site,$(call scan_netlist,$*))

# ----------------------------------------------------------------------------
# Site counters
# ----------------------------------------------------------------------------

# The testbench sets each counter near a carry or its top before it counts,
# since counting alone would take up to 2^32 events to reach saturation
COUNTER_DIR   := $(CHECK_DIR)/counters
COUNTER_BENCH := tb/counter_tb.sv
COUNTER_CASE  := tests/cases/counters_wrap
COUNTER_RTL   ?= rtl/site_ctrl.v

# The check passes on the testbench's own verdict line alone
.PHONY: check-counters test-check-counters
check-counters:
	@mkdir -p $(COUNTER_DIR)
	@printf '%s\n' $(COUNTER_RTL) $(COUNTER_BENCH) > $(COUNTER_DIR)/files.f
	@$(call simulate,$(COUNTER_DIR)/files.f,counter_tb,1,) > $(COUNTER_DIR)/check.log 2>&1; status=$$?; \
	  grep -h '^COUNTERS' $(COUNTER_DIR)/check.log || echo "counter check: no verdict in $(COUNTER_DIR)/check.log"; \
	  test $$status -eq 0 && grep -qx 'COUNTERS PASS' $(COUNTER_DIR)/check.log

# The check must fail where the low bits of a counter count past its top
test-check-counters:
	@rm -rf $(COUNTER_DIR)/$(notdir $(COUNTER_CASE))
	@scripts/edited_copy.sh $(COUNTER_CASE)/site_ctrl.v.sed rtl/site_ctrl.v $(COUNTER_DIR)/$(notdir $(COUNTER_CASE))/site_ctrl.v
	@scripts/failing_case.sh --nonzero --report $(COUNTER_DIR)/$(notdir $(COUNTER_CASE))/run/check.log \
	  "counter check" $(COUNTER_CASE) $(COUNTER_DIR)/$(notdir $(COUNTER_CASE))/case.log \
	  $(MAKE) --no-print-directory check-counters COUNTER_DIR=$(COUNTER_DIR)/$(notdir $(COUNTER_CASE))/run \
	  COUNTER_RTL=$(COUNTER_DIR)/$(notdir $(COUNTER_CASE))/site_ctrl.v

# ----------------------------------------------------------------------------
# Idle and single-site power
# ----------------------------------------------------------------------------

# The final netlists with extracted parasitics where both levels have them,
# else the placed ones with estimated parasitics
POWER_DIR      := build/power
POWER_FINAL     = $(SITE_LAYOUT)/final.v $(SITE_LAYOUT)/final.odb $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.odb
POWER_VIEW     ?= $(if $(filter 4,$(words $(wildcard $(POWER_FINAL)))),final,placed)
POWER_STAGE     = $(if $(filter final,$(POWER_VIEW)),final,6_place)

# Every target is stated at the slow corner, so the ratios are judged there.
# The typical corner is printed beside it. A corner is its name, the site's
# timing view and the Liberty of the cells and banks.
power_corner  = '$1 $(SITE_LAYOUT)/fmb_site_$1.lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$2.lib $(KIT)/sg13g2_sram/lib/$(BANK_MASTER)_$2.lib'
POWER_CORNERS = --corner $(call power_corner,slow,slow_1p08V_125C) \
                --corner $(call power_corner,typ,typ_1p20V_25C)

# Windows as NAME:RUN:START:END with the testbench's figures, full load first.
# The BIST window's figures come from scripts/power_marks.sv, which every
# bench run of the check takes along. The limits are the specification's
# (Idle and single-site power).
POWER_WINDOWS := load:workload:load_start_ns:load_end_ns \
                 idle:idle:idle_start_ns:idle_end_ns \
                 single:single_site:single_start_ns:single_end_ns \
                 bist:bist:bist_start_ns:bist_end_ns
POWER_LIMITS  := idle:15 single:40

# Targets of the whole block in mW at the slow corner, as WINDOW:GROUP:MW:
# standard-cell and logic power at full load and standard-cell power in idle
# (specification, Idle and single-site power)
POWER_TARGETS := load:cells:21.6 load:logic:8.54 idle:cells:2.28
CLOCK_NS       = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
CLOCK_PS       = $(shell python3 -c 'print(round($(CLOCK_NS) * 1000))')

# Scan shift of the top's chains at 25 MHz, as the shift testbench runs it
POWER_SCAN     := shift
POWER_SHIFT_PS := 40000

# $(call power_ratios,FOLDER,WINDOWS,SCAN) with SCAN the name of the scan
# shift window, or empty for none
power_ratios = python3 -B scripts/power_ratios.py \
  --out $1 \
  --view $(POWER_VIEW) \
  --site-netlist $(SITE_LAYOUT)/$(POWER_STAGE).v \
  --top-netlist $(TOP_LAYOUT)/$(POWER_STAGE).v \
  --site-database $(SITE_LAYOUT)/$(POWER_STAGE).odb \
  --top-database $(TOP_LAYOUT)/$(POWER_STAGE).odb \
  $(POWER_CORNERS) \
  --site-sdc constraints/fmb_site.sdc \
  --top-sdc constraints/fmb_top.sdc \
  --rc-settings $(PLATFORM_DIR)/setRC.tcl \
  --models '$(SIM_CELL_MODELS) $(SIM_BANK_MODELS)' \
  --bench '$(BENCH_FILES) scripts/power_marks.sv' \
  --windows '$2' \
  --limits '$(POWER_LIMITS)' \
  --targets '$(POWER_TARGETS)' \
  --idle idle \
  --period-ps $(CLOCK_PS) \
  --scan '$3' \
  --scan-bench scripts/scan_shift_tb.sv \
  --scan-define '$(call define_macro,SCAN_TOP)' \
  --scan-chains 'python3 -B scripts/scan_chains.py' \
  --scan-period-ps $(POWER_SHIFT_PS) \
  --simulate '$(call simulate,{files},{top},1,{arguments})' \
  --activity '$(call record_activity,{saif},{scope},{from_ps},{to_ps}) $(call random_start,fmb_top,1)' \
  --activity-note 'zero-delay simulation of the same netlists from a random register start, each pin with its net' \
  --layout '$(LAYOUT_RUN)' \
  --script scripts/power_ratios.tcl \
  --parallel 3 \
  --layout-threads 1 \
  --run-timeout 240

.PHONY: check-power-ratios test-check-power-ratios test-check-power-targets power-report
check-power-ratios:
	@mkdir -p $(POWER_DIR)
	@timeout 570 $(call power_ratios,$(POWER_DIR),$(POWER_WINDOWS),$(POWER_SCAN))

# The check must fail when the idle window holds full load, as a bench whose
# idle figures marked a busy span would give
POWER_CASE := tests/cases/power_idle_busy

test-check-power-ratios:
	@test -s $(POWER_CASE)/windows.txt || { echo "missing $(POWER_CASE)/windows.txt"; exit 1; }
	@mkdir -p $(POWER_DIR)/$(notdir $(POWER_CASE))
	@scripts/failing_case.sh "power check" $(POWER_CASE) $(POWER_DIR)/$(notdir $(POWER_CASE))/check.log \
	  timeout 570 $(call power_ratios,$(POWER_DIR)/$(notdir $(POWER_CASE)),$(shell grep -v -e '^#' -e '^$$' $(POWER_CASE)/windows.txt),)

# The targets must fail on the figures of the release 2.3 layouts, which
# miss both targets at full load
POWER_TARGET_CASE := tests/cases/power_targets_2_3

test-check-power-targets:
	@mkdir -p $(POWER_DIR)/$(notdir $(POWER_TARGET_CASE))
	@scripts/failing_case.sh "power targets" $(POWER_TARGET_CASE) $(POWER_DIR)/$(notdir $(POWER_TARGET_CASE))/check.log \
	  python3 -B scripts/power_ratios.py --judge-figures $(POWER_TARGET_CASE)/figures.json --targets '$(POWER_TARGETS)'

# The check's figures of every workload go into the generated tables of the
# power datasheet, also where a ratio misses its limit. A figures file of an
# earlier release (POWER_BEFORE) puts its clock parts beside this run's, under
# the name POWER_BEFORE_NAME.
POWER_BEFORE      ?=
POWER_BEFORE_NAME ?= 2.1

power-report:
	@status=0; \
	$(MAKE) --no-print-directory check-power-ratios || status=1; \
	python3 -B scripts/power_tables.py --figures $(POWER_DIR)/figures.json --document doc/power.rst \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-name $(POWER_BEFORE_NAME)) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock power of a layout stage
# ----------------------------------------------------------------------------

# The clock network by part and the registers' clock pins of one level at one
# stage of its layout, for example make clock-power-stage LEVEL=fmb_top
# STAGE=7_cts, with parasitics estimated from placement (or CLOCK_SPEF) and
# the activity of a workload that the last power check recorded. The site
# adds up its four copies, each with its own activity. Registers and clock
# gates keep their names from placement on and take the recorded activity,
# while a new tree's buffers take the activity propagated from them.
STAGE            ?= 7_cts
CLOCK_WORKLOAD   ?= load
CLOCK_CORNER     ?= slow
CLOCK_SPEF       ?=
CLOCK_POWER_DIR  ?= build/clock_power
clock_activity    = $(if $(filter fmb_top,$1),$(wildcard $(POWER_DIR)/activity/$2_fmb_top.saif),$(wildcard $(POWER_DIR)/activity/$2_u_site?.saif))

# $(call clock_power,LEVEL,DATABASE,WORKLOAD,CORNER,TABLE) prints the table,
# writes it to TABLE and exits 1 on a failure of the split
clock_power = env CLOCK_POWER_LEVEL=$1 \
  CLOCK_POWER_DATABASE=$2 \
  CLOCK_POWER_WORKLOAD=$3 \
  CLOCK_POWER_CORNER=$4 \
  CLOCK_POWER_TABLE=$5 \
  CLOCK_POWER_ACTIVITY="$(call clock_activity,$1,$3)" \
  CLOCK_POWER_VIEWS="$(if $(filter fmb_top,$1),$(SITE_LAYOUT)/fmb_site_$4.lib)" \
  CLOCK_POWER_SDC=constraints/$1.sdc \
  CLOCK_POWER_SPEF="$(CLOCK_SPEF)" \
  CLOCK_POWER_RC_SETTINGS=$(PLATFORM_DIR)/setRC.tcl \
  CLOCK_POWER_THREADS=4 \
  timeout 600 $(LAYOUT_RUN) scripts/clock_power.tcl

.PHONY: clock-power-stage test-clock-power
clock-power-stage:
	@test -s build/$(LEVEL)/$(STAGE).odb || { echo "missing build/$(LEVEL)/$(STAGE).odb"; exit 1; }
	@test -n "$(call clock_activity,$(LEVEL),$(CLOCK_WORKLOAD))" || \
	  { echo "no activity of $(CLOCK_WORKLOAD) in $(POWER_DIR)/activity: make check-power-ratios records it"; exit 1; }
	@mkdir -p $(CLOCK_POWER_DIR)
	@$(call clock_power,$(LEVEL),build/$(LEVEL)/$(STAGE).odb,$(CLOCK_WORKLOAD),$(CLOCK_CORNER),$(CLOCK_POWER_DIR)/$(LEVEL)_$(STAGE)_$(CLOCK_WORKLOAD)_$(CLOCK_CORNER).txt) \
	  > $(CLOCK_POWER_DIR)/$(LEVEL)_$(STAGE).log 2>&1; \
	  status=$$?; cat $(CLOCK_POWER_DIR)/$(LEVEL)_$(STAGE)_$(CLOCK_WORKLOAD)_$(CLOCK_CORNER).txt 2>/dev/null || \
	  tail -n 20 $(CLOCK_POWER_DIR)/$(LEVEL)_$(STAGE).log; exit $$status

# The split must fail on a copy of the site's tree stage with a clock buffer
# that reaches nothing, and the parts must then fall short of the network
CLOCK_POWER_CASE := tests/cases/clock_parts_dangling
clock_case_dir    = $(CLOCK_POWER_DIR)/$(notdir $(CLOCK_POWER_CASE))

test-clock-power:
	@test -s $(SITE_LAYOUT)/7_cts.def || { echo "missing $(SITE_LAYOUT)/7_cts.def"; exit 1; }
	@test -n "$(call clock_activity,fmb_site,load)" || { echo "no activity of load in $(POWER_DIR)/activity"; exit 1; }
	@mkdir -p $(clock_case_dir)
	@CASE_DEF=$(SITE_LAYOUT)/7_cts.def CASE_EDIT=$(CLOCK_POWER_CASE)/edit.tcl CASE_OUT=$(clock_case_dir)/7_cts.odb \
	  $(LAYOUT_RUN) scripts/edit_layout.tcl > $(clock_case_dir)/edit.log 2>&1 && test -s $(clock_case_dir)/7_cts.odb || \
	  { tail -n 20 $(clock_case_dir)/edit.log; echo "no edited layout for $(CLOCK_POWER_CASE)"; exit 1; }
	@scripts/failing_case.sh --show '^FAIL' --show '^clock power:' --report $(clock_case_dir)/table.txt \
	  "clock power split" $(CLOCK_POWER_CASE) $(clock_case_dir)/check.log \
	  $(call clock_power,fmb_site,$(clock_case_dir)/7_cts.odb,load,slow,$(clock_case_dir)/table.txt)

# ----------------------------------------------------------------------------
# IR drop along the south buses
# ----------------------------------------------------------------------------

# Sign-off's analysis of the top takes the supply pins of each partition as
# one node, and the site's own analysis holds every stripe end at one
# potential, so the drop along the top's south buses between the stripe ends
# of one partition is in neither figure. This check feeds the partition's
# current into the top's grid at each stripe end instead, in the shares that
# the site's own sign-off analysis draws from its stripes (IR_SOUTH_SPLIT =
# even splits it evenly), with the top's cells at their sign-off powers and
# the taps of the top's sign-off configuration as sources. At the worst
# stripe end of each partition, that drop and the site's own sign-off drop
# together must stay within the two levels' shares of the limit, which sum
# to 1.6 % at measured power (2 % at 1.25 times full load).
#
# Powers, the site's currents and its drops come from the last sign-off run
# of each level, so that run must be of the layouts as they stand. The check
# works on copies in IR_SOUTH_DIR.
#
# The open tool runs the analysis. Given sign-off's own model of the top
# (each partition one node, the same taps and powers), the layout tool's
# analysis reports 5.13 mV on VDD and 5.65 mV on VSS where sign-off reports
# 3.87 and 4.09 mV, and this check's figure is added to a sign-off figure.
IR_SOUTH_DIR      ?= build/ir_south
IR_SOUTH_CONFIG   ?= signoff/fmb_top.toml
IR_SOUTH_SPLIT    ?= site
IR_SOUTH_RUN      ?= $(OPEN_RUN)
IR_SOUTH_TIMEOUT  := 600
IR_SOUTH_SITE_RUN ?= build/signoff/fmb_site
IR_SOUTH_TOP_RUN  ?= build/signoff/fmb_top
IR_SOUTH_SHARES   := signoff/fmb_site.limits.toml signoff/fmb_top.limits.toml
IR_SOUTH_LIMIT    ?= $(shell python3 -c 'import sys, tomllib; print(round(sum(tomllib.load(open(path, "rb"))["limits"]["ir_drop_pct"] for path in sys.argv[1:]), 3))' $(IR_SOUTH_SHARES))

# Supply of the slow corner, at which every target is judged
IR_SOUTH_VOLTAGE  := 1.08

# $(call ir_south,FOLDER,CONFIG) writes the table in FOLDER with the taps of
# the sign-off configuration CONFIG
ir_south = python3 -B scripts/check_ir_south.py \
  --folder $1 \
  --config $2 \
  --top-layout $(TOP_LAYOUT) \
  --site-layout $(SITE_LAYOUT) \
  --site-run $(IR_SOUTH_SITE_RUN) \
  --top-run $(IR_SOUTH_TOP_RUN) \
  --lefs '$(GDS_LEFS)' \
  --split $(IR_SOUTH_SPLIT) \
  --voltage $(IR_SOUTH_VOLTAGE) \
  --limit $(IR_SOUTH_LIMIT) \
  --run '$(IR_SOUTH_RUN)' \
  --timeout $(IR_SOUTH_TIMEOUT) \
  --threads 4

.PHONY: check-ir-south-bus test-check-ir-south-bus
check-ir-south-bus:
	@$(call ir_south,$(IR_SOUTH_DIR)/fmb_top,$(IR_SOUTH_CONFIG))

# The check must fail on a configuration without the west tap of either
# rail, whose case edits a copy of the file that holds the sources
IR_SOUTH_CASE := tests/cases/ir_south_tap_lost

test-check-ir-south-bus:
	@scripts/edited_copy.sh $(IR_SOUTH_CASE)/fmb_top.toml.sed "$$(python3 -B scripts/supply_sources.py holder $(IR_SOUTH_CONFIG))" \
	  $(IR_SOUTH_DIR)/$(notdir $(IR_SOUTH_CASE)).toml
	@scripts/failing_case.sh --report $(IR_SOUTH_DIR)/$(notdir $(IR_SOUTH_CASE))/table.txt "south bus check" $(IR_SOUTH_CASE) \
	  $(IR_SOUTH_DIR)/$(notdir $(IR_SOUTH_CASE)).log $(call ir_south,$(IR_SOUTH_DIR)/$(notdir $(IR_SOUTH_CASE)),$(IR_SOUTH_DIR)/$(notdir $(IR_SOUTH_CASE)).toml)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# fmb_top with every partition linked from its routed netlist and annotated
# with its own parasitics, in each mode and corner. Both levels' netlists and
# parasitics are those of their last whole sign-off run (build/signoff/NAME),
# one file a corner, so that run must come first. Netlists from the same run
# stay paired with their wires where a layout has been rebuilt since. The
# check works on copies in FLAT_DIR.
FLAT_DIR        := $(CHECK_DIR)/flat
FLAT_TABLE      := $(CHECK_DIR)/flat_timing.txt
FLAT_SDC        := constraints/fmb_top.sdc
FLAT_MODES      := func shift bist
FLAT_CORNERS    := slow typ fast
FLAT_CORNER_SET := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
corner_name      = $(word 2,$(subst :, ,$(filter $(1):%,$(FLAT_CORNER_SET))))
FLAT_OFFSET_LIMIT := 0.05
FLAT_SITE_RUN   ?= build/signoff/fmb_site
FLAT_TOP_RUN    ?= build/signoff/fmb_top
flat_spefs       = $(foreach corner,$(FLAT_CORNERS),$(corner) $(1)/parasitics/$(call corner_name,$(corner)).spef)
FLAT_SITE_SPEFS  = $(call flat_spefs,$(FLAT_SITE_RUN))
FLAT_TOP_SPEFS   = $(call flat_spefs,$(FLAT_TOP_RUN))

# $(call flat_timing,FOLDER,SDC,MODES,CORNERS,SITE_SPEFS,TOP_SPEFS,TABLE) is
# the check's command, which writes the table and exits 1 on a failure
flat_timing = env FLAT_DIR=$1 \
  FLAT_TABLE=$7 \
  FLAT_SDC="$2" \
  FLAT_MODES="$3" \
  FLAT_CORNERS="$4" \
  FLAT_SITE_SPEFS="$5" \
  FLAT_TOP_SPEFS="$6" \
  FLAT_SITE_NETLIST=$(FLAT_SITE_RUN)/layout/final.v \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
  FLAT_THREADS=4 \
  FLAT_OFFSET_LIMIT=$(FLAT_OFFSET_LIMIT) \
  FLAT_RUN='$(LAYOUT_RUN)' \
  timeout 900 $(LAYOUT_RUN) scripts/flat_timing.tcl

.PHONY: check-flat-timing test-check-flat-timing
check-flat-timing:
	@scripts/table_check.sh $(FLAT_TABLE) $(CHECK_DIR)/flat_timing.log \
	  $(call flat_timing,$(FLAT_DIR),$(FLAT_SDC),$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_SITE_SPEFS),$(FLAT_TOP_SPEFS),$(FLAT_TABLE))

# The check must fail with the core clock cut to 5 ns, and with one net taken
# out of the partition's parasitics. Each case runs the functional mode at
# the typical corner alone, which keeps it short. A case's SDC is read after
# the design's, and its spef.sed edits a copy of the partition's parasitics.
FLAT_CASES     := flat_period_cut flat_spef_cut
FLAT_CASE_SPEF := $(FLAT_SITE_RUN)/parasitics/typ_1p20V_25C.spef
FLAT_CASE_TOP  := $(FLAT_TOP_RUN)/parasitics/typ_1p20V_25C.spef
flat_case_spef  = $(if $(wildcard tests/cases/$1/spef.sed),$(CHECK_DIR)/flat_cases/$1/fmb_site_typ.spef,$(FLAT_CASE_SPEF))

test-check-flat-timing: $(addprefix test-flat-timing-,$(FLAT_CASES))

test-flat-timing-%:
	@rm -rf $(CHECK_DIR)/flat_cases/$*
	@$(if $(wildcard tests/cases/$*/spef.sed),scripts/edited_copy.sh tests/cases/$*/spef.sed $(FLAT_CASE_SPEF) $(call flat_case_spef,$*))
	@scripts/failing_case.sh --report $(CHECK_DIR)/flat_cases/$*/table.txt --show '^FAIL' --show '^flat timing:' \
	  "flat timing check" tests/cases/$* $(CHECK_DIR)/flat_cases/$*/check.log \
	  $(call flat_timing,$(CHECK_DIR)/flat_cases/$*/run,$(FLAT_SDC) $(wildcard tests/cases/$*/*.sdc),func,typ,typ $(call flat_case_spef,$*),typ $(FLAT_CASE_TOP),$(CHECK_DIR)/flat_cases/$*/table.txt)

# The clock-pin step's offset of each partition from the top's registers on
# its port paths, against the flat timing's, within the specification's
# tolerance at every corner that both give. The flat check runs first.
CLOCK_OFFSETS_STEP      ?= $(TOP_LAYOUT)/10_clock_pins_offsets.txt
CLOCK_OFFSETS_TOLERANCE := 0.02

.PHONY: check-clock-offsets test-check-clock-offsets
check-clock-offsets:
	python3 -B scripts/compare_offsets.py --tolerance-ns $(CLOCK_OFFSETS_TOLERANCE) $(CLOCK_OFFSETS_STEP) $(FLAT_DIR)/offsets.txt

# The check must fail on the step's figures with one moved by 0.03 ns
test-check-clock-offsets:
	@scripts/failing_case.sh "clock offset check" tests/cases/clock_offsets_apart $(CHECK_DIR)/clock_offsets_case/check.log \
	  python3 -B scripts/compare_offsets.py --tolerance-ns $(CLOCK_OFFSETS_TOLERANCE) \
	    --move tests/cases/clock_offsets_apart/move.txt $(CLOCK_OFFSETS_STEP) $(FLAT_DIR)/offsets.txt

# ----------------------------------------------------------------------------
# Hand-off parasitics
# ----------------------------------------------------------------------------

# Each level's handed-off parasitics must be those that its last sign-off
# run timed, corner by corner, the date line aside
HANDOFF_PAIRS = $(foreach level,fmb_site:$(SITE_LAYOUT):$(FLAT_SITE_RUN) fmb_top:$(TOP_LAYOUT):$(FLAT_TOP_RUN), \
                  $(foreach corner,$(VIEW_CORNERS), \
                    $(word 2,$(subst :, ,$(level)))/$(word 1,$(subst :, ,$(level)))_$(corner).spef \
                    $(word 3,$(subst :, ,$(level)))/parasitics/$(call corner_name,$(corner)).spef))

.PHONY: check-handoff-parasitics test-check-handoff-parasitics
check-handoff-parasitics:
	python3 -B scripts/same_parasitics.py $(HANDOFF_PAIRS)

# The check must fail on the site's slow parasitics with one capacitance
# changed
test-check-handoff-parasitics:
	@scripts/edited_copy.sh tests/cases/parasitics_changed/spef.sed $(SITE_LAYOUT)/fmb_site_slow.spef \
	  $(CHECK_DIR)/parasitics_case/fmb_site_slow.spef
	@scripts/failing_case.sh "parasitics check" tests/cases/parasitics_changed $(CHECK_DIR)/parasitics_case/check.log \
	  python3 -B scripts/same_parasitics.py $(CHECK_DIR)/parasitics_case/fmb_site_slow.spef \
	    $(FLAT_SITE_RUN)/parasitics/$(call corner_name,slow).spef

# ----------------------------------------------------------------------------
# Timing models by mode
# ----------------------------------------------------------------------------

# A model a corner, written in func, serves the modes whose models have the
# same arcs, every table within MODEL_LIMIT_NS of func's, and a minimum
# period no longer: shift and bist in the partition, bist at the top. The
# top's shift model differs and is handed off beside it.
MODEL_LIMIT_NS := 0.005
MODEL_SAME      = $(foreach corner,$(VIEW_CORNERS), \
                    $(SITE_LAYOUT)/fmb_site_$(corner).lib:$(SITE_LAYOUT)/models/fmb_site_shift_$(corner).lib:$(SITE_LAYOUT)/models/fmb_site_bist_$(corner).lib \
                    $(TOP_LAYOUT)/fmb_top_$(corner).lib:$(TOP_LAYOUT)/models/fmb_top_bist_$(corner).lib)

.PHONY: check-models test-check-models
check-models: $(subst :, ,$(MODEL_SAME))
	@status=0; \
	$(foreach set,$(MODEL_SAME),python3 -B scripts/compare_models.py --limit-ns $(MODEL_LIMIT_NS) $(subst :, ,$(set)) || status=1;) \
	exit $$status

# The check must fail on the site's slow shift model with one setup table
# moved by 0.01 ns, and on a table with a load point more than its reference,
# 0.01 ns off where the reference's own points give the value
test-check-models: $(SITE_LAYOUT)/fmb_site_slow.lib $(SITE_LAYOUT)/models/fmb_site_shift_slow.lib
	@scripts/failing_case.sh "model check" tests/cases/models_differ $(CHECK_DIR)/models_case/check.log \
	  python3 -B scripts/compare_models.py --limit-ns $(MODEL_LIMIT_NS) --move tests/cases/models_differ/move.txt \
	    $(SITE_LAYOUT)/fmb_site_slow.lib $(SITE_LAYOUT)/models/fmb_site_shift_slow.lib
	@scripts/failing_case.sh "model check" tests/cases/models_reindexed $(CHECK_DIR)/models_reindexed/check.log \
	  python3 -B scripts/compare_models.py --limit-ns $(MODEL_LIMIT_NS) \
	    tests/cases/models_reindexed/reference.lib tests/cases/models_reindexed/other.lib

# ----------------------------------------------------------------------------
# test_mode tree
# ----------------------------------------------------------------------------

# The routed test_mode tree, flat over both levels on the flat check's
# netlists and parasitics, at slow and fast. test_mode may change only while
# rst_n is low and the three clocks run in phase at 25 MHz, inside a window
# after their common rising edge (in ns). Every check that test_mode
# reaches must be met, and none may be unconstrained. The window keeps clear
# of the falling edge of tck at 20 ns, which clocks the TAP's update
# registers behind their own gates.
TEST_MODE_DIR     := $(CHECK_DIR)/test_mode
TEST_MODE_TABLE   := $(CHECK_DIR)/test_mode_timing.txt
TEST_MODE_WINDOW  := 5 12
TEST_MODE_CORNERS := slow fast

# $(call test_mode_timing,FOLDER,TABLE,WINDOW) is the check's command, which
# writes the table and exits 1 on a failure
test_mode_timing = env FLAT_DIR=$1 \
  TEST_MODE_TABLE=$2 \
  TEST_MODE_WINDOW="$3" \
  FLAT_SDC="$(FLAT_SDC)" \
  FLAT_CORNERS="$(TEST_MODE_CORNERS)" \
  FLAT_SITE_SPEFS="$(FLAT_SITE_SPEFS)" \
  FLAT_TOP_SPEFS="$(FLAT_TOP_SPEFS)" \
  FLAT_SITE_NETLIST=$(FLAT_SITE_RUN)/layout/final.v \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
  FLAT_THREADS=4 \
  FLAT_RUN='$(LAYOUT_RUN)' \
  timeout 900 $(LAYOUT_RUN) scripts/test_mode_timing.tcl

.PHONY: check-test-mode-timing test-check-test-mode-timing
check-test-mode-timing:
	@scripts/table_check.sh $(TEST_MODE_TABLE) $(CHECK_DIR)/test_mode_timing.log \
	  $(call test_mode_timing,$(TEST_MODE_DIR),$(TEST_MODE_TABLE),$(TEST_MODE_WINDOW))

# The check must fail with test_mode changing 1.3 ns after the rising edge,
# where the testbench of release 2.0 changed it, which the case's window
# gives
TEST_MODE_CASE   := tests/cases/test_mode_bench_edge
TEST_MODE_FOLDER := $(CHECK_DIR)/test_mode_cases/$(notdir $(TEST_MODE_CASE))

test-check-test-mode-timing:
	@test -s $(TEST_MODE_CASE)/window.txt || { echo "missing $(TEST_MODE_CASE)/window.txt"; exit 1; }
	@rm -rf $(TEST_MODE_FOLDER)
	@scripts/failing_case.sh --report $(TEST_MODE_FOLDER)/table.txt --show '^FAIL' --show '^test_mode timing:' \
	  "test_mode timing check" $(TEST_MODE_CASE) $(TEST_MODE_FOLDER)/check.log \
	  $(call test_mode_timing,$(TEST_MODE_FOLDER)/run,$(TEST_MODE_FOLDER)/table.txt,$$(grep -v -e '^#' -e '^$$' $(TEST_MODE_CASE)/window.txt))

# ----------------------------------------------------------------------------
# Core reset at the ports
# ----------------------------------------------------------------------------

# The bound from the assertion of rst_n to each fail{s}_ready, and the
# partition's own from its rst_n to in_ready, on the flat check's netlists
# and parasitics, by the gate at each pin and with the clear-to-output arcs
# timed. The check holds the ports of fmb_top to the bound that the
# interface datasheet states (ns).
RESET_BOUND_DIR   := $(CHECK_DIR)/reset_bound
RESET_BOUND_TABLE := $(CHECK_DIR)/reset_bound.txt
RESET_BOUND_LIMIT := 4.5

# $(call reset_bound,FOLDER,TABLE,LIMIT) is the check's command, which writes
# the table and exits 1 on a failure or a bound over LIMIT, where one is given
reset_bound = env FLAT_DIR=$1 \
  RESET_BOUND_TABLE=$2 \
  RESET_BOUND_LIMIT="$3" \
  FLAT_SITE_SPEFS="$(FLAT_SITE_SPEFS)" \
  FLAT_TOP_SPEFS="$(FLAT_TOP_SPEFS)" \
  FLAT_SITE_NETLIST=$(FLAT_SITE_RUN)/layout/final.v \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
  FLAT_THREADS=4 \
  FLAT_RUN='$(LAYOUT_RUN)' \
  timeout 900 $(LAYOUT_RUN) scripts/reset_bound.tcl

# $(call reset_bound_run,LIMIT) runs it in RESET_BOUND_DIR and prints the table
reset_bound_run = scripts/table_check.sh $(RESET_BOUND_TABLE) $(CHECK_DIR)/reset_bound.log \
  $(call reset_bound,$(RESET_BOUND_DIR),$(RESET_BOUND_TABLE),$1)

.PHONY: reset-bound check-reset-bound test-check-reset-bound
reset-bound:
	@$(call reset_bound_run,)

check-reset-bound:
	@$(call reset_bound_run,$(RESET_BOUND_LIMIT))

# The check must fail with the limit below the measured bound, which the
# case's file gives
RESET_BOUND_CASE   := tests/cases/reset_bound_limit_low
RESET_BOUND_FOLDER := $(CHECK_DIR)/reset_bound_cases/$(notdir $(RESET_BOUND_CASE))

test-check-reset-bound:
	@test -s $(RESET_BOUND_CASE)/limit.txt || { echo "missing $(RESET_BOUND_CASE)/limit.txt"; exit 1; }
	@rm -rf $(RESET_BOUND_FOLDER)
	@scripts/failing_case.sh --report $(RESET_BOUND_FOLDER)/table.txt --show '^FAIL' --show '^reset bound:' \
	  "reset bound check" $(RESET_BOUND_CASE) $(RESET_BOUND_FOLDER)/check.log \
	  $(call reset_bound,$(RESET_BOUND_FOLDER)/run,$(RESET_BOUND_FOLDER)/table.txt,$$(grep -v -e '^#' -e '^$$' $(RESET_BOUND_CASE)/limit.txt))

# ----------------------------------------------------------------------------
# Hand-off views against sign-off
# ----------------------------------------------------------------------------

# Each level's final netlist, with the partition's timing model at the top,
# is timed on its handed-off parasitics with the constraints as sign-off
# reads them, and each endpoint's slack is held to sign-off's. The top on
# the partition's model is held to the flat design at every partition pin,
# both on sign-off's parasitics. Both levels' views and sign-off runs must
# be there. VIEWS_SPEF_DIR=build/signoff times each level on the parasitics
# of its sign-off run in place of the handed-off ones.
VIEWS_DIR      := $(CHECK_DIR)/views
VIEWS_TABLE    := $(CHECK_DIR)/views.txt
VIEWS_MODES    := func shift bist
VIEWS_CORNERS  := slow fast
VIEWS_SPEF_DIR ?=
VIEWS_KNOWN    := tests/cases/views_known/differences.txt

# $(call views_spefs,LEVEL,LAYOUT,CORNERS,SPEF_DIR) pairs each corner with
# the level's parasitics
views_spef  = $(if $4,$4/$1/parasitics/$(call corner_name,$3).spef,$2/$1_$3.spef)
views_spefs = $(foreach corner,$3,$(corner) $(call views_spef,$1,$2,$(corner),$4))

# $(call views_settings,MODES,CORNERS,SPEF_DIR) sets the check's inputs
views_settings = VIEWS_MODES="$1" VIEWS_CORNERS="$2" VIEWS_LIMIT=0.020 \
  VIEWS_CORNER_NAMES="$(subst :, ,$(FLAT_CORNER_SET))" \
  VIEWS_SITE_NETLIST=$(SITE_LAYOUT)/final.v VIEWS_TOP_NETLIST=$(TOP_LAYOUT)/final.v \
  VIEWS_SITE_LEF=$(SITE_LAYOUT)/fmb_site.lef \
  VIEWS_SITE_LIBS="$(foreach corner,$2,$(corner) $(SITE_LAYOUT)/fmb_site_$(corner).lib)" \
  VIEWS_SITE_SPEFS="$(call views_spefs,fmb_site,$(SITE_LAYOUT),$2,$3)" \
  VIEWS_TOP_SPEFS="$(call views_spefs,fmb_top,$(TOP_LAYOUT),$2,$3)" \
  VIEWS_SITE_SIGNOFF=$(FLAT_SITE_RUN) VIEWS_TOP_SIGNOFF=$(FLAT_TOP_RUN) \
  VIEWS_SITE_SDC=constraints/fmb_site.sdc VIEWS_TOP_SDC=constraints/fmb_top.sdc \
  VIEWS_PARTS="agreement fidelity" VIEWS_THREADS=4 \
  VIEWS_SIGNOFF_RUN='$(OPEN_RUN)' VIEWS_FLAT_RUN='$(LAYOUT_RUN)' VIEWS_KNOWN=$(VIEWS_KNOWN)

.PHONY: check-views test-check-views
check-views:
	@$(call views_settings,$(VIEWS_MODES),$(VIEWS_CORNERS),$(VIEWS_SPEF_DIR)) VIEWS_DIR=$(VIEWS_DIR) VIEWS_TABLE=$(VIEWS_TABLE) \
	  scripts/table_check.sh $(VIEWS_TABLE) $(CHECK_DIR)/views.log timeout 1800 $(LAYOUT_RUN) scripts/check_views.tcl

# The check must fail on the site's parasitics with the fast corner's
# capacitance scale at the slow corner, on a model whose in_valid pin lost
# its arcs, and on sign-off's facts of the site cut short. Each case runs
# the functional mode at the slow corner on sign-off's parasitics, where
# the agreement holds.
VIEWS_CASES := views_spef_scaled views_model_pin_lost views_report_cut

test-check-views:
	@$(call views_settings,func,slow,$(patsubst %/,%,$(dir $(FLAT_SITE_RUN)))) LAYOUT_RUN="$(LAYOUT_RUN)" \
	  scripts/test_check_views.sh $(CHECK_DIR)/views_cases $(addprefix tests/cases/,$(VIEWS_CASES))

# ----------------------------------------------------------------------------
# Antenna and density decks
# ----------------------------------------------------------------------------

# The kit's antenna deck, made strict, and its density deck on the final GDS
# of each level. Sign-off's DRC leaves density out, and its antenna check
# takes a diode that only a higher metal joins to the gate. A ratio up to
# ANTENNA_STAND against the kit's 200 may stand, as the sign-off command's
# closing notes for IHP SG13G2 allow, and is listed. Each deck reads a copy
# of the GDS, since the layout may rewrite it during a run of half an hour.
DECK_DIR        ?= $(CHECK_DIR)/decks
DECK_THREADS    ?= 4
DECK_TIMEOUT    ?= 7200
KIT_DECKS       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DECK_GDS_site    = $(SITE_LAYOUT)/final.gds
DECK_GDS_top     = $(TOP_LAYOUT)/final.gds
ANTENNA_STAND   := 220
ANTENNA_MARKERS  = python3 -B scripts/deck_markers.py --require Ant.i --stand 'Ant.b_*:$(ANTENNA_STAND)'

# $(call deck_run,DRC,LEVEL,GDS,FOLDER) runs the deck on a copy of the GDS in
# FOLDER, and stops where the deck fails or times out
deck_run = DECK_TIMEOUT=$(DECK_TIMEOUT) DECK_THREADS=$(DECK_THREADS) scripts/deck_run.sh $1 $2 $3 $4

.PHONY: check-decks check-decks-site check-decks-top check-antenna-site check-antenna-top \
        check-density-site check-density-top test-check-decks

# The strict deck is written from the installed one for every run
check-antenna-site check-antenna-top: check-antenna-%:
	@rm -rf $(DECK_DIR)/fmb_$*_antenna; mkdir -p $(DECK_DIR)/fmb_$*_antenna
	@scripts/antenna_strict.sh $(KIT_DECKS)/antenna.drc $(DECK_DIR)/fmb_$*_antenna/antenna_strict.drc
	@$(call deck_run,$(DECK_DIR)/fmb_$*_antenna/antenna_strict.drc,fmb_$*,$(DECK_GDS_$*),$(DECK_DIR)/fmb_$*_antenna)
	@$(ANTENNA_MARKERS) --report $(DECK_DIR)/fmb_$*_antenna/report.lyrdb --top fmb_$* | tee $(DECK_DIR)/fmb_$*_antenna/markers.txt; \
	exit $${PIPESTATUS[0]}

# Every layer's density is printed from the log, where the report holds only
# the windows that miss a limit
check-density-site check-density-top: check-density-%:
	@rm -rf $(DECK_DIR)/fmb_$*_density; mkdir -p $(DECK_DIR)/fmb_$*_density
	@$(call deck_run,$(KIT_DECKS)/density.drc,fmb_$*,$(DECK_GDS_$*),$(DECK_DIR)/fmb_$*_density)
	@grep -q 'density table completed' $(DECK_DIR)/fmb_$*_density/deck.log || \
	  { tail -n 5 $(DECK_DIR)/fmb_$*_density/deck.log; echo "the density deck did not end"; exit 1; }
	@grep -e 'Total Area' -e 'Density %' $(DECK_DIR)/fmb_$*_density/deck.log | sed 's/^.*) : //' | tee $(DECK_DIR)/fmb_$*_density/densities.txt
	@python3 -B scripts/deck_markers.py --report $(DECK_DIR)/fmb_$*_density/report.lyrdb --top fmb_$* | tee $(DECK_DIR)/fmb_$*_density/markers.txt; \
	exit $${PIPESTATUS[0]}

# Both decks run, so that one failure does not hide the other
check-decks-site check-decks-top: check-decks-%:
	@scripts/run_targets.sh "$(MAKE)" check-antenna-$* check-density-$*

check-decks:
	@scripts/run_targets.sh "$(MAKE)" check-decks-site check-decks-top

# The marker check must fail on a report with one gate over the allowance,
# while it lists the one that stands, and on the same report cut short
DECK_CASE   := tests/cases/deck_antenna_marker
DECK_FOLDER := $(DECK_DIR)/$(notdir $(DECK_CASE))

test-check-decks:
	@test -s $(DECK_CASE)/antenna.lyrdb || { echo "missing $(DECK_CASE)/antenna.lyrdb"; exit 1; }
	@rm -rf $(DECK_FOLDER); mkdir -p $(DECK_FOLDER)
	@head -c 2000 $(DECK_CASE)/antenna.lyrdb > $(DECK_FOLDER)/cut.lyrdb
	@scripts/failing_case.sh --append --lines-later "deck marker check" $(DECK_CASE) $(DECK_FOLDER)/check.log \
	  $(ANTENNA_MARKERS) --report $(DECK_CASE)/antenna.lyrdb --top fmb_site
	@scripts/failing_case.sh --append "deck marker check" $(DECK_CASE) $(DECK_FOLDER)/check.log \
	  $(ANTENNA_MARKERS) --report $(DECK_FOLDER)/cut.lyrdb --top fmb_site

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Root pin, insertion delay and skew at the port registers of every clock of
# both levels, on the final layouts with their hand-off parasitics, at the
# slow and fast corners. The integration notes quote its table.
CLOCK_DIR     ?= build/clock_report
CLOCK_TABLE   ?= build/clock_report.txt
CLOCK_CORNERS := slow fast
CLOCK_LEVELS   = fmb_site $(SITE_LAYOUT) fmb_top $(TOP_LAYOUT)
CLOCK_CLOCKS   = fmb_site {$(SITE_CLOCKS)} fmb_top {$(call json_clocks,design.json)}
CLOCK_COMMIT   = $$(git rev-parse --short HEAD)$$(git diff-index --quiet HEAD -- || echo ' with local changes')

# Skew limit at every corner, in ns, on the registers of the partition port
# paths of both levels, as the partition port budgets allow. Sign-off's clocks
# check judges the port registers of each level against their mean, so the
# report gives their spread as a figure only.
CLOCK_LIMITS  := 0.50

# $(call clock_report,FOLDER,TABLE,LEVELS,CLOCKS,CORNERS,LIMITS[,STAGES,MARGIN])
# is the report's command, which writes the table and exits 1 on a failure.
# STAGES names the levels read before their final stage, and MARGIN is held
# back from the limit for routing.
clock_report = env CLOCK_DIR=$1 \
  CLOCK_TABLE=$2 \
  CLOCK_LEVELS="$3" \
  CLOCK_CLOCKS="$4" \
  CLOCK_CORNERS="$5" \
  CLOCK_LIMITS="$6" \
  CLOCK_STAGES="$7" \
  CLOCK_MARGIN="$(or $8,0)" \
  CLOCK_MODE=func \
  CLOCK_COMMIT="$(CLOCK_COMMIT)" \
  CLOCK_THREADS=4 \
  CLOCK_RUN='$(LAYOUT_RUN)' \
  timeout 600 $(LAYOUT_RUN) scripts/clock_report.tcl

.PHONY: clock-report test-clock-report
clock-report:
	@scripts/table_check.sh $(CLOCK_TABLE) $(CLOCK_DIR)/clock_report.log \
	  $(call clock_report,$(CLOCK_DIR),$(CLOCK_TABLE),$(CLOCK_LEVELS),$(CLOCK_CLOCKS),$(CLOCK_CORNERS),$(CLOCK_LIMITS))

# The report must fail on a clock name that matches no clock of the
# constraints (the site's at the slow corner alone), and on a skew between
# the levels over a limit that a case gives, at both corners. A case's
# limits.txt and clocks.txt stand in for the report's.
CLOCK_CASES  := clock_name_unknown clock_skew_limits
clock_case    = $(if $(wildcard tests/cases/$1/$2.txt),$$(grep -v -e '^#' -e '^$$' tests/cases/$1/$2.txt),$3)
clock_folder  = $(CLOCK_DIR)/$1

test-clock-report: $(addprefix test-clock-report-,$(CLOCK_CASES))

test-clock-report-%:
	@rm -rf $(CLOCK_DIR)/$*
	@scripts/failing_case.sh --report $(CLOCK_DIR)/$*/table.txt --show '^FAIL' --show '^clock report:' \
	  "clock report" tests/cases/$* $(CLOCK_DIR)/$*/check.log \
	  $(if $(wildcard tests/cases/$*/clocks.txt), \
	    $(call clock_report,$(CLOCK_DIR)/$*/run,$(CLOCK_DIR)/$*/table.txt,fmb_site $(SITE_LAYOUT),fmb_site {$(call clock_case,$*,clocks)},slow,$(call clock_case,$*,limits,$(CLOCK_LIMITS))), \
	    $(call clock_report,$(CLOCK_DIR)/$*/run,$(CLOCK_DIR)/$*/table.txt,$(CLOCK_LEVELS),$(CLOCK_CLOCKS),$(CLOCK_CORNERS),$(call clock_case,$*,limits,$(CLOCK_LIMITS))))

# The same report after the top's tree stage, on the 7_cts database with
# parasitics estimated on its global routes and the partition at its final
# views. It holds CLOCK_TREE_MARGIN of the limit back for what routing may
# add (specification, section 5.4). The flow runs it before the top's global
# routing, so that a tree over the limit stops the build there.
CLOCK_TREE_DIR        ?= build/clock_report_tree
CLOCK_TREE_TABLE      ?= build/clock_report_tree.txt
CLOCK_TREE_MARGIN     := 0.09
CLOCK_TREE_PARASITICS  = $(CLOCK_TREE_DIR)/fmb_top_7_cts
CLOCK_TREE_STAGES      = fmb_top 7_cts $(CLOCK_TREE_PARASITICS)
CLOCK_TREE_INPUTS      = $(CLOCK_TREE_PARASITICS)_slow.spef $(CLOCK_TREE_PARASITICS)_fast.spef \
                         $(SITE_LAYOUT)/final.odb $(foreach corner,$(CLOCK_CORNERS),$(SITE_LAYOUT)/fmb_site_$(corner).spef \
                         $(SITE_LAYOUT)/fmb_site_$(corner).lib) constraints/fmb_site.sdc constraints/fmb_top.sdc \
                         scripts/clock_report.tcl

clock_report_tree = scripts/table_check.sh $(CLOCK_TREE_TABLE) $(CLOCK_TREE_DIR)/clock_report.log \
  $(call clock_report,$(CLOCK_TREE_DIR),$(CLOCK_TREE_TABLE),$(CLOCK_LEVELS),$(CLOCK_CLOCKS),$(CLOCK_CORNERS),$(CLOCK_LIMITS),$(CLOCK_TREE_STAGES),$(CLOCK_TREE_MARGIN))

$(CLOCK_TREE_PARASITICS)_slow.spef $(CLOCK_TREE_PARASITICS)_fast.spef &: $(TOP_LAYOUT)/7_cts.odb flow/top/tree_parasitics.tcl
	@mkdir -p $(CLOCK_TREE_DIR)
	$(TOP_ENV) FLOW_TREE_PARASITICS=$(CLOCK_TREE_PARASITICS) \
	  $(LAYOUT_RUN) flow/top/tree_parasitics.tcl > $(CLOCK_TREE_DIR)/parasitics.log 2>&1 || { tail -20 $(CLOCK_TREE_DIR)/parasitics.log; exit 1; }

$(CLOCK_TREE_DIR)/pass: $(CLOCK_TREE_INPUTS)
	@rm -f $@
	@$(clock_report_tree)
	@touch $@

$(TOP_LAYOUT)/8_global_route.odb: | $(CLOCK_TREE_DIR)/pass

.PHONY: clock-report-tree test-clock-report-tree
clock-report-tree: $(CLOCK_TREE_INPUTS)
	@rm -f $(CLOCK_TREE_DIR)/pass
	@$(clock_report_tree)
	@touch $(CLOCK_TREE_DIR)/pass

# The check after the tree must fail where a case's margin (margin.txt)
# leaves less than the tree's skew, at both corners
CLOCK_TREE_CASES := clock_skew_tree_margin

test-clock-report-tree: $(addprefix test-clock-report-tree-,$(CLOCK_TREE_CASES))

test-clock-report-tree-%: $(CLOCK_TREE_INPUTS)
	@rm -rf $(CLOCK_DIR)/$*
	@scripts/failing_case.sh --report $(CLOCK_DIR)/$*/table.txt --show '^FAIL' --show '^clock report:' \
	  "clock report" tests/cases/$* $(CLOCK_DIR)/$*/check.log \
	  $(call clock_report,$(CLOCK_DIR)/$*/run,$(CLOCK_DIR)/$*/table.txt,$(CLOCK_LEVELS),$(CLOCK_CLOCKS),$(CLOCK_CORNERS),$(CLOCK_LIMITS),$(CLOCK_TREE_STAGES),$(call clock_case,$*,margin,$(CLOCK_TREE_MARGIN)))

# ----------------------------------------------------------------------------
# Placed cells by stage
# ----------------------------------------------------------------------------

# Each level's cells after every layout stage, and the cells that each stage
# added, removed or resized, by kind, read from the stage DEFs as they stand.
# STAGE_CELLS_BEFORE names an earlier build (the folder that holds fmb_site
# and fmb_top) to set beside it, with its own stage list where its flow had
# other stages. The report judges no figure, but it fails where a stage is
# missing, unfinished, older than the stage before it or cannot be read.
STAGE_CELLS_DIR    ?= $(CHECK_DIR)/stage_cells
STAGE_CELLS_BEFORE ?=
STAGE_CELLS_BEFORE_STAGES_fmb_site ?= $(LEVEL_STAGES_fmb_site)
STAGE_CELLS_BEFORE_STAGES_fmb_top  ?= $(LEVEL_STAGES_fmb_top)

# $(call stage_cells,LEVEL,LAYOUT,LEFS) writes the level's table
stage_cells = scripts/table_check.sh $(STAGE_CELLS_DIR)/$1.txt $(STAGE_CELLS_DIR)/$1.log \
  python3 -B scripts/stage_cells.py --level $1 --layout $2 --stages "$(LEVEL_STAGES_$1)" --lefs "$3" \
  $(if $(STAGE_CELLS_BEFORE),--before $(STAGE_CELLS_BEFORE)/$1 --before-stages "$(STAGE_CELLS_BEFORE_STAGES_$1)") \
  --table $(STAGE_CELLS_DIR)/$1.txt

.PHONY: stage-cells
stage-cells:
	@status=0; \
	$(call stage_cells,fmb_site,$(SITE_LAYOUT),$(GDS_LEFS)) || status=1; \
	$(call stage_cells,fmb_top,$(TOP_LAYOUT),$(GDS_LEFS) $(SITE_LAYOUT)/fmb_site.lef) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Timed simulation of the final netlists
# ----------------------------------------------------------------------------

# The testbench's BIST, TAP and reset-edge runs, and its core resets while
# records stream to the host, on the top's final netlist with the
# partitions' final netlists in it, each level annotated with its routed
# delays: the maximum delays of the slow corner and the minimum ones of the
# fast corner. The cells' timing checks are on. A run fails unless it ends
# in BENCH PASS, every instance takes its delays from the files, and every
# violation falls under an exemption of TIMED_EXEMPTIONS, which names its
# check kinds, its instances and its reason and holds outside the test mode
# windows only. The bench judges a core reset at the ports TIMED_READY_NS
# after its assertion, the bound from rst_n to fail{s}_ready that the
# interface datasheet gives (RESET_BOUND_LIMIT), and the reset-edge run must
# offer a word at an edge inside that bound. It allows the records that the
# up_clk edges load until the fall of rst_n has passed the upload read side's
# synchronizer, TIMED_UPLOAD_STOP_EDGES, where the routed delays can make the
# first stage take the fall an edge late. The reset's own exemptions hold
# for TIMED_RESET_SPAN_NS after each fall of rst_n, which
# scripts/timed_marks.sv writes to the log, two core periods, since the
# clear reaches the last ready register 9.8 ns after rst_n at slow. The
# bench reads the outputs later by the top's mean clock insertion of the
# corner, from which the port budgets count, and allows the BIST request one
# clk edge either way, since it crosses from tck at a phase that the routed
# delays move. The runs work on copies in TIMED_DIR. TIMED_ARGS adds
# plusargs to every run, for example +period_ns=2.8 for a core clock that
# the banks' setup cannot meet at the fast corner.
TIMED_DIR        ?= $(CHECK_DIR)/timed
TIMED_CORNERS    ?= slow fast
TIMED_TESTS      ?= bist tap reset_edge upload_reset
TIMED_ARGS       ?=
TIMED_BENCH      ?= $(BENCH_FILES) scripts/timed_marks.sv
TIMED_READY_NS   ?= $(RESET_BOUND_LIMIT)
TIMED_UPLOAD_STOP_EDGES := 3
TIMED_RESET_SPAN_NS = $(shell python3 -c 'print(2 * $(CLOCK_NS))')
TIMED_EXEMPTIONS := tb/timed_exemptions.toml
TIMED_SCOPE      := fmb_tb.dut
TIMED_DELAYS     := slow:max fast:min
TIMED_TIMEOUT    := 1800

.PHONY: sim-final-sdf
sim-final-sdf:
	@TIMED_DIR=$(TIMED_DIR) \
	TIMED_CORNERS="$(TIMED_CORNERS)" \
	TIMED_TESTS="$(TIMED_TESTS)" \
	TIMED_DELAYS="$(TIMED_DELAYS)" \
	TIMED_SCOPE=$(TIMED_SCOPE) \
	TIMED_TIMEOUT=$(TIMED_TIMEOUT) \
	TIMED_ARGS="$(TIMED_ARGS)" \
	TIMED_READY_NS=$(TIMED_READY_NS) \
	TIMED_UPLOAD_STOP_EDGES=$(TIMED_UPLOAD_STOP_EDGES) \
	TIMED_EXEMPTIONS=$(TIMED_EXEMPTIONS) \
	TIMED_RESET_SPAN_NS=$(TIMED_RESET_SPAN_NS) \
	TIMED_SITE_LAYOUT=$(SITE_LAYOUT) \
	TIMED_TOP_LAYOUT=$(TOP_LAYOUT) \
	TIMED_MODELS="$(SIM_CELL_MODELS) $(SIM_BANK_MODELS)" \
	TIMED_BENCH="$(TIMED_BENCH)" \
	  scripts/timed_runs.sh

# The judge must count a violation inside a test mode window, one at an
# instance that no list names, one of a kind that no exemption names and one
# outside the span of the core reset's exemptions, and expect one under each
# of four exemptions, one of them at the upload FIFO memory. The case
# holds the files of one run, with two falls of rst_n marked, and the
# instance lists.
TIMED_CASE := tests/cases/timed_violation_counted

.PHONY: test-timed-run
test-timed-run:
	@rm -rf $(CHECK_DIR)/timed_case; mkdir -p $(CHECK_DIR)/timed_case
	@cp $(TIMED_CASE)/bist.* $(TIMED_CASE)/*.txt $(CHECK_DIR)/timed_case/
	@scripts/failing_case.sh "timed-run judge" $(TIMED_CASE) $(CHECK_DIR)/timed_case/judge.log \
	  python3 -B scripts/timed_run.py judge --folder $(CHECK_DIR)/timed_case --test bist --scope $(TIMED_SCOPE) \
	    --exemptions $(TIMED_EXEMPTIONS) --reset-bound $(CLOCK_NS)

# ----------------------------------------------------------------------------
# All checks of this section
# ----------------------------------------------------------------------------

# The checks beside the sign-off command, on the final netlists, layouts and
# sign-off runs of both levels. Every check runs, so that one failure does
# not hide another. The density deck is left out: neither level holds fill,
# which the chip adds (integration notes, section 10).
CHECKS := check-four-state check-scan-shift-final check-placed-top check-final check-final-top \
          check-pin-table-site check-pin-table-top \
          check-power-ratios check-ir-south-bus check-flat-timing check-clock-offsets \
          check-handoff-parasitics check-models check-test-mode-timing check-reset-bound check-views \
          check-pins clock-report sim-final-sdf check-antenna-site check-antenna-top prove-equal-mutants \
          check-counters

# The final views join the four-state and pin checks
.PHONY: checks test-checks check-scan-shift-final
checks: export FOUR_STATE_VIEWS := rtl synth final
checks: export PIN_VIEWS := rtl final
checks:
	@scripts/run_targets.sh "$(MAKE)" $(CHECKS)

# Chains and banks of both levels on their final netlists
check-scan-shift-final:
	@status=0; \
	$(call scan_shift,fmb_site_final,fmb_site,$(SITE_LAYOUT)/final.v) || status=1; \
	$(call scan_shift,fmb_top_final,fmb_top,$(SITE_LAYOUT)/final.v $(TOP_LAYOUT)/final.v) || status=1; \
	exit $$status

test-checks: test-check-four-state test-check-scan-shift test-check-power-ratios test-check-power-targets test-check-counters test-check-ir-south-bus \
             test-check-flat-timing test-check-clock-offsets test-check-handoff-parasitics test-check-models \
             test-check-views test-check-test-mode-timing test-check-reset-bound \
             test-assertions test-clock-report test-clock-report-tree \
             test-check-decks test-check-final test-check-pin-table test-timed-run test-clock-power

# CI adds the checks that need only the RTL, both synthesized netlists,
# the placed site or their own case, with their failing cases
ci: check-four-state test-check-four-state test-check-scan-shift test-assertions test-timed-run test-check-power-targets \
    check-counters test-check-counters
