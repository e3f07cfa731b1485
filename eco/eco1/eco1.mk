# ============================================================================
# eco1.mk : banks held inert in test mode, on the 1.1 databases
# ============================================================================

# eco1 starts from the routed databases of release 1.1, which the frozen
# scripts rebuild. Its sources, site and top have folders of their own, so
# that nothing of 1.1 is built again.
ECO1_DIR     := build/eco1
ECO1_SOURCES := $(ECO1_DIR)/src
ECO1_SITE    := $(ECO1_DIR)/fmb_site
ECO1_TOP     := $(ECO1_DIR)/fmb_top
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/bench.patch)

# The own checks run again with the layout folders pointed at eco1's (make
# checks), and the rules that build those folders stay out of such a run
ifneq ($(SITE_LAYOUT),$(ECO1_SITE))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of rtl/ and tb/ with the change applied. The design files of the
# eco1 configurations name these copies.
$(eval $(call content_sum,$(ECO1_SOURCES)/.sources.sum,$(sort $(wildcard rtl/* tb/*.sv tb/*.f tb/cells/*)) $(ECO1_PATCHES)))

$(ECO1_SOURCES)/.patched: $(ECO1_SOURCES)/.sources.sum
	rm -rf $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb
	cp -r rtl tb $(ECO1_SOURCES)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)/.patched

# ----------------------------------------------------------------------------
# Site
# ----------------------------------------------------------------------------

ECO1_SITE_ENV = FLOW_LEVEL=fmb_site FLOW_LEVEL_DIR=$(ECO1_SITE) FLOW_NETLIST=$(SITE_NETLIST) FLOW_SDC=$(SITE_SDC) FLOW_VIEWS=""
ECO1_SITE_IN  = eco/eco1/site.tcl eco/eco1/splice.py eco/eco1/final.tcl $(SITE_LAYOUT)/final.odb $(SITE_SDC) \
                $(FLOW_COMMON) flow/site/settings.tcl

$(eval $(call content_sum,$(ECO1_SITE)/.final.sum,$(ECO1_SITE_IN)))

# The routed 1.1 site with the spare gates reconnected and only their nets
# routed, spliced into the edited DEF, then read back as the final database
$(ECO1_SITE)/final.odb: $(ECO1_SITE)/.final.sum
	@test -n "$(LAYOUT_RUN)" || { echo "LAYOUT_RUN is not set: the tool settings are missing"; exit 1; }
	$(ECO1_SITE_ENV) ECO_START=$(SITE_LAYOUT)/final.odb \
	  $(LAYOUT_RUN) eco/eco1/site.tcl > $(ECO1_SITE)/eco1.log 2>&1 || { tail -20 $(ECO1_SITE)/eco1.log; exit 1; }
	python3 -B eco/eco1/splice.py $(ECO1_SITE)/eco1_edited.def $(ECO1_SITE)/eco1_routed.def \
	  $(ECO1_SITE)/eco1_touched.txt $(ECO1_SITE)/eco1_spliced.def
	$(ECO1_SITE_ENV) $(LAYOUT_RUN) eco/eco1/final.tcl > $(ECO1_SITE)/final.log 2>&1 || { tail -20 $(ECO1_SITE)/final.log; exit 1; }

$(ECO1_SITE)/final.def $(ECO1_SITE)/final.v: $(ECO1_SITE)/final.odb
	@test -s $@ || { echo "missing $@"; exit 1; }

$(eval $(call content_sum,$(ECO1_SITE)/.final_gds.sum,$(ECO1_SITE)/final.def flow/gds_merge.py))

$(ECO1_SITE)/final.gds: $(ECO1_SITE)/.final_gds.sum
	$(GDS_RUN) -rd design=$(ECO1_SITE)/final.def -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
	  -rd layer_map=$(GDS_MAP) -rd output=$@ > $(ECO1_SITE)/final_gds.log 2>&1 || { tail -20 $(ECO1_SITE)/final_gds.log; exit 1; }

$(eval $(call level_views,fmb_site,$(ECO1_SITE),$(ECO1_SITE_ENV),$(ECO1_SITE)/final.odb $(SITE_SDC) $(FLOW_COMMON) flow/site/settings.tcl))

ECO1_SITE_HANDOFF = $(call handoff_views,fmb_site,$(ECO1_SITE))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's database, netlist and parasitics stay those of 1.1. Its GDS takes
# eco1's site, and its delays are written again on eco1's site views.
ECO1_TOP_BASE = final.odb final.def final.v $(foreach corner,$(VIEW_CORNERS),fmb_top_$(corner).spef)
ECO1_TOP_ENV  = FLOW_LEVEL=fmb_top FLOW_LEVEL_DIR=$(ECO1_TOP) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
                FLOW_VIEWS="$(ECO1_SITE)/fmb_site.lef $(ECO1_SITE)/fmb_site_slow.lib"

$(foreach file,$(ECO1_TOP_BASE),$(eval $(call content_sum,$(ECO1_TOP)/.$(file).sum,$(TOP_LAYOUT)/$(file))))

$(addprefix $(ECO1_TOP)/,$(ECO1_TOP_BASE)): $(ECO1_TOP)/%: $(ECO1_TOP)/.%.sum
	cp $(TOP_LAYOUT)/$* $@

$(eval $(call content_sum,$(ECO1_TOP)/.final_gds.sum,$(TOP_LAYOUT)/final.def $(ECO1_SITE)/final.gds $(ECO1_SITE)/fmb_site.lef flow/top/gds.py))

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/.final_gds.sum
	$(TOP_GDS_RUN) -rd design=$(TOP_LAYOUT)/final.def -rd lefs="$(GDS_LEFS) $(ECO1_SITE)/fmb_site.lef" \
	  -rd layouts="$(LAYOUT_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds" \
	  -rd partition=$(ECO1_SITE)/final.gds -rd partition_cell=fmb_site \
	  -rd layer_map=$(GDS_MAP) -rd output=$@ > $(ECO1_TOP)/final_gds.log 2>&1 || { tail -20 $(ECO1_TOP)/final_gds.log; exit 1; }

ECO1_TOP_SDF_IN = $(ECO1_TOP)/final.odb $(ECO1_SITE)/fmb_site.lef $(ECO1_SITE)/fmb_site_slow.lib \
                  $(ECO1_SITE)/fmb_site_fast.lib $(TOP_SDC) $(FLOW_COMMON) flow/top/settings.tcl

$(foreach corner,$(SDF_CORNERS),$(eval $(call corner_delays,fmb_top,$(ECO1_TOP),$(ECO1_TOP_ENV),$(ECO1_TOP_SDF_IN),$(corner))))

$(ECO1_TOP)/fmb_top_%_flat.sdf: $(ECO1_TOP)/fmb_top_%.sdf
	@test -s $@ || { echo "missing $@"; exit 1; }

ECO1_TOP_RESULTS = $(addprefix $(ECO1_TOP)/,$(ECO1_TOP_BASE) final.gds) \
                   $(foreach corner,$(SDF_CORNERS),$(ECO1_TOP)/fmb_top_$(corner).sdf $(ECO1_TOP)/fmb_top_$(corner)_flat.sdf)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: eco1 eco1-site eco1-top

eco1-site: $(ECO1_SOURCES)/.patched $(ECO1_SITE_HANDOFF)

eco1-top: $(ECO1_TOP_RESULTS)

eco1: eco1-site eco1-top

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The hand-off holds the current release, eco1: its site views, and the top's
# views of 1.1 with eco1's GDS and delays. make handoff-1.1 gives release 1.1.
.PHONY: handoff-eco1 handoff-1.1
handoff: handoff-eco1

handoff-1.1: handoff-site handoff-top

handoff-eco1: handoff-site handoff-top $(ECO1_SITE_HANDOFF) $(ECO1_TOP_RESULTS)
	cp $(ECO1_SITE)/final.gds build/handoff/fmb_site/fmb_site.gds
	cp $(ECO1_SITE)/final.v build/handoff/fmb_site/fmb_site.v
	cp $(ECO1_SITE)/final.def build/handoff/fmb_site/fmb_site.def
	cp $(filter %.lef %.lib %.spef %.sdf %.sdc %_power.v,$(ECO1_SITE_HANDOFF)) build/handoff/fmb_site/
	cp $(ECO1_TOP)/final.gds build/handoff/fmb_top/fmb_top.gds
	cp $(filter %.sdf,$(ECO1_TOP_RESULTS)) build/handoff/fmb_top/

# ----------------------------------------------------------------------------
# Slack of the gated pins
# ----------------------------------------------------------------------------

# Setup and hold at every gated bank pin in each mode and corner, on the 1.1
# site and on eco1's, side by side in build/eco1/paths.txt
ECO1_PATH_CORNERS := slow typ fast
ECO1_PATH_RUNS     = $(foreach release,1.1 eco1,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(ECO1_PATH_CORNERS),$(release):$(mode):$(corner))))

.PHONY: eco1-paths
eco1-paths: $(SITE_LAYOUT)/final.odb $(ECO1_SITE)/final.odb
	@mkdir -p $(ECO1_DIR)/paths
	@status=0; \
	for run in $(ECO1_PATH_RUNS); do \
	  IFS=: read release mode corner <<< "$$run"; \
	  folder=$$(test $$release = 1.1 && echo $(SITE_LAYOUT) || echo $(ECO1_SITE)); \
	  FLOW_LEVEL=fmb_site FLOW_LEVEL_DIR=$$folder FLOW_NETLIST=$(SITE_NETLIST) FLOW_SDC=$(SITE_SDC) FLOW_VIEWS="" \
	    FLOW_CORNER=$$corner SIGNOFF_MODE=$$mode PATHS_TABLE=$(ECO1_DIR)/paths/$$release.$$mode.$$corner.txt \
	    $(LAYOUT_RUN) eco/eco1/paths.tcl > $(ECO1_DIR)/paths/$$release.$$mode.$$corner.log 2>&1 & \
	  if test $$(jobs -r | wc -l) -ge 6; then wait -n || status=1; fi; \
	done; \
	while test $$(jobs -r | wc -l) -gt 0; do wait -n || status=1; done; \
	test $$status -eq 0 || { echo "a slack run failed, see $(ECO1_DIR)/paths"; exit 1; }
	python3 -B eco/eco1/paths_table.py $(ECO1_DIR)/paths > $(ECO1_DIR)/paths.txt
	cat $(ECO1_DIR)/paths.txt

# The worst setup path into bank 0's enable, stage by stage with its nets'
# parasitics, on the 1.1 site and on eco1's (slow corner)
ECO1_TRACE_PIN ?= u_bank0.u_macro/A_MEN

.PHONY: eco1-trace
eco1-trace: $(SITE_LAYOUT)/fmb_site_slow.spef $(ECO1_SITE)/fmb_site_slow.spef
	@mkdir -p $(ECO1_DIR)/trace
	FLOW_LEVEL_DIR=$(SITE_LAYOUT) $(ECO1_TRACE_ENV) $(LAYOUT_RUN) eco/eco1/trace.tcl > $(ECO1_DIR)/trace/1.1.log 2>&1
	FLOW_LEVEL_DIR=$(ECO1_SITE) $(ECO1_TRACE_ENV) $(LAYOUT_RUN) eco/eco1/trace.tcl > $(ECO1_DIR)/trace/eco1.log 2>&1
	diff $(ECO1_DIR)/trace/1.1.log $(ECO1_DIR)/trace/eco1.log; true

ECO1_TRACE_ENV = FLOW_LEVEL=fmb_site FLOW_NETLIST=$(SITE_NETLIST) FLOW_SDC=$(SITE_SDC) FLOW_VIEWS="" \
                 FLOW_CORNER=slow SIGNOFF_MODE=func TRACE_PIN=$(ECO1_TRACE_PIN)

endif

# ----------------------------------------------------------------------------
# Own checks on eco1's netlists
# ----------------------------------------------------------------------------

# The own checks run on eco1's layouts, its patched RTL and bench, and its
# sign-off runs with these settings, each in a folder of its own under
# build/eco1 (make checks).
ECO1_TOP_FILES   = $(patsubst rtl/%,$(ECO1_SOURCES)/rtl/%,$(TOP_FILES))
ECO1_BENCH_FILES = $(patsubst tb/%,$(ECO1_SOURCES)/tb/%,$(BENCH_FILES))
ECO1_CHECK_VARS  = SITE_LAYOUT=$(ECO1_SITE) TOP_LAYOUT=$(ECO1_TOP) CHECK_DIR=$(ECO1_DIR)/checks \
                   TOP_FILES='$(ECO1_TOP_FILES)' BENCH_FILES='$(ECO1_BENCH_FILES)' \
                   PIN_CHECKS=$(ECO1_SOURCES)/tb/fmb_pin_checks.sv POWER_DIR=$(ECO1_DIR)/power \
                   FLAT_SITE_RUN=build/signoff/fmb_site_eco1 FLAT_TOP_RUN=build/signoff/fmb_top_eco1 \
                   IR_SOUTH_DIR=$(ECO1_DIR)/ir_south IR_SOUTH_CONFIG=signoff/fmb_top_eco1.toml \
                   IR_SOUTH_SITE_RUN=build/signoff/fmb_site_eco1 IR_SOUTH_TOP_RUN=build/signoff/fmb_top_eco1 \
                   CLOCK_DIR=$(ECO1_DIR)/clock_report CLOCK_TABLE=$(ECO1_DIR)/clock_report.txt \
                   DECK_DIR=$(ECO1_DIR)/decks

.PHONY: power-report-eco1

# The power datasheet of the current release
power-report-eco1:
	$(MAKE) --no-print-directory power-report $(ECO1_CHECK_VARS)

# ----------------------------------------------------------------------------
# Top of 1.1 unchanged
# ----------------------------------------------------------------------------

# The top's layout files in eco1's folder equal those of 1.1 byte for byte.
# The failing case compares a copy whose DEF has one cell moved.
ECO1_TOP_SAME = final.def final.v $(foreach corner,$(VIEW_CORNERS),fmb_top_$(corner).spef)

# $(call same_files,FROM,TO) stops at the first file of TO that differs
same_files = for file in $(ECO1_TOP_SAME); do \
               cmp -s $1/$$file $2/$$file || { echo "top differs from 1.1: $2/$$file"; exit 1; }; \
             done

.PHONY: check-top-unchanged test-check-top-unchanged
check-top-unchanged:
	@$(call need_files,$(addprefix $(TOP_LAYOUT)/,$(ECO1_TOP_SAME)) $(addprefix $(ECO1_TOP)/,$(ECO1_TOP_SAME)))
	@$(call same_files,$(TOP_LAYOUT),$(ECO1_TOP))
	@echo "top unchanged from 1.1: $(ECO1_TOP_SAME)"

test-check-top-unchanged:
	@$(call need_files,$(addprefix $(ECO1_TOP)/,$(ECO1_TOP_SAME)) tests/cases/top_cell_moved/final.def.sed)
	@rm -rf $(ECO1_DIR)/top_cell_moved; mkdir -p $(ECO1_DIR)/top_cell_moved
	@cp $(addprefix $(ECO1_TOP)/,$(ECO1_TOP_SAME)) $(ECO1_DIR)/top_cell_moved/
	@$(call edited_copy,tests/cases/top_cell_moved/final.def.sed,$(ECO1_TOP)/final.def,$(ECO1_DIR)/top_cell_moved/final.def)
	@( $(call same_files,$(TOP_LAYOUT),$(ECO1_DIR)/top_cell_moved) ) > $(ECO1_DIR)/top_cell_moved/check.log 2>&1; \
	status=$$?; cat $(ECO1_DIR)/top_cell_moved/check.log; \
	test $$status -eq 1 || { echo "check-top-unchanged passed the case top_cell_moved"; exit 1; }; \
	$(call expected_lines,tests/cases/top_cell_moved,$(ECO1_DIR)/top_cell_moved/check.log)
	@echo "top check detected top_cell_moved"

# ----------------------------------------------------------------------------
# Faults on the gates' outputs
# ----------------------------------------------------------------------------

# Neither scan nor BIST observes the gates of the functional port, so each
# gate output of the first site is held at 0 and at 1 on eco1's final
# netlists, and the bench run named for it must fail, or pass where the
# value changes no function. The failing case declares a harmless value
# caught.
ECO1_FAULTS      ?= tests/cases/eco1_gate_faults/faults.txt
ECO1_FAULT_DIR   ?= $(ECO1_DIR)/faults
ECO1_FAULT_SITE  := fmb_tb.dut.u_site0
ECO1_FAULT_JOBS  := 4

.PHONY: check-eco1-faults test-check-eco1-faults
check-eco1-faults:
	@$(call need_files,$(ECO1_FAULTS) $(ECO1_SITE)/final.v $(ECO1_TOP)/final.v $(ECO1_SOURCES)/rtl/fmb_site.v)
	@rm -rf $(ECO1_FAULT_DIR); mkdir -p $(ECO1_FAULT_DIR)
	@grep -v -e '^#' -e '^$$' $(ECO1_FAULTS) | while read -r net value run expect; do \
	  name=$$net.$$value; \
	  { echo "$(call define_macro,FUNCTIONAL)"; \
	    echo "$(call define_macro,ECO1_FAULT_NET=$(ECO1_FAULT_SITE).$$net)"; \
	    echo "$(call define_macro,ECO1_FAULT_VALUE=1'b$$value)"; \
	    printf '%s\n' $(SIM_CELL_MODELS) $(SIM_BANK_MODELS) $(ECO1_SITE)/final.v $(ECO1_TOP)/final.v \
	      $(ECO1_BENCH_FILES) eco/eco1/gate_fault.sv; } > $(ECO1_FAULT_DIR)/$$name.f; \
	  echo "$$name $$run $$expect"; \
	done > $(ECO1_FAULT_DIR)/runs.txt
	@status=0; \
	while read -r name run expect; do \
	  ( $(call simulate,$(ECO1_FAULT_DIR)/$$name.f,fmb_tb,1,+test=$$run) > $(ECO1_FAULT_DIR)/$$name.log 2>&1 ) & \
	  if test $$(jobs -r | wc -l) -ge $(ECO1_FAULT_JOBS); then wait -n; fi; \
	done < $(ECO1_FAULT_DIR)/runs.txt; \
	wait; \
	while read -r name run expect; do \
	  log=$(ECO1_FAULT_DIR)/$$name.log; \
	  grep -q -e '^BENCH' -e 'ERROR' $$log || { echo "FAIL $$name: +test=$$run ended without a verdict, see $$log"; status=1; continue; }; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then seen=harmless; else seen=caught; fi; \
	  if test $$seen = $$expect; then \
	    echo "$$name +test=$$run: $$seen, as expected"; \
	  else \
	    echo "FAIL $$name +test=$$run: $$seen, expected $$expect"; status=1; \
	  fi; \
	done < $(ECO1_FAULT_DIR)/runs.txt; \
	test $$status -eq 0 && echo "eco1 gate faults: PASS" || echo "eco1 gate faults: FAIL"; \
	exit $$status

test-check-eco1-faults:
	@$(MAKE) --no-print-directory check-eco1-faults ECO1_FAULTS=tests/cases/eco1_gate_fault_unseen/faults.txt \
	  ECO1_FAULT_DIR=$(ECO1_DIR)/faults_unseen > $(ECO1_DIR)/faults_unseen.log 2>&1; \
	status=$$?; cat $(ECO1_DIR)/faults_unseen.log; \
	test $$status -ne 0 || { echo "the gate fault check passed the case eco1_gate_fault_unseen"; exit 1; }; \
	$(call expected_lines,tests/cases/eco1_gate_fault_unseen,$(ECO1_DIR)/faults_unseen.log)
	@echo "gate fault check detected eco1_gate_fault_unseen"
