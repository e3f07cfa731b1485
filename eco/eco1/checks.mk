# ============================================================================
# checks.mk : pin and scan checks of eco1 and release 1.1
# ============================================================================

# The patched bench with its pin checks runs every bench run on eco1's RTL
# and final netlists, and must fail the test-mode rule on those of 1.1. Each
# view works on copies of its files in ECO1_CHECK_DIR. ECO1_PIN_JOBS runs go
# side by side, each with SIM_THREADS threads.
ECO1_CHECK_DIR ?= $(CHECK_DIR)/eco1
ECO1_PIN_JOBS  ?= 1

ECO1_BENCH      = $(patsubst tb/%,$(ECO1_SOURCES)/tb/%,$(BENCH_FILES) $(PIN_CHECKS))

# Views of eco1 and of release 1.1
ECO1_PINS_rtl      = $(patsubst rtl/%,$(ECO1_SOURCES)/rtl/%,$(TOP_FILES)) $(SIM_BANK_MODELS) \
                     $(patsubst tb/%,$(ECO1_SOURCES)/tb/%,$(SIM_RTL_CELLS))
ECO1_PINS_final    = $(SIM_CELL_MODELS) $(SIM_BANK_MODELS) $(ECO1_SITE)/final.v $(TOP_LAYOUT)/final.v
RELEASE_PINS_rtl   = $(FOUR_STATE_rtl)
RELEASE_PINS_final = $(FOUR_STATE_final)

# $(call eco1_pins,NAME,FILES,RUNS,FOLDER) runs the patched bench and pin
# checks once for each run of RUNS in FOLDER, on copies of the files built
# under build/, prints a line a run, and sets status where a run fails
define eco1_pins
$(call need_files,$2 $(ECO1_BENCH)); \
folder=$4; \
rm -rf $$folder; mkdir -p $$folder/files; \
{ echo "$(call define_macro,FUNCTIONAL)"; \
  for file in $2 $(ECO1_BENCH); do \
    case $$file in \
      build/*) copy=$$folder/files/$$(echo $$file | tr / _); cp $$file $$copy; echo $$copy ;; \
      *)       echo $$file ;; \
    esac; \
  done; } > $$folder/files.f; \
for run in $3; do \
  log=$$folder/$$run.log; \
  { $(call simulate,$$folder/files.f,fmb_tb,1,$$(echo $$run | tr ',' ' ')) > $$log 2>&1; echo $$? > $$log.exit; } & \
  while test $$(jobs -rp | wc -l) -ge $(ECO1_PIN_JOBS); do wait -n; done; \
done; \
wait; \
for run in $3; do \
  log=$$folder/$$run.log; \
  result=$$(cat $$log.exit 2>/dev/null); \
  verdict=$$(grep -h -m 1 -e '^BENCH PASS' -e '^BENCH FAIL' $$log); \
  errors=$$(sed -n 's/^  pin checks: \([0-9]* errors\).*/\1/p' $$log); \
  test_mode=$$(sed -n 's/^  pin checks: test mode edges at each bank /edges at each bank in test mode /p' $$log); \
  echo "$1 $$run: $${verdict:-no verdict}, exit $${result:-none}, pin checks $${errors:-not run}$${test_mode:+, $$test_mode}"; \
  test "$$result" = 0 && test "$$verdict" = "BENCH PASS" || { grep -h -m 3 '^ERROR' $$log; status=1; }; \
done;
endef

.PHONY: check-pins-eco1 test-pins-eco1 check-scan-shift-eco1

check-pins-eco1: $(ECO1_SOURCES)/.patched
	@status=0; \
	$(call eco1_pins,eco1 rtl,$(ECO1_PINS_rtl),$(BENCH_RUNS),$(ECO1_CHECK_DIR)/pins/rtl) \
	$(call eco1_pins,eco1 final,$(ECO1_PINS_final),$(BENCH_RUNS),$(ECO1_CHECK_DIR)/pins/final) \
	exit $$status

# The banks of release 1.1 follow the logic in test mode: its RTL writes
# them in the CLEAR after the release, and its netlists follow the shifted
# pattern. A case holds the plusargs of its run and its expected lines.
ECO1_PIN_CASES = bank_test_mode_rtl:rtl bank_test_mode_final:final

test-pins-eco1: $(ECO1_SOURCES)/.patched
	@for entry in $(ECO1_PIN_CASES); do \
	  case=$${entry%%:*}; \
	  view=$${entry##*:}; \
	  $(call need_files,tests/cases/$$case/plusargs tests/cases/$$case/expected.txt); \
	  plusargs=$$(grep -v -e '^#' -e '^$$' tests/cases/$$case/plusargs | tr ' ' ','); \
	  case $$view in \
	    rtl)   files="$(RELEASE_PINS_rtl)" ;; \
	    final) files="$(RELEASE_PINS_final)" ;; \
	    *)     echo "unknown view $$view"; exit 1 ;; \
	  esac; \
	  status=0; \
	  $(call eco1_pins,$$case,$$files,$$plusargs,$(ECO1_CHECK_DIR)/pins_cases/$$case) \
	  test $$status -eq 1 || { echo "the pin checks passed the case $$case"; exit 1; }; \
	  $(call expected_lines,tests/cases/$$case,$(ECO1_CHECK_DIR)/pins_cases/$$case/$$plusargs.log); \
	  echo "pin checks detected $$case"; \
	done

# Chains and banks of eco1 at both levels. The top keeps its 1.1 netlist
# around eco1's site.
check-scan-shift-eco1:
	@status=0; \
	$(MAKE) --no-print-directory check-scan-shift CHECK_DIR=$(ECO1_CHECK_DIR) \
	  LEVEL=fmb_site NETLIST=$(ECO1_SITE)/final.v || status=1; \
	$(MAKE) --no-print-directory check-scan-shift CHECK_DIR=$(ECO1_CHECK_DIR) \
	  LEVEL=fmb_top NETLIST=$(TOP_LAYOUT)/final.v SCAN_SITE_NETLIST=$(ECO1_SITE)/final.v || status=1; \
	exit $$status
