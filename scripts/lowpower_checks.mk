# Own checks of the low-power build, and its drop-in checks against release 1.2

LP_OWN ?= build/own_lp$(LP_FOLDER)
LP_SOURCE ?= build/lp/src

# Final layout and views of each level of the build
LP_SLICE_BUILD ?= $(LSLICE_BUILD)
LP_TOP_BUILD ?= $(LTOP_BUILD)
LP_SLICE_FINAL ?= $(LP_SLICE_BUILD)/final/merlin_slice.v
LP_SLICE_SPEF ?= $(LP_SLICE_BUILD)/final/merlin_slice.spef
LP_SLICE_DEF ?= $(LP_SLICE_BUILD)/final/merlin_slice.def
LP_SLICE_VIEWS ?= $(LP_SLICE_BUILD)/views
LP_TOP_FINAL ?= $(LP_TOP_BUILD)/final/merlin_oit.v
LP_TOP_SPEF ?= $(LP_TOP_BUILD)/final/merlin_oit.spef
LP_TOP_DEF ?= $(LP_TOP_BUILD)/final/merlin_oit.def

# Placed layout for the floorplan check
LP_SLICE_PLACED ?= $(LP_SLICE_BUILD)/02_gpl.def
# The build's top (attempt 4) keeps release 1.2's placement, whose first
# global placement is the 800 MHz top's
LP_TOP_PLACED ?= $(if $(filter 4,$(LP_ATTEMPT)),build/merlin_oit/02_gpl.def,$(LP_TOP_BUILD)/02_gpl.def)
LP_TOP_OUTLINE ?= $(LP_TOP_BUILD)/outline.tcl

# Constraints and level names
LP_CONSTRAINTS = SLICE_LEVEL=merlin_slice_lp TOP_LEVEL=merlin_oit_lp \
  SLICE_FUNC_SDC=constraints/merlin_slice_lp.func.sdc SLICE_SHIFT_SDC=constraints/merlin_slice_lp.shift.sdc \
  TOP_FUNC_SDC=constraints/merlin_oit_lp.func.sdc TOP_SHIFT_SDC=constraints/merlin_oit_lp.shift.sdc

# Limits: those of the 800 MHz grade, with no SLVT cell at all, every clock
# tree pin held to 55 ps and the top's root gates to 50 ps
LP_LIMITS = POWER_PERIOD_NS=1.25 VT_LIMIT_PCT=0 GATED_LIMIT_PCT=90 IDLE_LIMIT_PCT=15 QUARTER_LIMIT_PCT=40 \
  SLICE_REACH_UM=15 TOP_REACH_UM=30 REVISION_BITS=8 CLOCK_LIMIT_PS=55 GATE_PINS='*u_root_gate*' GATE_LIMIT_PS=50

# The build's top (attempt 4) is release 1.2's, whose metal-only change
# uses spares of the release 1.1 top; a top placed anew uses none
LP_TOP_SPARES = $(if $(filter 4,$(LP_ATTEMPT)),TOP_SPARE_BASE=build/merlin_oit/final/merlin_oit.def \
  TOP_SPARES_USED=$(METAL_SPARES_USED),TOP_SPARE_BASE= TOP_SPARES_USED=0)

# The build slice's LEF is given to the spare check by name, because the
# check falls back to the 800 MHz slice's committed LEF when none is built.
LP_CHECK_VARS = $(LP_CONSTRAINTS) $(LP_LIMITS) \
  SLICE_FINAL=$(LP_SLICE_FINAL) TOP_FINAL=$(LP_TOP_FINAL) SLICE_SPEF=$(LP_SLICE_SPEF) \
  TOP_SPEF=$(LP_TOP_SPEF) SLICE_DEF=$(LP_SLICE_DEF) TOP_DEF=$(LP_TOP_DEF) CHECK_SLICE_VIEWS=$(LP_SLICE_VIEWS) \
  SPARE_SLICE_LEF=$(LP_SLICE_VIEWS)/merlin_slice.lef SLICE_SPARE_BASE= \
  SLICE_SPARES_USED=0 $(LP_TOP_SPARES) SOURCE_DIR=$(LP_SOURCE) XCHECK_VIEWS="rtl netlist" \
  POWER_BUILD=$(LP_OWN)/power XCHECK_BUILD=$(LP_OWN)/xcheck SCAN_BUILD=$(LP_OWN)/scan \
  FLAT_BUILD=$(LP_OWN)/flat SLEW_BUILD=$(LP_OWN)/clock_slew \
  SLICE_GDS=$(LP_SLICE_BUILD)/final/merlin_slice.gds TOP_GDS=$(LP_TOP_BUILD)/final/merlin_oit.gds \
  CUT_REPORT=$(LP_OWN)/cut_spacing.tsv

# The package's port slacks against sign-off's are among them, so that a
# port group more than 20 ps apart fails the build
LP_CHECKS := check-vt check-gating check-xprop check-scan check-flat-timing check-clock-slew check-power-ratio \
  check-spares check-cuts check-dropin check-power-lp handoff-timing-lp

.PHONY: own-checks-lp selftest-own-checks-lp

# Run every check, each with its log, then the floorplan of the placed
# levels against the build's settings and limits
own-checks-lp: $(VT_COPIES) $(LP_SOURCE)/.patched
	@mkdir -p $(LP_OWN)
	@set -o pipefail; failed=""; \
	for check in $(LP_CHECKS); do \
	  echo "own_lp: $$check, log in $(LP_OWN)/$$check.log"; \
	  $(MAKE) --no-print-directory $(LP_CHECK_VARS) $$check 2>&1 | tee $(LP_OWN)/$$check.log \
	    || failed="$$failed $$check"; \
	done; \
	echo "own_lp: check-floorplan, log in $(LP_OWN)/check-floorplan.log"; \
	$(PYTHON) scripts/check_floorplan.py --slice-level merlin_slice_lp --top-level merlin_oit_lp \
	  --slice-def $(LP_SLICE_PLACED) --top-def $(LP_TOP_PLACED) --top-outline $(LP_TOP_OUTLINE) \
	  --lef $(MACRO_LEF) $(LP_SLICE_VIEWS)/merlin_slice.lef 2>&1 | tee $(LP_OWN)/check-floorplan.log \
	  || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "own_lp: FAIL,$$failed"; exit 1; fi; \
	echo "own_lp: PASS"

# The build's constraints on the small bad inputs of the flat timing and
# clock slew checks must still give a miss, not a run that cannot load them
LP_SELFTEST := $(LP_OWN)/selftest

selftest-own-checks-lp:
	@$(call expect_miss,SLICE_FINAL=tests/cases/flat_timing/merlin_slice.v TOP_FINAL=tests/cases/flat_timing/merlin_oit.v \
	  SLICE_SPEF=tests/cases/flat_timing/merlin_slice.spef TOP_SPEF=tests/cases/flat_timing/merlin_oit.spef \
	  $(LP_CONSTRAINTS) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_STA="$(FLAT_STA)" FLAT_BUILD=$(LP_SELFTEST)/flat \
	  scripts/flat_timing.sh)
	@$(call expect_miss,SLICE_FINAL=$(SLEW_CASE)/merlin_slice.v TOP_FINAL=$(SLEW_CASE)/merlin_oit.v \
	  SLICE_SPEF=$(SLEW_CASE)/merlin_slice.spef TOP_SPEF=$(SLEW_CASE)/merlin_oit.spef \
	  SLICE_LIB_SS=$(SLEW_CASE)/merlin_slice.lib SLICE_LIB_TT=$(SLEW_CASE)/merlin_slice.lib \
	  SLICE_LIB_FF=$(SLEW_CASE)/merlin_slice.lib $(LP_CONSTRAINTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLAT_STA="$(FLAT_STA)" SLEW_BUILD=$(LP_SELFTEST)/clock_slew scripts/clock_slew.sh)

# Drop-in checks against release 1.2's committed views: the core clock's
# arrival at the port registers, the port arcs and input capacitance of the
# block's timing models by port and side, and the pins, outlines and bump
# map. The setup side of the scan ports is held to positive slack under the
# package's own hand-off timing, so LP_PACKAGE_WORK must follow LP_PACKAGE.
LP_PACKAGE ?= $(LHANDOFF)
LP_PACKAGE_WORK ?= $(if $(filter $(LHANDOFF),$(LP_PACKAGE)),$(LHANDOFF_WORK),$(LP_PACKAGE).work)
RELEASE_VIEWS ?= views
DROPIN := $(PYTHON) scripts/dropin_check.py
comma := ,

# $(call dropin_models,RELEASE FOLDER,BUILD FOLDER): the block's timing models at SS, TT and FF
dropin_models = SS=$(1)/merlin_oit_slow.lib,$(2)/merlin_oit_slow.lib \
  TT=$(1)/merlin_oit_typical.lib,$(2)/merlin_oit_typical.lib FF=$(1)/merlin_oit_fast.lib,$(2)/merlin_oit_fast.lib

# Keep the largest exit, so that a check that cannot run (2) is not hidden
# by a later one that only misses (1)
dropin_status = || { code=$$?; [ $$code -lt $$status ] || status=$$code; }

.PHONY: check-dropin check-power-lp selftest-dropin

check-dropin:
	@mkdir -p $(LP_OWN)
	status=0; \
	$(DROPIN) arrival SS=$(RELEASE_VIEWS)/merlin_oit.func.slow.sdc,$(LP_PACKAGE)/merlin_oit.func.slow.sdc \
	  FF=$(RELEASE_VIEWS)/merlin_oit.func.fast.sdc,$(LP_PACKAGE)/merlin_oit.func.fast.sdc $(dropin_status); \
	$(DROPIN) liberty --slacks $(LP_PACKAGE_WORK) --table $(LP_OWN)/dropin_scan_setup.rst \
	  $(call dropin_models,$(RELEASE_VIEWS),$(LP_PACKAGE)) $(dropin_status); \
	$(DROPIN) abstract --lef merlin_oit=$(RELEASE_VIEWS)/merlin_oit.lef,$(LP_PACKAGE)/merlin_oit.lef \
	  merlin_slice=$(RELEASE_VIEWS)/merlin_slice.lef,$(LP_PACKAGE)/merlin_slice.lef \
	  --bumps $(RELEASE_VIEWS)/merlin_oit.bumps.csv,$(LP_PACKAGE)/merlin_oit.bumps.csv $(dropin_status); \
	exit $$status

# Power of the build's package against release 1.2's, row by row. The
# full-load run keeps the fragment rate, cycle count and resolve time that
# release 1.2's package states in its bench log (power/workload.bench.log).
RELEASE_BENCH := fragment_rate=3.498,cycles=3226,resolve_cycles=253

check-power-lp:
	$(PYTHON) scripts/power_compare.py --release $(RELEASE_VIEWS)/merlin_oit.power.csv \
	  --build $(LP_PACKAGE)/merlin_oit.power.csv --release-bench $(RELEASE_BENCH) \
	  --build-bench $(LP_PACKAGE)/power/workload.bench.log --rst $(LP_OWN)/power_compare.rst

# Each drop-in check fails on a bad input, made from release 1.2's views:
# an arrival 6 ps late at SS, a functional setup arc, a scan_in hold arc and
# a scan_en setup arc each 6 ps worse, a scan input left with negative setup
# slack, and one pin moved by two tracks. Release 1.2 against itself passes.
# The scan rows of release 1.2's hand-off timing are kept in DROPIN_CASE,
# because the selftest runs where no package is built.
DROPIN_CASE := tests/cases/dropin
DROPIN_SELFTEST := build/dropin_selftest

# $(call raise_arc,PIN,TIMING TYPE,OUTPUT): release 1.2's SS model with the
# first entry of the pin's first such arc 6 ps larger
raise_arc = awk -v pin='pin("$(1)")' -v type='timing_type : $(2)' \
  'index($$0, pin) {inside = 1} inside && index($$0, type) {hit = 1} \
  hit && !done && match($$0, /values\("-?[0-9.]+/) {value = substr($$0, RSTART + 8, RLENGTH - 8); \
  $$0 = substr($$0, 1, RSTART + 7) sprintf("%.2f", value + 6) substr($$0, RSTART + RLENGTH); done = 1} {print}' \
  $(RELEASE_VIEWS)/merlin_oit_slow.lib > $(3)

# $(call dropin_miss,CASE,RULE,COMMAND): exit 1, with the one miss in RULE
dropin_miss = status=0; $(3) > $(DROPIN_SELFTEST)/$(1).log 2>&1 || status=$$?; \
  grep '^DROPIN' $(DROPIN_SELFTEST)/$(1).log; \
  if [ $$status -eq 1 ] && grep -q '^DROPIN LIBERTY $(2) FAIL' $(DROPIN_SELFTEST)/$(1).log \
    && grep -q '^DROPIN LIBERTY FAIL: 1 of' $(DROPIN_SELFTEST)/$(1).log; then \
    echo "selftest: $(1) failed the $(2) rule as it should"; \
  else echo "selftest: $(1) FAIL, exit $$status where 1 with a $(2) miss alone was expected"; exit 1; fi

# $(call dropin_pass,CASE,COMMAND)
dropin_pass = status=0; $(2) > $(DROPIN_SELFTEST)/$(1).log 2>&1 || status=$$?; \
  grep '^DROPIN' $(DROPIN_SELFTEST)/$(1).log; \
  if [ $$status -eq 0 ]; then echo "selftest: $(1) passes as it should"; \
  else echo "selftest: $(1) FAIL, exit $$status where 0 was expected"; exit 1; fi

DROPIN_LIBERTY = $(DROPIN) liberty --slacks $(DROPIN_CASE)

selftest-dropin:
	@mkdir -p $(DROPIN_SELFTEST)/negative_slack
	awk '/^#   core_clk / && !done {$$0 = sprintf("#   core_clk  %10.2f %9.2f", $$3, $$4 + 6); done = 1} {print}' \
	  $(RELEASE_VIEWS)/merlin_oit.func.slow.sdc > $(DROPIN_SELFTEST)/late_arrival.sdc
	$(call raise_arc,frag_end_valid,setup_rising,$(DROPIN_SELFTEST)/worse_setup.lib)
	$(call raise_arc,scan_in[34],hold_rising,$(DROPIN_SELFTEST)/worse_scan_hold.lib)
	$(call raise_arc,scan_en,setup_rising,$(DROPIN_SELFTEST)/worse_scan_enable.lib)
	cp $(DROPIN_CASE)/*.slacks.tsv $(DROPIN_SELFTEST)/negative_slack/
	awk -F'\t' -v OFS='\t' '$$1 == "max" && $$4 == "scan_in[29]" {$$2 = sprintf("%.3f", -$$2)} {print}' \
	  $(DROPIN_CASE)/merlin_oit.shift.fast.slacks.tsv > $(DROPIN_SELFTEST)/negative_slack/merlin_oit.shift.fast.slacks.tsv
	sed -E '/PIN frag_valid\[0\]/,/END frag_valid\[0\]/s/RECT 0.000 157.200 0.084 157.224/RECT 0.000 157.344 0.084 157.368/' \
	  $(RELEASE_VIEWS)/merlin_oit.lef > $(DROPIN_SELFTEST)/moved_pin.lef
	@$(call expect_miss,$(DROPIN) arrival \
	  SS=$(RELEASE_VIEWS)/merlin_oit.func.slow.sdc$(comma)$(DROPIN_SELFTEST)/late_arrival.sdc)
	@$(call dropin_miss,worse_setup,FUNCTIONAL,$(DROPIN_LIBERTY) \
	  SS=$(RELEASE_VIEWS)/merlin_oit_slow.lib$(comma)$(DROPIN_SELFTEST)/worse_setup.lib)
	@$(call dropin_miss,worse_scan_hold,SCAN HOLD,$(DROPIN_LIBERTY) \
	  SS=$(RELEASE_VIEWS)/merlin_oit_slow.lib$(comma)$(DROPIN_SELFTEST)/worse_scan_hold.lib)
	@$(call dropin_miss,worse_scan_enable,SCAN CONTROL,$(DROPIN_LIBERTY) \
	  SS=$(RELEASE_VIEWS)/merlin_oit_slow.lib$(comma)$(DROPIN_SELFTEST)/worse_scan_enable.lib)
	@$(call dropin_miss,negative_slack,SCAN SETUP,$(DROPIN) liberty --slacks $(DROPIN_SELFTEST)/negative_slack \
	  SS=$(RELEASE_VIEWS)/merlin_oit_slow.lib$(comma)$(RELEASE_VIEWS)/merlin_oit_slow.lib)
	@$(call expect_miss,$(DROPIN) abstract \
	  --lef merlin_oit=$(RELEASE_VIEWS)/merlin_oit.lef$(comma)$(DROPIN_SELFTEST)/moved_pin.lef)
	@$(call dropin_pass,release_arrival,$(DROPIN) arrival \
	  SS=$(RELEASE_VIEWS)/merlin_oit.func.slow.sdc$(comma)$(RELEASE_VIEWS)/merlin_oit.func.slow.sdc \
	  FF=$(RELEASE_VIEWS)/merlin_oit.func.fast.sdc$(comma)$(RELEASE_VIEWS)/merlin_oit.func.fast.sdc)
	@$(call dropin_pass,release_liberty,$(DROPIN_LIBERTY) --table $(DROPIN_SELFTEST)/release_scan_setup.rst \
	  $(call dropin_models,$(RELEASE_VIEWS),$(RELEASE_VIEWS)))
	@$(call dropin_pass,release_abstract,$(DROPIN) abstract \
	  --lef merlin_oit=$(RELEASE_VIEWS)/merlin_oit.lef$(comma)$(RELEASE_VIEWS)/merlin_oit.lef \
	  merlin_slice=$(RELEASE_VIEWS)/merlin_slice.lef$(comma)$(RELEASE_VIEWS)/merlin_slice.lef \
	  --bumps $(RELEASE_VIEWS)/merlin_oit.bumps.csv$(comma)$(RELEASE_VIEWS)/merlin_oit.bumps.csv)

# Split of each window's power into where it goes, from a package's report
# by instance, read again without wires, and the final netlists. For
# release 1.2: make power-split; for the build: make power-split-lp.
SPLIT_LIBS := $(foreach lib,SEQ_RVT_TT_nldm_220123.lib SEQ_LVT_TT_nldm_220123.lib INVBUF_RVT_TT_nldm_220122.lib.gz \
  INVBUF_LVT_TT_nldm_220122.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(lib))

# $(call power_split,TITLE,PACKAGE WORK FOLDER,ACTIVITY FOLDER,SLICE NETLIST,TOP NETLIST,SDC,OUTPUT FOLDER)
define power_split
	@mkdir -p $(7)
	@set -e; for run in $(HANDOFF_RUNS); do \
	  echo "power-split: $$run without wires, log in $(7)/$$run.nowire.log"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) RUN=$$run SLICE_NETLIST=$(4) TOP_NETLIST=$(5) SLICE_SPEF=none TOP_SPEF=none \
	    SDC=$(6) ACTIVITY=$(3)/$$run.saif REPORT=$(7)/$$run.nowire.power.rpt CELL_REPORT=$(7)/$$run.nowire.cells.rpt \
	    MACRO_REPORT=$(7)/$$run.nowire.macros.rpt $(POWER_TIMER) scripts/handoff_power.tcl > $(7)/$$run.nowire.log 2>&1 \
	    || { echo "power-split: $$run failed, see $(7)/$$run.nowire.log"; exit 2; }; \
	  $(PYTHON) scripts/power_split.py --cells $(2)/$$run.cells.rpt --cells-nowire $(7)/$$run.nowire.cells.rpt \
	    --slice-netlist $(4) --top-netlist $(5) --liberty $(SPLIT_LIBS) --csv $(7)/$$run.split.csv \
	    --rst $(7)/$$run.split.rst --title "$(1), $$run window"; \
	done
endef

.PHONY: power-split power-split-lp

power-split:
	$(call power_split,release 1.2's package,$(HANDOFF_WORK),$(HANDOFF_POWER),$(SLICE_BUILD)/final/merlin_slice.v,$(HANDOFF_TOP_NETLIST),constraints/merlin_oit.func.sdc,build/power_split/release_1_2)

power-split-lp:
	$(call power_split,the low-power build's package (attempt $(LP_ATTEMPT)),$(LHANDOFF_WORK),$(LHANDOFF_ACTIVITY),$(LSLICE_FINAL),$(LHANDOFF_TOP_NETLIST),constraints/merlin_oit_lp.func.sdc,build/power_split/lp$(LP_FOLDER))

# The power comparison fails on a build that draws what release 1.2 draws,
# and the slew check on the build's final layout with every tree pin held
# to 40 ps or the root gates to 30 ps
.PHONY: selftest-power-lp selftest-clock-limits-lp selftest-lp

selftest-power-lp:
	@$(call expect_miss,$(PYTHON) scripts/power_compare.py --release $(RELEASE_VIEWS)/merlin_oit.power.csv \
	  --build $(RELEASE_VIEWS)/merlin_oit.power.csv --release-bench $(RELEASE_BENCH) \
	  --build-bench $(LP_PACKAGE)/power/workload.bench.log)

LP_SLEW_ENV = SLICE_FINAL=$(LP_SLICE_FINAL) TOP_FINAL=$(LP_TOP_FINAL) SLICE_SPEF=$(LP_SLICE_SPEF) \
  TOP_SPEF=$(LP_TOP_SPEF) SLICE_VIEWS=$(LP_SLICE_VIEWS) $(LP_CONSTRAINTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLAT_STA="$(FLAT_STA)" GATE_PINS='*u_root_gate*'

selftest-clock-limits-lp:
	@$(call expect_miss,$(LP_SLEW_ENV) CLOCK_LIMIT_PS=40 GATE_LIMIT_PS=50 SLEW_BUILD=$(LP_OWN)/selftest_slew \
	  scripts/clock_slew.sh)
	@$(call expect_miss,$(LP_SLEW_ENV) CLOCK_LIMIT_PS=55 GATE_LIMIT_PS=30 SLEW_BUILD=$(LP_OWN)/selftest_gates \
	  scripts/clock_slew.sh)

selftest-lp: selftest-dropin selftest-power-lp selftest-clock-limits-lp

# Figures of one attempt of the run record "Low-power build" (LP_ATTEMPT,
# 4 unless given): its package's power, split, flat timing, clock slew at
# every corner and the drop-in checks, each log in the attempt's own
# folder and the figures together in figures.txt. A check that misses still
# gives its figures; one that cannot run gives none, and the list says so.
.PHONY: lp-figures

lp-figures: handoff-package-lp
	@mkdir -p $(LP_OWN)
	@for check in check-flat-timing check-clock-slew check-dropin check-power-lp; do \
	  echo "lp-figures: $$check of attempt $(LP_ATTEMPT), log in $(LP_OWN)/$$check.log"; \
	  $(MAKE) --no-print-directory $(LP_CHECK_VARS) $$check > $(LP_OWN)/$$check.log 2>&1; \
	  grep -E '(PASS|FAIL)' $(LP_OWN)/$$check.log | tail -n 1; \
	done
	$(MAKE) --no-print-directory power-split-lp > $(LP_OWN)/power-split.log 2>&1
	@for check in check-flat-timing check-clock-slew check-dropin check-power-lp; do \
	  grep -q '^FIGURE' $(LP_OWN)/$$check.log || echo "lp-figures: $$check gave no figures"; \
	done
	grep -h '^FIGURE' $(LP_OWN)/check-*.log > $(LP_OWN)/figures.txt
	@echo "lp-figures: $(LP_OWN)/figures.txt and build/power_split/lp$(LP_FOLDER)"
