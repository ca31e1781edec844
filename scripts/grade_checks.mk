# Own checks of the 1 GHz grade

GRADE_OWN ?= build/own_1ghz
GRADE_SOURCE ?= build/eco/src

# Final layout and views of each grade level
GRADE_SLICE_BUILD ?= build/merlin_slice_1ghz
GRADE_TOP_BUILD ?= build/merlin_oit_1ghz
GRADE_SLICE_FINAL ?= $(GRADE_SLICE_BUILD)/final/merlin_slice.v
GRADE_SLICE_SPEF ?= $(GRADE_SLICE_BUILD)/final/merlin_slice.spef
GRADE_SLICE_DEF ?= $(GRADE_SLICE_BUILD)/final/merlin_slice.def
GRADE_SLICE_VIEWS ?= $(GRADE_SLICE_BUILD)/views
GRADE_TOP_FINAL ?= $(GRADE_TOP_BUILD)/final/merlin_oit.v
GRADE_TOP_SPEF ?= $(GRADE_TOP_BUILD)/final/merlin_oit.spef
GRADE_TOP_DEF ?= $(GRADE_TOP_BUILD)/final/merlin_oit.def

# Placed layout for the floorplan check
GRADE_SLICE_PLACED ?= $(GRADE_SLICE_BUILD)/02_gpl.def
GRADE_TOP_PLACED ?= $(GRADE_TOP_BUILD)/02_gpl.def
GRADE_TOP_OUTLINE ?= $(GRADE_TOP_BUILD)/outline.tcl

# Constraints and level names
GRADE_CONSTRAINTS = SLICE_LEVEL=merlin_slice_1ghz TOP_LEVEL=merlin_oit_1ghz \
  SLICE_FUNC_SDC=constraints/merlin_slice_1ghz.func.sdc SLICE_SHIFT_SDC=constraints/merlin_slice_1ghz.shift.sdc \
  TOP_FUNC_SDC=constraints/merlin_oit_1ghz.func.sdc TOP_SHIFT_SDC=constraints/merlin_oit_1ghz.shift.sdc

# Limits. The power testbench runs at the grade's clock, and the revision
# bits and spare reach are those of the 800 MHz grade.
GRADE_LIMITS = POWER_PERIOD_NS=1.00 VT_LIMIT_PCT=35 GATED_LIMIT_PCT=90 IDLE_LIMIT_PCT=15 QUARTER_LIMIT_PCT=40 \
  SLICE_REACH_UM=15 TOP_REACH_UM=30 REVISION_BITS=8

# The grade slice's LEF is given to the spare check by name, because the
# check falls back to the 800 MHz slice's committed LEF when none is built.
GRADE_CHECK_VARS = $(GRADE_CONSTRAINTS) $(GRADE_LIMITS) \
  SLICE_FINAL=$(GRADE_SLICE_FINAL) TOP_FINAL=$(GRADE_TOP_FINAL) SLICE_SPEF=$(GRADE_SLICE_SPEF) \
  TOP_SPEF=$(GRADE_TOP_SPEF) SLICE_DEF=$(GRADE_SLICE_DEF) TOP_DEF=$(GRADE_TOP_DEF) CHECK_SLICE_VIEWS=$(GRADE_SLICE_VIEWS) \
  SPARE_SLICE_LEF=$(GRADE_SLICE_VIEWS)/merlin_slice.lef SLICE_SPARE_BASE= TOP_SPARE_BASE= \
  SLICE_SPARES_USED=0 TOP_SPARES_USED=0 SOURCE_DIR=$(GRADE_SOURCE) XCHECK_VIEWS="rtl netlist" \
  POWER_BUILD=$(GRADE_OWN)/power XCHECK_BUILD=$(GRADE_OWN)/xcheck SCAN_BUILD=$(GRADE_OWN)/scan \
  FLAT_BUILD=$(GRADE_OWN)/flat SLEW_BUILD=$(GRADE_OWN)/clock_slew \
  SLICE_GDS=$(GRADE_SLICE_BUILD)/final/merlin_slice.gds TOP_GDS=$(GRADE_TOP_BUILD)/final/merlin_oit.gds \
  CUT_REPORT=$(GRADE_OWN)/cut_spacing.tsv

GRADE_CHECKS := check-vt check-gating check-xprop check-scan check-flat-timing check-clock-slew check-power-ratio \
  check-spares check-cuts

.PHONY: own-checks-1ghz selftest-own-checks-1ghz

# Run every check, each with its log, then the floorplan of the placed
# levels against the grade's settings and limits
own-checks-1ghz: $(VT_COPIES) $(GRADE_SOURCE)/.patched
	@mkdir -p $(GRADE_OWN)
	@set -o pipefail; failed=""; \
	for check in $(GRADE_CHECKS); do \
	  echo "own_1ghz: $$check, log in $(GRADE_OWN)/$$check.log"; \
	  $(MAKE) --no-print-directory $(GRADE_CHECK_VARS) $$check 2>&1 | tee $(GRADE_OWN)/$$check.log \
	    || failed="$$failed $$check"; \
	done; \
	echo "own_1ghz: check-floorplan, log in $(GRADE_OWN)/check-floorplan.log"; \
	$(PYTHON) scripts/check_floorplan.py --slice-level merlin_slice_1ghz --top-level merlin_oit_1ghz \
	  --slice-def $(GRADE_SLICE_PLACED) --top-def $(GRADE_TOP_PLACED) --top-outline $(GRADE_TOP_OUTLINE) \
	  --lef $(MACRO_LEF) $(GRADE_SLICE_VIEWS)/merlin_slice.lef 2>&1 | tee $(GRADE_OWN)/check-floorplan.log \
	  || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "own_1ghz: FAIL,$$failed"; exit 1; fi; \
	echo "own_1ghz: PASS"

# The grade's constraints on the small bad inputs of the flat timing and
# clock slew checks must still give a miss, not a run that cannot load them
GRADE_SELFTEST := $(GRADE_OWN)/selftest

selftest-own-checks-1ghz:
	@$(call expect_miss,SLICE_FINAL=tests/cases/flat_timing/merlin_slice.v TOP_FINAL=tests/cases/flat_timing/merlin_oit.v \
	  SLICE_SPEF=tests/cases/flat_timing/merlin_slice.spef TOP_SPEF=tests/cases/flat_timing/merlin_oit.spef \
	  $(GRADE_CONSTRAINTS) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_STA="$(FLAT_STA)" FLAT_BUILD=$(GRADE_SELFTEST)/flat \
	  scripts/flat_timing.sh)
	@$(call expect_miss,SLICE_FINAL=$(SLEW_CASE)/merlin_slice.v TOP_FINAL=$(SLEW_CASE)/merlin_oit.v \
	  SLICE_SPEF=$(SLEW_CASE)/merlin_slice.spef TOP_SPEF=$(SLEW_CASE)/merlin_oit.spef \
	  SLICE_LIB_SS=$(SLEW_CASE)/merlin_slice.lib SLICE_LIB_TT=$(SLEW_CASE)/merlin_slice.lib \
	  SLICE_LIB_FF=$(SLEW_CASE)/merlin_slice.lib $(GRADE_CONSTRAINTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLAT_STA="$(FLAT_STA)" SLEW_BUILD=$(GRADE_SELFTEST)/clock_slew scripts/clock_slew.sh)
