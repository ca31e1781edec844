# Hand-off package of both levels, and the committed views

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff.work
HANDOFF_CORNERS := slow typical fast
HANDOFF_RUNS := workload idle quarter
COMMITTED_VIEWS := views

level_views = $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).func.sdc $(1).shift.sdc
BLOCK_VIEWS := merlin_oit.bumps.csv merlin_oit.bumps.png merlin_oit.pins.rst merlin_oit.power.csv merlin_oit.power.rst
VIEW_FILES := $(call level_views,merlin_slice) $(call level_views,merlin_oit) $(BLOCK_VIEWS)

SLICE_COPIES := $(addprefix $(HANDOFF)/merlin_slice,.gds .v .spef)
TOP_COPIES := $(addprefix $(HANDOFF)/merlin_oit,.gds .v .spef)
SLICE_MARKED := $(addprefix $(HANDOFF)/,merlin_slice.lef $(foreach corner,$(HANDOFF_CORNERS),merlin_slice_$(corner).lib))
TOP_MARKED := $(addprefix $(HANDOFF)/,merlin_oit.lef $(foreach corner,$(HANDOFF_CORNERS),merlin_oit_$(corner).lib))
POWER_FILES := $(foreach run,$(HANDOFF_RUNS),$(addprefix $(HANDOFF)/power/$(run),.saif .power.rpt .bench.log))
HANDOFF_FILES := $(SLICE_COPIES) $(TOP_COPIES) $(addprefix $(HANDOFF)/,$(VIEW_FILES)) $(POWER_FILES) \
  $(HANDOFF)/merlin_oit.slice_power.toml

.PHONY: handoff check-handoff views slice-power

# Netlists and parasitics come out of the finishing stage with its database
$(SLICE_BUILD)/final/merlin_slice.v $(SLICE_BUILD)/final/merlin_slice.spef: $(SLICE_BUILD)/07_final.odb ;
$(TOP_BUILD)/final/merlin_oit.v $(TOP_BUILD)/final/merlin_oit.spef: $(TOP_BUILD)/07_final.odb ;

# GDS, netlists and SPEF as built. The top's GDS holds the slice's.
$(SLICE_COPIES): $(HANDOFF)/%: $(SLICE_BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_COPIES): $(HANDOFF)/%: $(TOP_BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

# Abstracts, timing views and constraints, each marked as generated
$(SLICE_MARKED): $(HANDOFF)/%: $(SLICE_VIEWS)/% scripts/handoff_mark.py
	$(PYTHON) scripts/handoff_mark.py $< $@

$(TOP_MARKED): $(HANDOFF)/%: $(TOP_VIEWS)/% scripts/handoff_mark.py
	$(PYTHON) scripts/handoff_mark.py $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc scripts/handoff_mark.py
	$(PYTHON) scripts/handoff_mark.py $< $@

# Bump map and pin map of the block, from its final layout
$(HANDOFF)/merlin_oit.bumps.csv $(HANDOFF)/merlin_oit.bumps.png &: signoff/merlin_oit.bumps.toml \
    $(TOP_BUILD)/outline.tcl flow/settings/backend_merlin_oit.tcl $(TOP_BUILD)/07_final.odb \
    $(SLICE_VIEWS)/merlin_slice.lef scripts/handoff_bumps.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_bumps.py --bumps signoff/merlin_oit.bumps.toml --floorplan $(TOP_BUILD)/bumps.toml \
	  --settings flow/settings/backend_merlin_oit.tcl --def $(TOP_BUILD)/final/merlin_oit.def \
	  --lef $(SLICE_VIEWS)/merlin_slice.lef $(MACRO_LEF) --csv $(HANDOFF)/merlin_oit.bumps.csv \
	  --png $(HANDOFF)/merlin_oit.bumps.png

$(HANDOFF)/merlin_oit.pins.rst: $(TOP_BUILD)/07_final.odb scripts/handoff_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_pins.py --def $(TOP_BUILD)/final/merlin_oit.def --out $@

# Activity of the testbench windows on the final netlists, in one call,
# since the runs share the simulator's cache
$(foreach run,$(HANDOFF_RUNS),$(POWER_BUILD)/$(run).saif) &: $(SLICE_FINAL) $(TOP_FINAL) $(VT_COPIES) \
    flow/power_activity.sh $(POWER_SIM) rtl/merlin_pkg.sv tb/models/fakeram_256x128.sv tb/oit_reference.sv \
    tb/merlin_oit_tb.sv
	$(FINAL_NETLISTS) POWER_SIM=$(POWER_SIM) CELL_MODELS="$(CELL_MODELS)" POWER_BUILD=$(POWER_BUILD) \
	  flow/power_activity.sh $(HANDOFF_RUNS)

$(HANDOFF)/power/%.saif: $(POWER_BUILD)/%.saif
	@mkdir -p $(@D)
	cp $< $@

# The testbench log names the run's seed and window
$(HANDOFF)/power/%.bench.log: $(POWER_BUILD)/%.saif
	@mkdir -p $(@D)
	cp $(POWER_BUILD)/$*.log $@

# Power of each window, whole and by instance
$(HANDOFF_WORK)/%.power.rpt: $(POWER_BUILD)/%.saif $(SLICE_SPEF) $(TOP_SPEF) constraints/merlin_oit.func.sdc \
    flow/power.tcl scripts/handoff_power.tcl
	@mkdir -p $(@D)
	@echo "handoff: power of $*, log in $(HANDOFF_WORK)/$*.power.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) RUN=$* SLICE_NETLIST=$(SLICE_FINAL) TOP_NETLIST=$(TOP_FINAL) \
	  SLICE_SPEF=$(SLICE_SPEF) TOP_SPEF=$(TOP_SPEF) SDC=constraints/merlin_oit.func.sdc ACTIVITY=$< REPORT=$@ \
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
	$(PYTHON) scripts/handoff_power.py --bench-logs $(POWER_BUILD) --reports $(HANDOFF_WORK) --package $(HANDOFF) \
	  --csv $(HANDOFF)/merlin_oit.power.csv --rst $(HANDOFF)/merlin_oit.power.rst \
	  --slice-power $(HANDOFF)/merlin_oit.slice_power.toml

# Collect everything, list it and read it back
handoff: $(HANDOFF_FILES) scripts/handoff_manifest.py scripts/check_handoff.py
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF)

check-handoff:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF)

# Renew the committed views from the package
views: handoff
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) $(COMMITTED_VIEWS)/
	@echo "views: $(words $(VIEW_FILES)) views copied to $(COMMITTED_VIEWS)/, commit them"

# Renew the slices' power in the top's sign-off settings from the package
slice-power: $(HANDOFF)/merlin_oit.slice_power.toml
	cp $< signoff/merlin_oit.slice_power.toml
	@echo "slice-power: signoff/merlin_oit.slice_power.toml renewed, commit it"
