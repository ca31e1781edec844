# Layout stages of the slice and the top

PNR_THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

SLICE_BUILD := build/merlin_slice
TOP_BUILD := build/merlin_oit
SLICE_NETLIST ?= $(SLICE_BUILD)/synth/merlin_slice.v
TOP_NETLIST ?= $(TOP_BUILD)/synth/merlin_oit.v
SLICE_SDC ?= constraints/merlin_slice.func.sdc
TOP_SDC ?= constraints/merlin_oit.func.sdc
SLICE_OUTLINE := flow/settings/merlin_slice.outline.tcl
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

STAGE_SCRIPTS := flow/load.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/pins.py flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
GPL_SCRIPTS := flow/global_place.tcl flow/scan_stitch.tcl

# Spare groups: a slice cell within 15 um of a whole group, a top cell
# within 30 um, and a group above and below each channel between facing
# SRAM pin edges
SLICE_SPARE_OPTIONS := --limit-um 15
TOP_SPARE_OPTIONS := --limit-um 30 --mouths 'fakeram.*' --revision '.*u_revision.*'

SLICE_ENV := LEVEL=merlin_slice PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(SLICE_BUILD) THREADS=$(PNR_THREADS) \
  SDC=$(SLICE_SDC)
TOP_ENV := LEVEL=merlin_oit PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(TOP_BUILD) THREADS=$(PNR_THREADS) \
  SDC=$(TOP_SDC) BLOCK_LEFS=$(SLICE_ABSTRACT)/merlin_slice.lef BLOCK_LIBS=$(SLICE_ABSTRACT)/merlin_slice_SS.lib \
  OUTLINE_TCL=$(TOP_BUILD)/outline.tcl

# Run one stage into its log, and show how it ended
define run_stage
	@mkdir -p $(dir $(2))logs
	@echo "layout: $(notdir $(2)) of $(1)"
	@$(3) $(PNR) $(4) > $(dir $(2))logs/$(notdir $(basename $(2))).log 2>&1; \
	  status=$$?; tail -n 12 $(dir $(2))logs/$(notdir $(basename $(2))).log; exit $$status
endef

.PHONY: outline-slice floorplan-slice gpl-slice spares-slice place-slice abstract-slice picture-slice
.PHONY: floorplan-top gpl-top spares-top place-top picture-top picture-congestion-top
.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-selftest

# Slice outline, frozen from the first synthesis
$(SLICE_OUTLINE):
	$(PYTHON) flow/floorplan.py slice --netlist $(SLICE_NETLIST) --lef $(CELL_LEFS) --out $@

outline-slice: $(SLICE_OUTLINE)

# Slice stages
$(SLICE_BUILD)/01_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_OUTLINE) flow/settings/merlin_slice.tcl \
    $(STAGE_SCRIPTS) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,merlin_slice,$@,$(SLICE_ENV) NETLIST=$(SLICE_NETLIST),flow/floorplan.tcl)

$(SLICE_BUILD)/02_gpl.odb: $(SLICE_BUILD)/01_floorplan.odb $(GPL_SCRIPTS)
	$(call run_stage,merlin_slice,$@,$(SLICE_ENV),flow/global_place.tcl)

$(SLICE_BUILD)/02_spares.plan.tcl: $(SLICE_BUILD)/02_gpl.odb flow/spares.py
	$(PYTHON) flow/spares.py --def $(SLICE_BUILD)/02_gpl.def --lef $(CELL_LEFS) $(SLICE_SPARE_OPTIONS) --out $@

$(SLICE_BUILD)/02_spares.odb: $(SLICE_BUILD)/02_spares.plan.tcl flow/spares.tcl
	$(call run_stage,merlin_slice,$@,$(SLICE_ENV) SPARE_PLAN=$<,flow/spares.tcl)

$(SLICE_BUILD)/03_place.odb: $(SLICE_BUILD)/02_spares.odb flow/place.tcl
	$(call run_stage,merlin_slice,$@,$(SLICE_ENV),flow/place.tcl)

# Slice abstract: the LEF, then one timing view for each corner, each in a
# session of its own
$(SLICE_ABSTRACT)/merlin_slice.lef: $(SLICE_BUILD)/03_place.odb flow/abstract.tcl
	$(call run_stage,merlin_slice,$(SLICE_BUILD)/04_abstract_SS.odb,$(SLICE_ENV) CORNER=SS WRITE_LEF=1,flow/abstract.tcl)
	$(call run_stage,merlin_slice,$(SLICE_BUILD)/04_abstract_FF.odb,$(SLICE_ENV) CORNER=FF,flow/abstract.tcl)

floorplan-slice: $(SLICE_BUILD)/01_floorplan.odb
gpl-slice: $(SLICE_BUILD)/02_gpl.odb
spares-slice: $(SLICE_BUILD)/02_spares.odb
place-slice: $(SLICE_BUILD)/03_place.odb
abstract-slice: $(SLICE_ABSTRACT)/merlin_slice.lef

# Top outline and block placement, from the slice outline
$(TOP_BUILD)/outline.tcl: $(SLICE_OUTLINE) $(TOP_NETLIST) flow/floorplan.py
	@mkdir -p $(TOP_BUILD)
	$(PYTHON) flow/floorplan.py top --outline $(SLICE_OUTLINE) --netlist $(TOP_NETLIST) --lef $(MACRO_LEF) \
	  --out $@ --blocks $(TOP_BUILD)/blocks.tcl

# Top stages
$(TOP_BUILD)/01_floorplan.odb: $(TOP_BUILD)/outline.tcl $(TOP_NETLIST) $(TOP_SDC) $(SLICE_ABSTRACT)/merlin_slice.lef \
    flow/settings/merlin_oit.tcl $(STAGE_SCRIPTS) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,merlin_oit,$@,$(TOP_ENV) NETLIST=$(TOP_NETLIST) BLOCKS_TCL=$(TOP_BUILD)/blocks.tcl,flow/floorplan.tcl)

$(TOP_BUILD)/02_gpl.odb: $(TOP_BUILD)/01_floorplan.odb $(GPL_SCRIPTS)
	$(call run_stage,merlin_oit,$@,$(TOP_ENV),flow/global_place.tcl)

$(TOP_BUILD)/02_spares.plan.tcl: $(TOP_BUILD)/02_gpl.odb flow/spares.py
	$(PYTHON) flow/spares.py --def $(TOP_BUILD)/02_gpl.def --lef $(CELL_LEFS) $(MACRO_LEF) \
	  $(SLICE_ABSTRACT)/merlin_slice.lef $(TOP_SPARE_OPTIONS) --out $@

$(TOP_BUILD)/02_spares.odb: $(TOP_BUILD)/02_spares.plan.tcl flow/spares.tcl
	$(call run_stage,merlin_oit,$@,$(TOP_ENV) SPARE_PLAN=$<,flow/spares.tcl)

$(TOP_BUILD)/03_place.odb: $(TOP_BUILD)/02_spares.odb flow/place.tcl
	$(call run_stage,merlin_oit,$@,$(TOP_ENV),flow/place.tcl)

floorplan-top: $(TOP_BUILD)/01_floorplan.odb
gpl-top: $(TOP_BUILD)/02_gpl.odb
spares-top: $(TOP_BUILD)/02_spares.odb
place-top: $(TOP_BUILD)/03_place.odb

# Pictures, from the DEF of the last stage
$(SLICE_BUILD)/layout.png: $(SLICE_BUILD)/03_place.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(SLICE_BUILD)/03_place.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) --out $@

$(TOP_BUILD)/layout.png: $(TOP_BUILD)/03_place.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(TOP_BUILD)/03_place.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEF) \
	  $(SLICE_ABSTRACT)/merlin_slice.lef --out $@

picture-slice: $(SLICE_BUILD)/layout.png
picture-top: $(TOP_BUILD)/layout.png

# Congestion of the top's global route, as a heat map over its outline
$(TOP_BUILD)/reports/05_grt_gcells.txt: $(TOP_BUILD)/05_grt.odb flow/congestion.tcl
	@echo "layout: gcells of 05_grt of merlin_oit"
	@$(TOP_ENV) STAGE=05_grt GCELLS=$@ $(PNR) flow/congestion.tcl > $(TOP_BUILD)/logs/05_grt_gcells.log 2>&1; \
	  status=$$?; tail -n 2 $(TOP_BUILD)/logs/05_grt_gcells.log; exit $$status

$(TOP_BUILD)/reports/05_grt_congestion.png: $(TOP_BUILD)/reports/05_grt_gcells.txt flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(TOP_BUILD)/05_grt.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEF) $(SLICE_VIEWS)/merlin_slice.lef \
	  --congestion $< --width 600 --out $@

picture-congestion-top: $(TOP_BUILD)/reports/05_grt_congestion.png

# Floorplan and scan targets of the placed design
CHECK_LEFS := $(MACRO_LEF) $(SLICE_ABSTRACT)/merlin_slice.lef

check-floorplan-slice: $(SLICE_BUILD)/02_gpl.odb
	$(PYTHON) scripts/check_floorplan.py --slice-def $(SLICE_BUILD)/02_gpl.def

check-floorplan-top: $(TOP_BUILD)/02_gpl.odb
	$(PYTHON) scripts/check_floorplan.py --top-def $(TOP_BUILD)/02_gpl.def --top-outline $(TOP_BUILD)/outline.tcl \
	  --lef $(CHECK_LEFS)

check-floorplan: $(SLICE_BUILD)/02_gpl.odb $(TOP_BUILD)/02_gpl.odb
	$(PYTHON) scripts/check_floorplan.py --slice-def $(SLICE_BUILD)/02_gpl.def --top-def $(TOP_BUILD)/02_gpl.def \
	  --top-outline $(TOP_BUILD)/outline.tcl --lef $(CHECK_LEFS)

check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases/check_floorplan
