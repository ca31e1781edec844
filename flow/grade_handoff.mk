# Hand-off package of the 1 GHz grade
#
# The grade's top has no metal-only change, so its package takes the top's
# own final layout. The power windows run release 1.2's patched testbench on
# the grade's final netlists at the grade's clock.

GHANDOFF ?= build/handoff_1ghz
GHANDOFF_WORK ?= $(GHANDOFF).work
GHANDOFF_COMMAND := make handoff-1ghz
GCOMMITTED_VIEWS := views/1ghz
GRADE_PERIOD_NS := 1.00
GRADE_SRAM_MW := 5

# The top's final layout and views, its floorplan and its feed points. Set
# them to another build to stand in for a grade top that is not yet built.
GBUMPS_TOML ?= signoff/$(GRADE_TOP).bumps.toml
GHANDOFF_TOP ?= $(GTOP_BUILD)
GHANDOFF_FLOORPLAN ?= $(GTOP_BUILD)
GHANDOFF_BUMPS ?= $(GBUMPS_TOML)
GHANDOFF_SETTINGS ?= flow/settings/backend_$(GRADE_TOP).tcl
GHANDOFF_SOURCE ?= $(METAL_SOURCE)
GHANDOFF_STANDIN = $(strip $(filter-out $(GTOP_BUILD),$(GHANDOFF_TOP) $(GHANDOFF_FLOORPLAN)) \
  $(filter-out $(GBUMPS_TOML),$(GHANDOFF_BUMPS)))

GSLICE_FINAL := $(GSLICE_BUILD)/final/merlin_slice.v
GSLICE_SPEF := $(GSLICE_BUILD)/final/merlin_slice.spef
GHANDOFF_TOP_NETLIST = $(GHANDOFF_TOP)/final/merlin_oit.v
GHANDOFF_TOP_SPEF = $(GHANDOFF_TOP)/final/merlin_oit.spef
GHANDOFF_ACTIVITY = $(GHANDOFF_WORK)/activity
gfinal = $(if $(filter merlin_oit,$(1)),$(GHANDOFF_TOP)/final,$(GSLICE_BUILD)/final)
glevel = $(if $(filter merlin_oit,$(1)),$(GRADE_TOP),$(GRADE_SLICE))

# The files keep the designs' names, as in the 800 MHz package
GSLICE_COPIES := $(addprefix $(GHANDOFF)/merlin_slice,.gds .def .v .spef)
GTOP_COPIES := $(addprefix $(GHANDOFF)/merlin_oit,.gds .def .v .spef)
GSLICE_MARKED := $(addprefix $(GHANDOFF)/,merlin_slice.lef $(foreach corner,$(HANDOFF_CORNERS),merlin_slice_$(corner).lib))
GTOP_MARKED := $(addprefix $(GHANDOFF)/,merlin_oit.lef $(foreach corner,$(HANDOFF_CORNERS),merlin_oit_$(corner).lib))
GPOWER_FILES := $(foreach run,$(HANDOFF_RUNS),$(addprefix $(GHANDOFF)/power/$(run),.saif .power.rpt .bench.log))
GHANDOFF_FILES := $(GSLICE_COPIES) $(GTOP_COPIES) $(addprefix $(GHANDOFF)/,$(VIEW_FILES)) $(GPOWER_FILES) \
  $(GHANDOFF)/merlin_oit.slice_power.toml
gslacks = $(patsubst %.sdc,$(GHANDOFF_WORK)/%.slacks.tsv,$(call sdc_views,$(1)))
GHANDOFF_SLACKS := $(call gslacks,merlin_slice) $(call gslacks,merlin_oit)
GSLICE_PARTS := $(GSLICE_COPIES) $(GSLICE_MARKED) $(addprefix $(GHANDOFF)/,$(call sdc_views,merlin_slice)) \
  $(call gslacks,merlin_slice)

GHANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --block $(GRADE_TOP) --command "$(GHANDOFF_COMMAND)"

# Refuse to renew a committed file from a package with a stand-in top
refuse_standin = @if [ -n "$(GHANDOFF_STANDIN)" ]; then \
  echo "$(1): the package's top stands in from $(GHANDOFF_STANDIN), nothing written"; exit 2; fi

.PHONY: handoff-1ghz handoff-package-1ghz handoff-slice-1ghz handoff-timing-1ghz check-handoff-1ghz views-1ghz
.PHONY: slice-power-1ghz bumps-1ghz selftest-handoff-1ghz

# Netlists, parasitics and DEF come out of the finishing stage with its database
$(GSLICE_BUILD)/final/merlin_slice.v $(GSLICE_BUILD)/final/merlin_slice.spef $(GSLICE_BUILD)/final/merlin_slice.def: \
    $(GSLICE_BUILD)/07_final.odb ;
$(GTOP_BUILD)/final/merlin_oit.v $(GTOP_BUILD)/final/merlin_oit.spef $(GTOP_BUILD)/final/merlin_oit.def: \
    $(GTOP_BUILD)/07_final.odb ;
$(foreach corner,slow fast typical,$(GTOP_VIEWS)/merlin_oit_$(corner).lib): $(GTOP_VIEWS)/merlin_oit.lef

# GDS, netlists and SPEF as built
$(GSLICE_COPIES): $(GHANDOFF)/%: $(GSLICE_BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(GTOP_COPIES): $(GHANDOFF)/%: $(GHANDOFF_TOP)/final/%
	@mkdir -p $(@D)
	cp $< $@

# Abstracts and timing views, each marked as generated
$(GSLICE_MARKED): $(GHANDOFF)/%: $(GSLICE_VIEWS)/% scripts/handoff_mark.py
	$(PYTHON) scripts/handoff_mark.py --command "$(GHANDOFF_COMMAND)" $< $@

$(GTOP_MARKED): $(GHANDOFF)/%: $(GHANDOFF_TOP)/views/% scripts/handoff_mark.py
	$(PYTHON) scripts/handoff_mark.py --command "$(GHANDOFF_COMMAND)" $< $@

# Constraints of each mode and corner from the grade's own, with every port
# budget resolved on the grade's final layout
gsdc_macros_merlin_slice =
gsdc_macros_merlin_oit = $(SRAM_LIB) $(GSLICE_VIEWS)/merlin_slice_$(1).lib
gpackage_macros_merlin_slice =
gpackage_macros_merlin_oit = $(SRAM_LIB) $(GHANDOFF)/merlin_slice_$(1).lib

define grade_handoff_sdc
$(GHANDOFF_WORK)/$(1).$(2).$(3).calls.tsv: constraints/$(call glevel,$(1)).$(2).sdc $(call gfinal,$(1))/$(1).v \
    $(call gfinal,$(1))/$(1).spef $(call gsdc_macros_$(1),$(3)) scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@echo "handoff_1ghz: port budgets of $(call glevel,$(1)) $(2) at $(call corner_name,$(3)), log in $$(@:.tsv=.log)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(call corner_name,$(3)) SDC=constraints/$(call glevel,$(1)).$(2).sdc \
	  MACRO_LIBS="$(call gsdc_macros_$(1),$(3))" NETLIST=$(call gfinal,$(1))/$(1).v SPEF=$(call gfinal,$(1))/$(1).spef \
	  CALLS=$$@ $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $$(@:.tsv=.log) 2>&1 \
	  || { echo "handoff_1ghz: the timer failed, see $$(@:.tsv=.log)"; rm -f $$@; exit 2; }

$(GHANDOFF)/$(1).$(2).$(3).sdc: $(GHANDOFF_WORK)/$(1).$(2).$(3).calls.tsv scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --sdc constraints/$(call glevel,$(1)).$(2).sdc --calls $$< --level $(call glevel,$(1)) \
	  --mode $(2) --role $(3) --corner $(call corner_name,$(3)) --command "$(GHANDOFF_COMMAND)" --out $$@

$(GHANDOFF_WORK)/$(1).$(2).$(3).slacks.tsv: $(GHANDOFF)/$(1).$(2).$(3).sdc $(GHANDOFF)/$(1).v $(GHANDOFF)/$(1).spef \
    $(call gpackage_macros_$(1),$(3)) scripts/handoff_timing.tcl
	@echo "handoff_1ghz: timing $(call glevel,$(1)) $(2) at $(call corner_name,$(3)) under its SDC, log in $$(@:.tsv=.log)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(call corner_name,$(3)) SDC=$$< \
	  MACRO_LIBS="$(call gpackage_macros_$(1),$(3))" NETLIST=$(GHANDOFF)/$(1).v SPEF=$(GHANDOFF)/$(1).spef \
	  SLACKS=$$@ $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $$(@:.tsv=.log) 2>&1 \
	  || { echo "handoff_1ghz: the timer failed, see $$(@:.tsv=.log)"; rm -f $$@; exit 2; }
endef
$(foreach level,merlin_slice merlin_oit,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call grade_handoff_sdc,$(level),$(mode),$(corner))))))

# Stop on missing feed points rather than write a committed file in passing
$(GBUMPS_TOML):
	@echo "handoff_1ghz: no $@, run make bumps-1ghz and commit it"; exit 2

# Bump map and pin map of the block, from its final layout
$(GHANDOFF)/merlin_oit.bumps.csv $(GHANDOFF)/merlin_oit.bumps.png &: $(GHANDOFF_BUMPS) $(GHANDOFF_FLOORPLAN)/outline.tcl \
    $(GHANDOFF_SETTINGS) $(GHANDOFF_TOP)/07_final.odb $(GSLICE_VIEWS)/merlin_slice.lef scripts/handoff_bumps.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_bumps.py --bumps $(GHANDOFF_BUMPS) --floorplan $(GHANDOFF_FLOORPLAN)/bumps.toml \
	  --settings $(GHANDOFF_SETTINGS) --def $(GHANDOFF_TOP)/final/merlin_oit.def \
	  --lef $(GSLICE_VIEWS)/merlin_slice.lef $(MACRO_LEF) --csv $(GHANDOFF)/merlin_oit.bumps.csv \
	  --png $(GHANDOFF)/merlin_oit.bumps.png --command "$(GHANDOFF_COMMAND)" --renew "make bumps-1ghz"

$(GHANDOFF)/merlin_oit.pins.rst: $(GHANDOFF_TOP)/07_final.odb scripts/handoff_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_pins.py --def $(GHANDOFF_TOP)/final/merlin_oit.def --out $@ --command "$(GHANDOFF_COMMAND)"

# Activity of the testbench windows at the grade's clock, in one call, since
# the runs share the simulator's cache. It is written to the package's work
# folder, so that a stand-in top never overwrites the activity of its own
# build.
$(foreach run,$(HANDOFF_RUNS),$(GHANDOFF_ACTIVITY)/$(run).saif) &: $(GSLICE_FINAL) $(GHANDOFF_TOP_NETLIST) $(VT_COPIES) \
    flow/power_activity.sh $(POWER_SIM) $(GHANDOFF_SOURCE)/.patched
	SLICE_FINAL=$(GSLICE_FINAL) TOP_FINAL=$(GHANDOFF_TOP_NETLIST) SOURCE_DIR=$(GHANDOFF_SOURCE) POWER_SIM=$(POWER_SIM) \
	  CELL_MODELS="$(CELL_MODELS)" POWER_BUILD=$(GHANDOFF_ACTIVITY) PERIOD_NS=$(GRADE_PERIOD_NS) \
	  flow/power_activity.sh $(HANDOFF_RUNS)

$(GHANDOFF)/power/%.saif: $(GHANDOFF_ACTIVITY)/%.saif
	@mkdir -p $(@D)
	cp $< $@

$(GHANDOFF)/power/%.bench.log: $(GHANDOFF_ACTIVITY)/%.saif
	@mkdir -p $(@D)
	cp $(GHANDOFF_ACTIVITY)/$*.log $@

# Power of each window under the grade's functional constraints
$(GHANDOFF_WORK)/%.power.rpt: $(GHANDOFF_ACTIVITY)/%.saif $(GSLICE_SPEF) $(GHANDOFF_TOP_SPEF) constraints/$(GRADE_TOP).func.sdc \
    flow/power.tcl scripts/handoff_power.tcl
	@mkdir -p $(@D)
	@echo "handoff_1ghz: power of $*, log in $(GHANDOFF_WORK)/$*.power.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) RUN=$* SLICE_NETLIST=$(GSLICE_FINAL) TOP_NETLIST=$(GHANDOFF_TOP_NETLIST) \
	  SLICE_SPEF=$(GSLICE_SPEF) TOP_SPEF=$(GHANDOFF_TOP_SPEF) SDC=constraints/$(GRADE_TOP).func.sdc ACTIVITY=$< \
	  REPORT=$@ CELL_REPORT=$(GHANDOFF_WORK)/$*.cells.rpt MACRO_REPORT=$(GHANDOFF_WORK)/$*.macros.rpt \
	  $(POWER_TIMER) scripts/handoff_power.tcl > $(GHANDOFF_WORK)/$*.power.log 2>&1 \
	  || { echo "handoff_1ghz: power of $* failed, see $(GHANDOFF_WORK)/$*.power.log"; rm -f $@; exit 2; }

$(GHANDOFF)/power/%.power.rpt: $(GHANDOFF_WORK)/%.power.rpt
	@mkdir -p $(@D)
	cp $< $@

# Power summary by level and the busiest slice's power, with the grade's
# SRAM estimate
$(GHANDOFF)/merlin_oit.power.csv $(GHANDOFF)/merlin_oit.power.rst $(GHANDOFF)/merlin_oit.slice_power.toml &: \
    $(foreach run,$(HANDOFF_RUNS),$(GHANDOFF_WORK)/$(run).power.rpt $(GHANDOFF)/power/$(run).saif) scripts/handoff_power.py
	$(PYTHON) scripts/handoff_power.py --bench-logs $(GHANDOFF_ACTIVITY) --reports $(GHANDOFF_WORK) --package $(GHANDOFF) \
	  --sram-mw $(GRADE_SRAM_MW) --csv $(GHANDOFF)/merlin_oit.power.csv --rst $(GHANDOFF)/merlin_oit.power.rst \
	  --slice-power $(GHANDOFF)/merlin_oit.slice_power.toml --command "$(GHANDOFF_COMMAND)"

# Collect everything, list it and read it back
handoff-package-1ghz: $(GHANDOFF_FILES) $(GHANDOFF_SLACKS) scripts/handoff_manifest.py scripts/check_handoff.py
	@for file in $$(cd $(GHANDOFF) && find . -type f ! -name MANIFEST.csv | sed 's|^\./||'); do \
	  case " $(patsubst $(GHANDOFF)/%,%,$(GHANDOFF_FILES)) " in \
	    *" $$file "*) ;; \
	    *) echo "handoff_1ghz: $$file is no longer built, removed"; rm -f $(GHANDOFF)/$$file ;; \
	  esac; \
	done
	$(PYTHON) scripts/handoff_manifest.py --command "$(GHANDOFF_COMMAND)" $(GHANDOFF)
	$(GHANDOFF_CHECK) $(GHANDOFF)
	@if [ -n "$(GHANDOFF_STANDIN)" ]; then echo "handoff_1ghz: the top stands in from $(GHANDOFF_STANDIN)"; fi

# The slice's part alone, while the grade's top is not yet built
handoff-slice-1ghz: $(GSLICE_PARTS)
	@echo "handoff_1ghz: the slice's views and port slacks are in $(GHANDOFF) and $(GHANDOFF_WORK)"

handoff-1ghz: handoff-package-1ghz
	$(MAKE) --no-print-directory handoff-timing-1ghz

handoff-timing-1ghz:
	$(PYTHON) scripts/handoff_timing.py --package $(GHANDOFF) --slacks $(GHANDOFF_WORK) --signoff build/signoff \
	  --signoff-level merlin_slice=$(GRADE_SLICE) merlin_oit=$(GRADE_TOP) --block $(GRADE_TOP) \
	  --command "$(GHANDOFF_COMMAND)" --signoff-command "the sign-off command on signoff/$(GRADE_SLICE).toml and signoff/$(GRADE_TOP).toml" \
	  --table $(GHANDOFF_WORK)/timing.csv

check-handoff-1ghz:
	$(GHANDOFF_CHECK) $(GHANDOFF)

# Renew the committed views from the package
views-1ghz: handoff-package-1ghz
	$(call refuse_standin,views-1ghz)
	@mkdir -p $(GCOMMITTED_VIEWS)
	cp $(addprefix $(GHANDOFF)/,$(VIEW_FILES)) $(GCOMMITTED_VIEWS)/
	@echo "views-1ghz: $(words $(VIEW_FILES)) views copied to $(GCOMMITTED_VIEWS)/, commit them"

# Renew the slices' power in the grade top's sign-off settings
slice-power-1ghz: $(GHANDOFF)/merlin_oit.slice_power.toml
	$(call refuse_standin,slice-power-1ghz)
	cp $< signoff/$(GRADE_TOP).slice_power.toml
	@echo "slice-power-1ghz: signoff/$(GRADE_TOP).slice_power.toml renewed, commit it"

# Feed points of the grade top's grid for the drop analysis, from its
# floorplan
bumps-1ghz: $(GTOP_BUILD)/outline.tcl
	@mkdir -p $(GHANDOFF_WORK)
	{ echo "# Generated by flow/floorplan.py through make bumps-1ghz; do not edit"; \
	  echo "# The top's VDD and VSS bumps on their 50 um array, as feed points on M9"; \
	  echo "[power]"; grep -v "^#" $(GTOP_BUILD)/bumps.toml; } > $(GHANDOFF_WORK)/bumps.toml
	mv $(GHANDOFF_WORK)/bumps.toml $(GBUMPS_TOML)
	@echo "bumps-1ghz: $(GBUMPS_TOML) written, commit it"

selftest-handoff-1ghz:
	@$(call expect_miss,$(GHANDOFF_CHECK) tests/cases/handoff)

# Checksums of the grade's masks, the final GDS and DEF of both levels, kept
# apart from the 800 MHz grade's record
GMASK_FILES := $(foreach level,$(GSLICE_BUILD)/final/merlin_slice $(GTOP_BUILD)/final/merlin_oit,$(level).gds $(level).def)
GMASK_SUMS := $(GCOMMITTED_VIEWS)/masks.sha256
GMASK_CHECK = $(PYTHON) scripts/mask_checksums.py check --block $(GRADE_TOP)

.PHONY: mask-checksums-1ghz check-masks-1ghz selftest-masks-1ghz

mask-checksums-1ghz:
	@mkdir -p $(GCOMMITTED_VIEWS)
	$(PYTHON) scripts/mask_checksums.py write --command "make mask-checksums-1ghz" --out $(GMASK_SUMS) \
	  --manifest $(GHANDOFF)/MANIFEST.csv $(GMASK_FILES)

check-masks-1ghz:
	$(GMASK_CHECK) $(GMASK_SUMS)

selftest-masks-1ghz:
	@$(call expect_miss,$(GMASK_CHECK) tests/cases/masks/masks.sha256)
