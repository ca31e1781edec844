# Budgets of the 1 GHz grade from the 800 MHz layout

BUDGET_BUILD := build/budget
BUDGET_THREADS ?= 4

# Time at four threads, since the grade's layout runs beside it
BUDGET_TIMER ?= $(patsubst $(PNR_THREADS),$(BUDGET_THREADS),$(PNR))

HISTOGRAM_SLICE_LIB ?= $(SLICE_VIEWS)/merlin_slice_slow.lib
HISTOGRAM_ENV := PLATFORM_DIR=$(PLATFORM_DIR) MODE=func CORNER=SS

.PHONY: slack-histogram selftest-slack-histogram

# Setup slack of every endpoint of the released slice and top, each level
# on its own
slack-histogram:
	@mkdir -p $(BUDGET_BUILD)
	set -o pipefail; $(HISTOGRAM_ENV) LEVEL=merlin_slice NETLIST=$(SLICE_FINAL) SPEF=$(SLICE_SPEF) \
	  SDC=constraints/merlin_slice.func.sdc ENDPOINTS=$(BUDGET_BUILD)/merlin_slice.endpoints.txt \
	  REPORT=$(BUDGET_BUILD)/merlin_slice.histogram.rpt PATHS=$(BUDGET_BUILD)/merlin_slice.paths.rpt \
	  $(BUDGET_TIMER) scripts/slack_histogram.tcl 2>&1 | tee $(BUDGET_BUILD)/merlin_slice.log
	set -o pipefail; $(HISTOGRAM_ENV) LEVEL=merlin_oit NETLIST=$(TOP_FINAL) SPEF=$(TOP_SPEF) \
	  SLICE_LIB=$(HISTOGRAM_SLICE_LIB) SDC=constraints/merlin_oit.func.sdc \
	  ENDPOINTS=$(BUDGET_BUILD)/merlin_oit.endpoints.txt REPORT=$(BUDGET_BUILD)/merlin_oit.histogram.rpt \
	  PATHS=$(BUDGET_BUILD)/merlin_oit.paths.rpt \
	  $(BUDGET_TIMER) scripts/slack_histogram.tcl 2>&1 | tee $(BUDGET_BUILD)/merlin_oit.log

# A good list must pass before each bad one must fail, with status 1 or 2
HISTOGRAM_CASE := tests/cases/slack_histogram
HISTOGRAM_SELFTEST := $(BUDGET_BUILD)/selftest

expect_failure = status=0; $(1) || status=$$?; \
  if [ $$status -eq 1 ] || [ $$status -eq 2 ]; then echo "selftest: $(2) failed as it should (exit $$status)"; \
  else echo "selftest: $(2) FAIL, exit $$status where 1 or 2 was expected"; exit 1; fi

selftest-slack-histogram:
	@mkdir -p $(HISTOGRAM_SELFTEST)
	ENDPOINTS=$(HISTOGRAM_CASE)/good.txt REPORT=$(HISTOGRAM_SELFTEST)/good.rpt \
	  $(BUDGET_TIMER) scripts/slack_histogram.tcl
	grep -q '^Below +250 ps: 5 endpoints$$' $(HISTOGRAM_SELFTEST)/good.rpt
	@for case in empty unparsed truncated no_endpoints; do \
	  $(call expect_failure,ENDPOINTS=$(HISTOGRAM_CASE)/$$case.txt REPORT=$(HISTOGRAM_SELFTEST)/$$case.rpt \
	    $(BUDGET_TIMER) scripts/slack_histogram.tcl,$$case.txt); \
	done
