# Hand-off package of the low-power build
#
# The build's top has no metal-only change, so its package takes the top's
# own final layout. The power windows run release 1.2's patched testbench on
# the build's final netlists at 800 MHz, with the SRAMs at release 1.2's
# 4 mW, so that its figures compare row by row with release 1.2's.

LHANDOFF ?= build/handoff_lp$(LP_FOLDER)
LHANDOFF_WORK ?= $(LHANDOFF).work
LHANDOFF_COMMAND := make handoff-lp
LCOMMITTED_VIEWS := views/lp
LP_PERIOD_NS := 1.25
LP_SRAM_MW := 4

# The top's final layout and views, its floorplan and its feed points. Set
# them to another build to stand in for a top that is not yet built.
LBUMPS_TOML ?= signoff/$(LP_TOP).bumps.toml
LHANDOFF_TOP ?= $(LTOP_BUILD)
LHANDOFF_FLOORPLAN ?= $(LTOP_BUILD)
LHANDOFF_BUMPS ?= $(LBUMPS_TOML)
LHANDOFF_SETTINGS ?= flow/settings/backend_$(LP_TOP).tcl
LHANDOFF_SOURCE ?= $(METAL_SOURCE)
LHANDOFF_STANDIN = $(strip $(filter-out $(LTOP_BUILD),$(LHANDOFF_TOP) $(LHANDOFF_FLOORPLAN)) \
  $(filter-out $(LBUMPS_TOML),$(LHANDOFF_BUMPS)) $(if $(LP_FOLDER),the earlier attempt $(LP_ATTEMPT)))

LSLICE_FINAL := $(LSLICE_BUILD)/final/merlin_slice.v
LSLICE_SPEF := $(LSLICE_BUILD)/final/merlin_slice.spef
LHANDOFF_TOP_NETLIST = $(LHANDOFF_TOP)/final/merlin_oit.v
LHANDOFF_TOP_SPEF = $(LHANDOFF_TOP)/final/merlin_oit.spef
LHANDOFF_ACTIVITY = $(LHANDOFF_WORK)/activity
lfinal = $(if $(filter merlin_oit,$(1)),$(LHANDOFF_TOP)/final,$(LSLICE_BUILD)/final)
llevel = $(if $(filter merlin_oit,$(1)),$(LP_TOP),$(LP_SLICE))

# The files keep the designs' names, as in the 800 MHz package
LSLICE_COPIES := $(addprefix $(LHANDOFF)/merlin_slice,.gds .def .v .spef)
LTOP_COPIES := $(addprefix $(LHANDOFF)/merlin_oit,.gds .def .v .spef)
LSLICE_MARKED := $(addprefix $(LHANDOFF)/,merlin_slice.lef $(foreach corner,$(HANDOFF_CORNERS),merlin_slice_$(corner).lib))
LTOP_MARKED := $(addprefix $(LHANDOFF)/,merlin_oit.lef $(foreach corner,$(HANDOFF_CORNERS),merlin_oit_$(corner).lib))
LPOWER_FILES := $(foreach run,$(HANDOFF_RUNS),$(addprefix $(LHANDOFF)/power/$(run),.saif .power.rpt .bench.log))
LHANDOFF_FILES := $(LSLICE_COPIES) $(LTOP_COPIES) $(addprefix $(LHANDOFF)/,$(VIEW_FILES)) $(LPOWER_FILES) \
  $(LHANDOFF)/merlin_oit.slice_power.toml
lslacks = $(patsubst %.sdc,$(LHANDOFF_WORK)/%.slacks.tsv,$(call sdc_views,$(1)))
LHANDOFF_SLACKS := $(call lslacks,merlin_slice) $(call lslacks,merlin_oit)
LSLICE_PARTS := $(LSLICE_COPIES) $(LSLICE_MARKED) $(addprefix $(LHANDOFF)/,$(call sdc_views,merlin_slice)) \
  $(call lslacks,merlin_slice)

LHANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --block $(LP_TOP) --command "$(LHANDOFF_COMMAND)"

# Refuse to renew a committed file from a package with a stand-in top
lrefuse_standin = @if [ -n "$(LHANDOFF_STANDIN)" ]; then \
  echo "$(1): the package's top stands in from $(LHANDOFF_STANDIN), nothing written"; exit 2; fi

.PHONY: handoff-lp handoff-package-lp handoff-slice-lp handoff-timing-lp check-handoff-lp views-lp
.PHONY: slice-power-lp bumps-lp selftest-handoff-lp

# Netlists, parasitics and DEF come out of the finishing stage with its database
$(LSLICE_BUILD)/final/merlin_slice.v $(LSLICE_BUILD)/final/merlin_slice.spef $(LSLICE_BUILD)/final/merlin_slice.def: \
    $(LSLICE_BUILD)/07_final.odb ;
$(LTOP_BUILD)/final/merlin_oit.v $(LTOP_BUILD)/final/merlin_oit.spef $(LTOP_BUILD)/final/merlin_oit.def: \
    $(LTOP_BUILD)/07_final.odb ;
$(foreach corner,slow fast typical,$(LTOP_VIEWS)/merlin_oit_$(corner).lib): $(LTOP_VIEWS)/merlin_oit.lef

# GDS, netlists and SPEF as built
$(LSLICE_COPIES): $(LHANDOFF)/%: $(LSLICE_BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(LTOP_COPIES): $(LHANDOFF)/%: $(LHANDOFF_TOP)/final/%
	@mkdir -p $(@D)
	cp $< $@

# Abstracts and timing views, each marked as generated
$(LSLICE_MARKED): $(LHANDOFF)/%: $(LSLICE_VIEWS)/% scripts/handoff_mark.py
	$(PYTHON) scripts/handoff_mark.py --command "$(LHANDOFF_COMMAND)" $< $@

$(LTOP_MARKED): $(LHANDOFF)/%: $(LHANDOFF_TOP)/views/% scripts/handoff_mark.py
	$(PYTHON) scripts/handoff_mark.py --command "$(LHANDOFF_COMMAND)" $< $@

# Constraints of each mode and corner from the build's own, with every port
# budget resolved on the build's final layout
lsdc_macros_merlin_slice =
lsdc_macros_merlin_oit = $(SRAM_LIB) $(LSLICE_VIEWS)/merlin_slice_$(1).lib
lpackage_macros_merlin_slice =
lpackage_macros_merlin_oit = $(SRAM_LIB) $(LHANDOFF)/merlin_slice_$(1).lib

define lowpower_handoff_sdc
$(LHANDOFF_WORK)/$(1).$(2).$(3).calls.tsv: constraints/$(call llevel,$(1)).$(2).sdc $(call lfinal,$(1))/$(1).v \
    $(call lfinal,$(1))/$(1).spef $(call lsdc_macros_$(1),$(3)) scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@echo "handoff_lp: port budgets of $(call llevel,$(1)) $(2) at $(call corner_name,$(3)), log in $$(@:.tsv=.log)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(call corner_name,$(3)) SDC=constraints/$(call llevel,$(1)).$(2).sdc \
	  MACRO_LIBS="$(call lsdc_macros_$(1),$(3))" NETLIST=$(call lfinal,$(1))/$(1).v SPEF=$(call lfinal,$(1))/$(1).spef \
	  CALLS=$$@ $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $$(@:.tsv=.log) 2>&1 \
	  || { echo "handoff_lp: the timer failed, see $$(@:.tsv=.log)"; rm -f $$@; exit 2; }

$(LHANDOFF)/$(1).$(2).$(3).sdc: $(LHANDOFF_WORK)/$(1).$(2).$(3).calls.tsv scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --sdc constraints/$(call llevel,$(1)).$(2).sdc --calls $$< --level $(call llevel,$(1)) \
	  --mode $(2) --role $(3) --corner $(call corner_name,$(3)) --command "$(LHANDOFF_COMMAND)" --out $$@

$(LHANDOFF_WORK)/$(1).$(2).$(3).slacks.tsv: $(LHANDOFF)/$(1).$(2).$(3).sdc $(LHANDOFF)/$(1).v $(LHANDOFF)/$(1).spef \
    $(call lpackage_macros_$(1),$(3)) scripts/handoff_timing.tcl
	@echo "handoff_lp: timing $(call llevel,$(1)) $(2) at $(call corner_name,$(3)) under its SDC, log in $$(@:.tsv=.log)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(call corner_name,$(3)) SDC=$$< \
	  MACRO_LIBS="$(call lpackage_macros_$(1),$(3))" NETLIST=$(LHANDOFF)/$(1).v SPEF=$(LHANDOFF)/$(1).spef \
	  SLACKS=$$@ $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $$(@:.tsv=.log) 2>&1 \
	  || { echo "handoff_lp: the timer failed, see $$(@:.tsv=.log)"; rm -f $$@; exit 2; }
endef
$(foreach level,merlin_slice merlin_oit,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call lowpower_handoff_sdc,$(level),$(mode),$(corner))))))

# Stop on missing feed points rather than write a committed file in passing
$(LBUMPS_TOML):
	@echo "handoff_lp: no $@, run make bumps-lp and commit it"; exit 2

# Bump map and pin map of the block, from its final layout
$(LHANDOFF)/merlin_oit.bumps.csv $(LHANDOFF)/merlin_oit.bumps.png &: $(LHANDOFF_BUMPS) $(LHANDOFF_FLOORPLAN)/outline.tcl \
    $(LHANDOFF_SETTINGS) $(LHANDOFF_TOP)/07_final.odb $(LSLICE_VIEWS)/merlin_slice.lef scripts/handoff_bumps.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_bumps.py --bumps $(LHANDOFF_BUMPS) --floorplan $(LHANDOFF_FLOORPLAN)/bumps.toml \
	  --settings $(LHANDOFF_SETTINGS) --def $(LHANDOFF_TOP)/final/merlin_oit.def \
	  --lef $(LSLICE_VIEWS)/merlin_slice.lef $(MACRO_LEF) --csv $(LHANDOFF)/merlin_oit.bumps.csv \
	  --png $(LHANDOFF)/merlin_oit.bumps.png --command "$(LHANDOFF_COMMAND)" --renew "make bumps-lp"

$(LHANDOFF)/merlin_oit.pins.rst: $(LHANDOFF_TOP)/07_final.odb scripts/handoff_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_pins.py --def $(LHANDOFF_TOP)/final/merlin_oit.def --out $@ --command "$(LHANDOFF_COMMAND)"

# Activity of the testbench windows at the build's clock, in one call, since
# the runs share the simulator's cache. It is written to the package's work
# folder, so that a stand-in top never overwrites the activity of its own
# build.
$(foreach run,$(HANDOFF_RUNS),$(LHANDOFF_ACTIVITY)/$(run).saif) &: $(LSLICE_FINAL) $(LHANDOFF_TOP_NETLIST) $(VT_COPIES) \
    flow/power_activity.sh $(POWER_SIM) $(LHANDOFF_SOURCE)/.patched
	SLICE_FINAL=$(LSLICE_FINAL) TOP_FINAL=$(LHANDOFF_TOP_NETLIST) SOURCE_DIR=$(LHANDOFF_SOURCE) POWER_SIM=$(POWER_SIM) \
	  CELL_MODELS="$(CELL_MODELS)" POWER_BUILD=$(LHANDOFF_ACTIVITY) PERIOD_NS=$(LP_PERIOD_NS) \
	  flow/power_activity.sh $(HANDOFF_RUNS)

$(LHANDOFF)/power/%.saif: $(LHANDOFF_ACTIVITY)/%.saif
	@mkdir -p $(@D)
	cp $< $@

$(LHANDOFF)/power/%.bench.log: $(LHANDOFF_ACTIVITY)/%.saif
	@mkdir -p $(@D)
	cp $(LHANDOFF_ACTIVITY)/$*.log $@

# Power of each window under the build's functional constraints
$(LHANDOFF_WORK)/%.power.rpt: $(LHANDOFF_ACTIVITY)/%.saif $(LSLICE_SPEF) $(LHANDOFF_TOP_SPEF) constraints/$(LP_TOP).func.sdc \
    flow/power.tcl scripts/handoff_power.tcl
	@mkdir -p $(@D)
	@echo "handoff_lp: power of $*, log in $(LHANDOFF_WORK)/$*.power.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) RUN=$* SLICE_NETLIST=$(LSLICE_FINAL) TOP_NETLIST=$(LHANDOFF_TOP_NETLIST) \
	  SLICE_SPEF=$(LSLICE_SPEF) TOP_SPEF=$(LHANDOFF_TOP_SPEF) SDC=constraints/$(LP_TOP).func.sdc ACTIVITY=$< \
	  REPORT=$@ CELL_REPORT=$(LHANDOFF_WORK)/$*.cells.rpt MACRO_REPORT=$(LHANDOFF_WORK)/$*.macros.rpt \
	  $(POWER_TIMER) scripts/handoff_power.tcl > $(LHANDOFF_WORK)/$*.power.log 2>&1 \
	  || { echo "handoff_lp: power of $* failed, see $(LHANDOFF_WORK)/$*.power.log"; rm -f $@; exit 2; }

$(LHANDOFF)/power/%.power.rpt: $(LHANDOFF_WORK)/%.power.rpt
	@mkdir -p $(@D)
	cp $< $@

# Power summary by level and the busiest slice's power, with release 1.2's
# SRAM estimate
$(LHANDOFF)/merlin_oit.power.csv $(LHANDOFF)/merlin_oit.power.rst $(LHANDOFF)/merlin_oit.slice_power.toml &: \
    $(foreach run,$(HANDOFF_RUNS),$(LHANDOFF_WORK)/$(run).power.rpt $(LHANDOFF)/power/$(run).saif) scripts/handoff_power.py
	$(PYTHON) scripts/handoff_power.py --bench-logs $(LHANDOFF_ACTIVITY) --reports $(LHANDOFF_WORK) --package $(LHANDOFF) \
	  --sram-mw $(LP_SRAM_MW) --csv $(LHANDOFF)/merlin_oit.power.csv --rst $(LHANDOFF)/merlin_oit.power.rst \
	  --slice-power $(LHANDOFF)/merlin_oit.slice_power.toml --command "$(LHANDOFF_COMMAND)"

# Collect everything, list it and read it back
handoff-package-lp: $(LHANDOFF_FILES) $(LHANDOFF_SLACKS) scripts/handoff_manifest.py scripts/check_handoff.py
	@for file in $$(cd $(LHANDOFF) && find . -type f ! -name MANIFEST.csv | sed 's|^\./||'); do \
	  case " $(patsubst $(LHANDOFF)/%,%,$(LHANDOFF_FILES)) " in \
	    *" $$file "*) ;; \
	    *) echo "handoff_lp: $$file is no longer built, removed"; rm -f $(LHANDOFF)/$$file ;; \
	  esac; \
	done
	$(PYTHON) scripts/handoff_manifest.py --command "$(LHANDOFF_COMMAND)" $(LHANDOFF)
	$(LHANDOFF_CHECK) $(LHANDOFF)
	@if [ -n "$(LHANDOFF_STANDIN)" ]; then echo "handoff_lp: the top stands in from $(LHANDOFF_STANDIN)"; fi

# The slice's part alone, while the build's top is not yet built
handoff-slice-lp: $(LSLICE_PARTS)
	@echo "handoff_lp: the slice's views and port slacks are in $(LHANDOFF) and $(LHANDOFF_WORK)"

handoff-lp: handoff-package-lp
	$(MAKE) --no-print-directory handoff-timing-lp

handoff-timing-lp:
	$(PYTHON) scripts/handoff_timing.py --package $(LHANDOFF) --slacks $(LHANDOFF_WORK) --signoff build/signoff \
	  --signoff-level merlin_slice=$(LP_SLICE) merlin_oit=$(LP_TOP) --block $(LP_TOP) \
	  --command "$(LHANDOFF_COMMAND)" --signoff-command "the sign-off command on signoff/$(LP_SLICE).toml and signoff/$(LP_TOP).toml" \
	  --table $(LHANDOFF_WORK)/timing.csv

check-handoff-lp:
	$(LHANDOFF_CHECK) $(LHANDOFF)

# Renew the committed views from the package
views-lp: handoff-package-lp
	$(call lrefuse_standin,views-lp)
	@mkdir -p $(LCOMMITTED_VIEWS)
	cp $(addprefix $(LHANDOFF)/,$(VIEW_FILES)) $(LCOMMITTED_VIEWS)/
	@echo "views-lp: $(words $(VIEW_FILES)) views copied to $(LCOMMITTED_VIEWS)/, commit them"

# Renew the slices' power in the build top's sign-off settings
slice-power-lp: $(LHANDOFF)/merlin_oit.slice_power.toml
	$(call lrefuse_standin,slice-power-lp)
	cp $< signoff/$(LP_TOP).slice_power.toml
	@echo "slice-power-lp: signoff/$(LP_TOP).slice_power.toml renewed, commit it"

# Feed points of the build top's grid for the drop analysis, from its
# floorplan
bumps-lp: $(LTOP_BUILD)/outline.tcl
	@mkdir -p $(LHANDOFF_WORK)
	{ echo "# Generated by flow/floorplan.py through make bumps-lp; do not edit"; \
	  echo "# The top's VDD and VSS bumps on their 50 um array, as feed points on M9"; \
	  echo "[power]"; grep -v "^#" $(LTOP_BUILD)/bumps.toml; } > $(LHANDOFF_WORK)/bumps.toml
	mv $(LHANDOFF_WORK)/bumps.toml $(LBUMPS_TOML)
	@echo "bumps-lp: $(LBUMPS_TOML) written, commit it"

selftest-handoff-lp:
	@$(call expect_miss,$(LHANDOFF_CHECK) tests/cases/handoff)

# Checksums of the build's masks, the final GDS and DEF of both levels, kept
# apart from the released grades' records
LMASK_FILES := $(foreach level,$(LSLICE_BUILD)/final/merlin_slice $(LTOP_BUILD)/final/merlin_oit,$(level).gds $(level).def)
LMASK_SUMS := $(LCOMMITTED_VIEWS)/masks.sha256
LMASK_CHECK = $(PYTHON) scripts/mask_checksums.py check --block $(LP_TOP)

.PHONY: mask-checksums-lp check-masks-lp selftest-masks-lp

mask-checksums-lp:
	@mkdir -p $(LCOMMITTED_VIEWS)
	$(PYTHON) scripts/mask_checksums.py write --command "make mask-checksums-lp" --out $(LMASK_SUMS) \
	  --manifest $(LHANDOFF)/MANIFEST.csv $(LMASK_FILES)

check-masks-lp:
	$(LMASK_CHECK) $(LMASK_SUMS)

selftest-masks-lp:
	@$(call expect_miss,$(LMASK_CHECK) tests/cases/masks/masks.sha256)
