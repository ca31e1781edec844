# Own sign-off checks

PYTHON ?= python3

SLICE_FINAL ?= build/merlin_slice/final/merlin_slice.v
TOP_FINAL ?= build/merlin_oit/final/merlin_oit.v
SLICE_SPEF ?= build/merlin_slice/final/merlin_slice.spef
TOP_SPEF ?= build/merlin_oit/final/merlin_oit.spef
FINAL_NETLISTS := SLICE_FINAL=$(SLICE_FINAL) TOP_FINAL=$(TOP_FINAL)

# Slice views of the checks. Set this rather than SLICE_VIEWS, which names
# the target of the layout's own view rules.
CHECK_SLICE_VIEWS ?= $(SLICE_VIEWS)

# Constraints by level and mode, and the level names in the reports
SLICE_LEVEL ?= merlin_slice
TOP_LEVEL ?= merlin_oit
SLICE_FUNC_SDC ?= constraints/merlin_slice.func.sdc
SLICE_SHIFT_SDC ?= constraints/merlin_slice.shift.sdc
TOP_FUNC_SDC ?= constraints/merlin_oit.func.sdc
TOP_SHIFT_SDC ?= constraints/merlin_oit.shift.sdc
LEVEL_SDCS = SLICE_LEVEL=$(SLICE_LEVEL) TOP_LEVEL=$(TOP_LEVEL) SLICE_FUNC_SDC=$(SLICE_FUNC_SDC) \
  SLICE_SHIFT_SDC=$(SLICE_SHIFT_SDC) TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC)

# Limits
VT_LIMIT_PCT ?= 35
GATED_LIMIT_PCT ?= 90
IDLE_LIMIT_PCT ?= 15
QUARTER_LIMIT_PCT ?= 40
SLICE_REACH_UM ?= 15
TOP_REACH_UM ?= 30
REVISION_BITS ?= 8

# Simulator hooks in tools/, and timers from the tool include
XCHECK_SIM ?= $(firstword $(wildcard tools/*_xcheck.sh))
SCAN_SIM ?= $(XCHECK_SIM)
POWER_SIM ?= tools/power_sim.sh
POWER_TIMER ?= $(PNR)
FLAT_STA ?= $(if $(PNR),$(PNR),sta -no_init -no_splash -exit -threads 4)
XCHECK_VIEWS ?= rtl netlist

# The kit models RVT cells alone. Copies of its modules renamed for LVT and
# SLVT are written beside the build, and the primitives stay in the
# originals.
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
VT_COPIES := build/cells/asap7_lvt_slvt.v
CELL_MODELS := $(KIT_MODELS) $(PLATFORM_DIR)/verilog/stdcell/empty.v $(VT_COPIES)

$(VT_COPIES): $(KIT_MODELS)
	@mkdir -p $(dir $@)
	for vt in L SL; do \
	  for file in $(KIT_MODELS); do \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$file \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; \
	  done; \
	done > $@.part
	mv $@.part $@

.PHONY: check-vt check-gating check-power-ratio check-xprop check-scan check-flat-timing check-clock-slew check-spares
.PHONY: check-cuts selftest-cuts
.PHONY: own-checks check-spares-placed
.PHONY: selftest-vt selftest-gating selftest-gating-spares selftest-power-ratio selftest-xprop selftest-scan
.PHONY: selftest-scan-spares selftest-flat-timing
.PHONY: selftest-handoff selftest-clock-slew selftest-bench selftest-spares
.PHONY: selftest-checks

# Vt mix and clock gating of the final netlists
check-vt:
	$(PYTHON) scripts/vt_share.py --limit $(VT_LIMIT_PCT) merlin_slice=$(SLICE_FINAL) merlin_oit=$(TOP_FINAL)

check-gating:
	$(PYTHON) scripts/gated_share.py --limit $(GATED_LIMIT_PCT) --black-box merlin_slice merlin_slice=$(SLICE_FINAL) \
	  merlin_oit=$(TOP_FINAL)

# Power of the three testbench windows, with the testbench at the
# functional clock
POWER_BUILD := build/power
POWER_PERIOD_NS ?= 1.25

check-power-ratio: $(VT_COPIES)
	$(FINAL_NETLISTS) POWER_SIM=$(POWER_SIM) CELL_MODELS="$(CELL_MODELS)" POWER_BUILD=$(POWER_BUILD) \
	  PERIOD_NS=$(POWER_PERIOD_NS) flow/power_activity.sh workload idle quarter
	for run in workload idle quarter; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) RUN=$$run SLICE_NETLIST=$(SLICE_FINAL) TOP_NETLIST=$(TOP_FINAL) \
	    SLICE_SPEF=$(SLICE_SPEF) TOP_SPEF=$(TOP_SPEF) SDC=$(TOP_FUNC_SDC) \
	    ACTIVITY=$(POWER_BUILD)/$$run.saif REPORT=$(POWER_BUILD)/$$run.power.rpt \
	    $(POWER_TIMER) flow/power.tcl > $(POWER_BUILD)/$$run.power.log 2>&1 \
	    || { echo "power: $$run failed, see $(POWER_BUILD)/$$run.power.log"; exit 2; }; \
	done
	$(PYTHON) scripts/power_ratio.py --full $(POWER_BUILD)/workload.power.rpt \
	  --idle $(POWER_BUILD)/idle.power.rpt --quarter $(POWER_BUILD)/quarter.power.rpt \
	  --idle-limit $(IDLE_LIMIT_PCT) --quarter-limit $(QUARTER_LIMIT_PCT)

# Simulations of reset and scan
check-xprop: $(VT_COPIES)
	$(FINAL_NETLISTS) XCHECK_SIM=$(XCHECK_SIM) CELL_MODELS="$(CELL_MODELS)" scripts/reset_xcheck.sh $(XCHECK_VIEWS)

check-scan: $(VT_COPIES)
	$(FINAL_NETLISTS) SCAN_SIM=$(SCAN_SIM) CELL_MODELS="$(CELL_MODELS)" scripts/scan_shift.sh

# Timing of both levels as one
check-flat-timing:
	$(FINAL_NETLISTS) SLICE_SPEF=$(SLICE_SPEF) TOP_SPEF=$(TOP_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) FLAT_STA="$(FLAT_STA)" scripts/flat_timing.sh

# Clock tree slew of each level and of both as one
# A build with a slew target of its own sets CLOCK_LIMIT_PS, and GATE_PINS
# with GATE_LIMIT_PS for the top's gates.
CLOCK_LIMIT_PS ?=
GATE_PINS ?=
GATE_LIMIT_PS ?=

check-clock-slew:
	$(FINAL_NETLISTS) SLICE_SPEF=$(SLICE_SPEF) TOP_SPEF=$(TOP_SPEF) SLICE_VIEWS=$(CHECK_SLICE_VIEWS) $(LEVEL_SDCS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_STA="$(FLAT_STA)" CLOCK_LIMIT_PS=$(CLOCK_LIMIT_PS) GATE_PINS='$(GATE_PINS)' \
	  GATE_LIMIT_PS=$(GATE_LIMIT_PS) scripts/clock_slew.sh

# Spare groups of the final layouts. The top places the slice from its
# built abstract when there is one, else from the committed view.
SLICE_DEF ?= build/merlin_slice/final/merlin_slice.def
TOP_DEF ?= build/merlin_oit/final/merlin_oit.def
SPARE_SLICE_LEF ?= $(firstword $(wildcard $(CHECK_SLICE_VIEWS)/merlin_slice.lef) views/merlin_slice.lef)
REVISION_TIES ?= *u_revision*

# A metal-only change is checked against the released DEF of its level and
# must use exactly the number of spares given here.
SLICE_SPARE_BASE ?=
TOP_SPARE_BASE ?=
SLICE_SPARES_USED ?= 0
TOP_SPARES_USED ?= 0

check-spares:
	status=0; \
	$(PYTHON) scripts/spare_check.py --def $(SLICE_DEF) $(if $(SLICE_SPARE_BASE),--base $(SLICE_SPARE_BASE)) \
	  --spares-used $(SLICE_SPARES_USED) --lef $(CELL_LEFS) --limit-um $(SLICE_REACH_UM) || status=$$?; \
	$(PYTHON) scripts/spare_check.py --def $(TOP_DEF) $(if $(TOP_SPARE_BASE),--base $(TOP_SPARE_BASE)) \
	  --spares-used $(TOP_SPARES_USED) --lef $(CELL_LEFS) $(MACRO_LEF) $(SPARE_SLICE_LEF) \
	  --limit-um $(TOP_REACH_UM) --revision '$(REVISION_TIES)' --revision-bits $(REVISION_BITS) \
	  || { top=$$?; [ $$top -gt $$status ] && status=$$top; }; \
	exit $$status

# Spare groups of the slice as placed, which continuous integration reaches
check-spares-placed: build/merlin_slice/02_spares.odb
	$(PYTHON) scripts/spare_check.py --def build/merlin_slice/02_spares.def --lef $(CELL_LEFS) --limit-um 15

# Spacing of every cut of V2 to V9 in the final GDS of both levels, read
# whole, where sign-off's layout deck reads windows of a large die
SLICE_GDS ?= build/merlin_slice/final/merlin_slice.gds
TOP_GDS ?= build/merlin_oit/final/merlin_oit.gds
CUT_REPORT ?= build/own/cut_spacing.tsv

check-cuts:
	@mkdir -p $(dir $(CUT_REPORT))
	$(PYTHON) scripts/cut_spacing.py $(SLICE_GDS) $(TOP_GDS) --tsv $(CUT_REPORT)

own-checks: check-vt check-gating check-xprop check-scan check-flat-timing check-clock-slew check-power-ratio check-spares \
  check-masks check-cuts

# Each check must fail on its own bad input, with status 1 for a missed
# target rather than 2 for a check that could not run.
expect_miss = status=0; $(1) || status=$$?; \
  if [ $$status -eq 1 ]; then echo "selftest: $@ failed as it should"; \
  else echo "selftest: $@ FAIL, exit $$status where 1 was expected"; exit 1; fi

selftest-vt:
	@$(call expect_miss,$(PYTHON) scripts/vt_share.py merlin_slice=tests/cases/vt_share/slvt_heavy.v)

selftest-gating:
	@$(call expect_miss,$(PYTHON) scripts/gated_share.py merlin_slice=tests/cases/gated_share/ungated.v)

# Passes only if the spare flops are left out and the used lookalike is kept
selftest-gating-spares:
	@$(call expect_miss,$(PYTHON) scripts/gated_share.py merlin_slice=tests/cases/gated_share/spare_flops.v)

selftest-power-ratio:
	@$(call expect_miss,$(PYTHON) scripts/power_ratio.py --full tests/cases/power_ratio/workload.rpt \
	  --idle tests/cases/power_ratio/idle.rpt --quarter tests/cases/power_ratio/quarter.rpt)

selftest-xprop:
	@$(call expect_miss,XCHECK_SIM=$(XCHECK_SIM) XCHECK_BUILD=build/xcheck/selftest \
	  scripts/reset_xcheck.sh --slice tests/cases/reset_xcheck/merlin_slice.sv rtl)

selftest-scan: $(VT_COPIES)
	@$(call expect_miss,SLICE_FINAL=tests/cases/scan_shift/merlin_slice.v TOP_FINAL=tests/cases/scan_shift/merlin_oit.v \
	  SCAN_SIM=$(SCAN_SIM) CELL_MODELS="$(CELL_MODELS)" SCAN_BUILD=build/scan/selftest scripts/scan_shift.sh)

# The spare flop beside the lookalike must not fail the trace
selftest-scan-spares: $(VT_COPIES)
	@$(call expect_miss,SLICE_FINAL=tests/cases/scan_shift/merlin_slice_used_spare.v \
	  TOP_FINAL=tests/cases/scan_shift/merlin_oit.v SCAN_SIM=$(SCAN_SIM) CELL_MODELS="$(CELL_MODELS)" \
	  SCAN_BUILD=build/scan/selftest_spares scripts/scan_shift.sh)

selftest-flat-timing:
	@$(call expect_miss,SLICE_FINAL=tests/cases/flat_timing/merlin_slice.v TOP_FINAL=tests/cases/flat_timing/merlin_oit.v \
	  SLICE_SPEF=tests/cases/flat_timing/merlin_slice.spef TOP_SPEF=tests/cases/flat_timing/merlin_oit.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_STA="$(FLAT_STA)" FLAT_BUILD=build/flat/selftest scripts/flat_timing.sh)

selftest-handoff:
	@$(call expect_miss,$(PYTHON) scripts/check_handoff.py tests/cases/handoff)

SLEW_CASE := tests/cases/clock_slew

selftest-clock-slew:
	@$(call expect_miss,SLICE_FINAL=$(SLEW_CASE)/merlin_slice.v TOP_FINAL=$(SLEW_CASE)/merlin_oit.v \
	  SLICE_SPEF=$(SLEW_CASE)/merlin_slice.spef TOP_SPEF=$(SLEW_CASE)/merlin_oit.spef \
	  SLICE_LIB_SS=$(SLEW_CASE)/merlin_slice.lib SLICE_LIB_TT=$(SLEW_CASE)/merlin_slice.lib \
	  SLICE_LIB_FF=$(SLEW_CASE)/merlin_slice.lib PLATFORM_DIR=$(PLATFORM_DIR) FLAT_STA="$(FLAT_STA)" \
	  SLEW_BUILD=build/clock_slew/selftest scripts/clock_slew.sh)

# The testbench's own checks, each on a patched copy of the RTL
selftest-bench:
	@$(call expect_miss,$(PYTHON) tests/bench_selftest.py $(sort $(wildcard tests/cases/bench/*/)))

# A good level and a good metal-only change of it must pass before each bad
# input must fail
SPARE_CASE := tests/cases/spares
SPARE_CASE_FLAGS := --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --limit-um 15 \
  --revision 'u_revision.*' --revision-bits 8
SPARE_CHANGE_FLAGS := $(SPARE_CASE_FLAGS) --base $(SPARE_CASE)/good.def --spares-used 4

selftest-spares:
	$(PYTHON) scripts/spare_check.py --def $(SPARE_CASE)/good.def $(SPARE_CASE_FLAGS)
	$(PYTHON) scripts/spare_check.py --def $(SPARE_CASE)/eco_good.def $(SPARE_CHANGE_FLAGS)
	@$(call expect_miss,$(PYTHON) scripts/spare_check.py --def $(SPARE_CASE)/missing_group.def $(SPARE_CASE_FLAGS))
	@$(call expect_miss,$(PYTHON) scripts/spare_check.py --def $(SPARE_CASE)/shared_partner.def $(SPARE_CASE_FLAGS))
	@$(call expect_miss,$(PYTHON) scripts/spare_check.py --def $(SPARE_CASE)/no_partner.def $(SPARE_CASE_FLAGS))
	@$(call expect_miss,$(PYTHON) scripts/spare_check.py --def $(SPARE_CASE)/eco_extra_used.def $(SPARE_CHANGE_FLAGS))
	@$(call expect_miss,$(PYTHON) scripts/spare_check.py --def $(SPARE_CASE)/eco_flop_off_chain.def $(SPARE_CHANGE_FLAGS))

# The cut spacing check passes on cuts at their bars and fails on each
# case that breaks one rule once (tests/cases/cuts/make_cases.py)
CUT_CASES := build/cut_cases

selftest-cuts:
	$(PYTHON) tests/cases/cuts/make_cases.py --out $(CUT_CASES)
	$(PYTHON) scripts/cut_spacing.py $(CUT_CASES)/good.gds
	@$(call expect_miss,$(PYTHON) scripts/cut_spacing.py $(CUT_CASES)/block_short_edges.gds)
	@$(call expect_miss,$(PYTHON) scripts/cut_spacing.py $(CUT_CASES)/v2_facing.gds)
	@$(call expect_miss,$(PYTHON) scripts/cut_spacing.py $(CUT_CASES)/v4_corner.gds)
	@$(call expect_miss,$(PYTHON) scripts/cut_spacing.py $(CUT_CASES)/v6_overlap.gds)

selftest-checks: selftest-vt selftest-gating selftest-gating-spares selftest-power-ratio selftest-xprop selftest-scan \
  selftest-scan-spares selftest-flat-timing \
  selftest-handoff selftest-clock-slew selftest-bench selftest-spares selftest-handoff-timing selftest-masks \
  selftest-layers selftest-cuts
