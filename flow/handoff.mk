# Hand-off package of both levels, and the committed views
#
# The package holds the release 1.2 top, which the ECO made from the release
# 1.1 top, with the power of the patched testbench.

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff.work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_RUNS := workload idle quarter
COMMITTED_VIEWS := views
HANDOFF_TIMER ?= $(PNR)
HANDOFF_TOP ?= $(METAL_BUILD)
HANDOFF_SOURCE ?= $(METAL_SOURCE)
HANDOFF_POWER := $(HANDOFF_TOP)/power
HANDOFF_TOP_NETLIST := $(HANDOFF_TOP)/final/merlin_oit.v
HANDOFF_TOP_SPEF := $(HANDOFF_TOP)/final/merlin_oit.spef
final_folder = $(if $(filter merlin_oit,$(1)),$(HANDOFF_TOP)/final,build/$(1)/final)

# Sign-off times the slow and fast corners, so each has its own constraints
SDC_CORNERS := slow fast
corner_name = $(if $(filter slow,$(1)),SS,FF)
sdc_views = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CORNERS),$(1).$(mode).$(corner).sdc))
level_views = $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(call sdc_views,$(1))
BLOCK_VIEWS := merlin_oit.bumps.csv merlin_oit.bumps.png merlin_oit.pins.rst merlin_oit.power.csv merlin_oit.power.rst
VIEW_FILES := $(call level_views,merlin_slice) $(call level_views,merlin_oit) $(BLOCK_VIEWS)

SLICE_COPIES := $(addprefix $(HANDOFF)/merlin_slice,.gds .def .v .spef)
TOP_COPIES := $(addprefix $(HANDOFF)/merlin_oit,.gds .def .v .spef)
SLICE_MARKED := $(addprefix $(HANDOFF)/,merlin_slice.lef $(foreach corner,$(HANDOFF_CORNERS),merlin_slice_$(corner).lib))
TOP_MARKED := $(addprefix $(HANDOFF)/,merlin_oit.lef $(foreach corner,$(HANDOFF_CORNERS),merlin_oit_$(corner).lib))
POWER_FILES := $(foreach run,$(HANDOFF_RUNS),$(addprefix $(HANDOFF)/power/$(run),.saif .power.rpt .bench.log))
HANDOFF_FILES := $(SLICE_COPIES) $(TOP_COPIES) $(addprefix $(HANDOFF)/,$(VIEW_FILES)) $(POWER_FILES) \
  $(HANDOFF)/merlin_oit.slice_power.toml
HANDOFF_SLACKS := $(foreach level,merlin_slice merlin_oit,$(patsubst %.sdc,$(HANDOFF_WORK)/%.slacks.tsv,$(call sdc_views,$(level))))

.PHONY: handoff handoff-package handoff-timing selftest-handoff-timing check-handoff views slice-power

# Netlists, parasitics and DEF come out of the finishing stage with its database
$(SLICE_BUILD)/final/merlin_slice.v $(SLICE_BUILD)/final/merlin_slice.spef $(SLICE_BUILD)/final/merlin_slice.def: \
    $(SLICE_BUILD)/07_final.odb ;
$(TOP_BUILD)/final/merlin_oit.v $(TOP_BUILD)/final/merlin_oit.spef $(TOP_BUILD)/final/merlin_oit.def: \
    $(TOP_BUILD)/07_final.odb ;

# GDS, netlists and SPEF as built. The top's GDS holds the slice's.
$(SLICE_COPIES): $(HANDOFF)/%: $(SLICE_BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_COPIES): $(HANDOFF)/%: $(HANDOFF_TOP)/final/%
	@mkdir -p $(@D)
	cp $< $@

# Abstracts, timing views and constraints, each marked as generated
$(SLICE_MARKED): $(HANDOFF)/%: $(SLICE_VIEWS)/% scripts/handoff_mark.py
	$(PYTHON) scripts/handoff_mark.py $< $@

$(TOP_MARKED): $(HANDOFF)/%: $(HANDOFF_TOP)/views/% scripts/handoff_mark.py
	$(PYTHON) scripts/handoff_mark.py $< $@

# Constraints of each mode and corner, with every port budget resolved in a
# timer session on the final layout of the level
sdc_macros_merlin_slice =
sdc_macros_merlin_oit = $(SRAM_LIB) $(SLICE_VIEWS)/merlin_slice_$(1).lib
package_macros_merlin_slice =
package_macros_merlin_oit = $(SRAM_LIB) $(HANDOFF)/merlin_slice_$(1).lib
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

define handoff_sdc
$(HANDOFF_WORK)/$(1).$(2).$(3).calls.tsv: constraints/$(1).$(2).sdc $(call final_folder,$(1))/$(1).v \
    $(call final_folder,$(1))/$(1).spef \
    $(call sdc_macros_$(1),$(3)) scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@echo "handoff: port budgets of $(1) $(2) at $(call corner_name,$(3)), log in $$(@:.tsv=.log)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(call corner_name,$(3)) SDC=constraints/$(1).$(2).sdc \
	  MACRO_LIBS="$(call sdc_macros_$(1),$(3))" NETLIST=$(call final_folder,$(1))/$(1).v \
	  SPEF=$(call final_folder,$(1))/$(1).spef \
	  CALLS=$$@ $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $$(@:.tsv=.log) 2>&1 \
	  || { echo "handoff: the timer failed, see $$(@:.tsv=.log)"; rm -f $$@; exit 2; }

$(HANDOFF)/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/$(1).$(2).$(3).calls.tsv scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --sdc constraints/$(1).$(2).sdc --calls $$< --level $(1) --mode $(2) \
	  --role $(3) --corner $(call corner_name,$(3)) --out $$@

# Time it alone on the package's views
$(HANDOFF_WORK)/$(1).$(2).$(3).slacks.tsv: $(HANDOFF)/$(1).$(2).$(3).sdc $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef \
    $(call package_macros_$(1),$(3)) scripts/handoff_timing.tcl
	@echo "handoff: timing $(1) $(2) at $(call corner_name,$(3)) under its SDC, log in $$(@:.tsv=.log)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(call corner_name,$(3)) SDC=$$< \
	  MACRO_LIBS="$(call package_macros_$(1),$(3))" NETLIST=$(HANDOFF)/$(1).v SPEF=$(HANDOFF)/$(1).spef \
	  SLACKS=$$@ $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $$(@:.tsv=.log) 2>&1 \
	  || { echo "handoff: the timer failed, see $$(@:.tsv=.log)"; rm -f $$@; exit 2; }
endef
$(foreach level,merlin_slice merlin_oit,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Bump map and pin map of the block, from its final layout
$(HANDOFF)/merlin_oit.bumps.csv $(HANDOFF)/merlin_oit.bumps.png &: signoff/merlin_oit.bumps.toml \
    $(TOP_BUILD)/outline.tcl flow/settings/backend_merlin_oit.tcl $(HANDOFF_TOP)/07_final.odb \
    $(SLICE_VIEWS)/merlin_slice.lef scripts/handoff_bumps.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_bumps.py --bumps signoff/merlin_oit.bumps.toml --floorplan $(TOP_BUILD)/bumps.toml \
	  --settings flow/settings/backend_merlin_oit.tcl --def $(HANDOFF_TOP)/final/merlin_oit.def \
	  --lef $(SLICE_VIEWS)/merlin_slice.lef $(MACRO_LEF) --csv $(HANDOFF)/merlin_oit.bumps.csv \
	  --png $(HANDOFF)/merlin_oit.bumps.png

$(HANDOFF)/merlin_oit.pins.rst: $(HANDOFF_TOP)/07_final.odb scripts/handoff_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_pins.py --def $(HANDOFF_TOP)/final/merlin_oit.def --out $@

# Activity of the testbench windows on the final netlists, in one call,
# since the runs share the simulator's cache
$(foreach run,$(HANDOFF_RUNS),$(HANDOFF_POWER)/$(run).saif) &: $(SLICE_FINAL) $(HANDOFF_TOP_NETLIST) $(VT_COPIES) \
    flow/power_activity.sh $(POWER_SIM) $(HANDOFF_SOURCE)/.patched
	SLICE_FINAL=$(SLICE_FINAL) TOP_FINAL=$(HANDOFF_TOP_NETLIST) SOURCE_DIR=$(HANDOFF_SOURCE) POWER_SIM=$(POWER_SIM) \
	  CELL_MODELS="$(CELL_MODELS)" POWER_BUILD=$(HANDOFF_POWER) flow/power_activity.sh $(HANDOFF_RUNS)

$(HANDOFF)/power/%.saif: $(HANDOFF_POWER)/%.saif
	@mkdir -p $(@D)
	cp $< $@

# The testbench log names the run's seed and window
$(HANDOFF)/power/%.bench.log: $(HANDOFF_POWER)/%.saif
	@mkdir -p $(@D)
	cp $(HANDOFF_POWER)/$*.log $@

# Power of each window, whole and by instance
$(HANDOFF_WORK)/%.power.rpt: $(HANDOFF_POWER)/%.saif $(SLICE_SPEF) $(HANDOFF_TOP_SPEF) constraints/merlin_oit.func.sdc \
    flow/power.tcl scripts/handoff_power.tcl
	@mkdir -p $(@D)
	@echo "handoff: power of $*, log in $(HANDOFF_WORK)/$*.power.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) RUN=$* SLICE_NETLIST=$(SLICE_FINAL) TOP_NETLIST=$(HANDOFF_TOP_NETLIST) \
	  SLICE_SPEF=$(SLICE_SPEF) TOP_SPEF=$(HANDOFF_TOP_SPEF) SDC=constraints/merlin_oit.func.sdc ACTIVITY=$< REPORT=$@ \
	  CELL_REPORT=$(HANDOFF_WORK)/$*.cells.rpt MACRO_REPORT=$(HANDOFF_WORK)/$*.macros.rpt \
	  $(POWER_TIMER) scripts/handoff_power.tcl > $(HANDOFF_WORK)/$*.power.log 2>&1 \
	  || { echo "handoff: power of $* failed, see $(HANDOFF_WORK)/$*.power.log"; rm -f $@; exit 2; }

$(HANDOFF)/power/%.power.rpt: $(HANDOFF_WORK)/%.power.rpt
	@mkdir -p $(@D)
	cp $< $@

# Power summary by level, and the busiest slice's power of the full-load
# window, which the top's drop analysis takes for every slice
$(HANDOFF)/merlin_oit.power.csv $(HANDOFF)/merlin_oit.power.rst $(HANDOFF)/merlin_oit.slice_power.toml &: \
    $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_WORK)/$(run).power.rpt $(HANDOFF)/power/$(run).saif) scripts/handoff_power.py
	$(PYTHON) scripts/handoff_power.py --bench-logs $(HANDOFF_POWER) --reports $(HANDOFF_WORK) --package $(HANDOFF) \
	  --csv $(HANDOFF)/merlin_oit.power.csv --rst $(HANDOFF)/merlin_oit.power.rst \
	  --slice-power $(HANDOFF)/merlin_oit.slice_power.toml

# Collect everything, list it and read it back. The port slacks can only be
# compared once sign-off has timed this package, so make signoff runs
# handoff-timing after it.
handoff-package: $(HANDOFF_FILES) $(HANDOFF_SLACKS) scripts/handoff_manifest.py scripts/check_handoff.py
	@for file in $$(cd $(HANDOFF) && find . -type f ! -name MANIFEST.csv | sed 's|^\./||'); do \
	  case " $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) " in \
	    *" $$file "*) ;; \
	    *) echo "handoff: $$file is no longer built, removed"; rm -f $(HANDOFF)/$$file ;; \
	  esac; \
	done
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF)

handoff: handoff-package
	$(MAKE) --no-print-directory handoff-timing

handoff-timing:
	$(PYTHON) scripts/handoff_timing.py --package $(HANDOFF) --slacks $(HANDOFF_WORK) --signoff build/signoff \
	  --signoff-level merlin_oit=merlin_oit_eco --table $(HANDOFF_WORK)/timing.csv

check-handoff:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF)

# Renew the committed views from the package
views: handoff-package
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) $(COMMITTED_VIEWS)/
	@echo "views: $(words $(VIEW_FILES)) views copied to $(COMMITTED_VIEWS)/, commit them"

# Renew the slices' power in the top's sign-off settings from the package
slice-power: $(HANDOFF)/merlin_oit.slice_power.toml
	cp $< signoff/merlin_oit.slice_power.toml
	@echo "slice-power: signoff/merlin_oit.slice_power.toml renewed, commit it"

# The comparison must fail on a package whose slow SDC takes the fragment
# inputs' setup budget from the fast corner
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

$(HANDOFF_SELFTEST)/merlin_oit.func.slow.sdc: $(HANDOFF)/merlin_oit.func.slow.sdc $(HANDOFF)/merlin_oit.func.fast.sdc
	@mkdir -p $(@D)
	@fast=$$(awk '/^set_input_delay -clock core_clk -max .* \$$fragment_inputs/ {print $$5; exit}' $(word 2,$^)); \
	awk -v fast=$$fast '/^set_input_delay -clock core_clk -max .* \$$fragment_inputs/ {$$5 = fast} {print}' $< > $@; \
	echo "selftest: fragment inputs at -max $$fast ps, the fast corner's budget, in $@"

selftest-handoff-timing: $(HANDOFF_SELFTEST)/merlin_oit.func.slow.sdc $(HANDOFF)/merlin_oit.v $(HANDOFF)/merlin_oit.spef \
    $(call package_macros_merlin_oit,slow) scripts/handoff_timing.tcl scripts/handoff_timing.py
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=merlin_oit CORNER=SS SDC=$< MACRO_LIBS="$(call package_macros_merlin_oit,slow)" \
	  NETLIST=$(HANDOFF)/merlin_oit.v SPEF=$(HANDOFF)/merlin_oit.spef SLACKS=$(HANDOFF_SELFTEST)/merlin_oit.func.slow.slacks.tsv \
	  $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(HANDOFF_SELFTEST)/timing.log 2>&1 \
	  || { echo "selftest: the timer failed, see $(HANDOFF_SELFTEST)/timing.log"; exit 1; }
	@$(call expect_miss,$(PYTHON) scripts/handoff_timing.py --package $(HANDOFF) --slacks $(HANDOFF_SELFTEST) \
	  merlin_oit.func.slow)

# Checksums of the masks, the final GDS and DEF of both levels, as built
MASK_FILES := $(foreach level,$(SLICE_BUILD)/final/merlin_slice $(TOP_BUILD)/final/merlin_oit $(METAL_BUILD)/final/merlin_oit,\
  $(level).gds $(level).def)
MASK_SUMS := $(COMMITTED_VIEWS)/masks.sha256

.PHONY: mask-checksums check-masks selftest-masks

mask-checksums:
	$(PYTHON) scripts/mask_checksums.py write --out $(MASK_SUMS) --manifest $(HANDOFF)/MANIFEST.csv $(MASK_FILES)

check-masks:
	$(PYTHON) scripts/mask_checksums.py check $(MASK_SUMS)

selftest-masks:
	@$(call expect_miss,$(PYTHON) scripts/mask_checksums.py check tests/cases/masks/masks.sha256)
