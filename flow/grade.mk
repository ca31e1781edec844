# The 1 GHz grade
#
# The same design as the 800 MHz grade, built from settings, outlines and
# constraints of its own into folders of its own. The layout stages run
# with LEVEL, the design's name, and SETTINGS, the grade level's settings.
# The slice's RTL is rtl/; the top's is release 1.2's patched copy.

GRADE_SLICE := merlin_slice_1ghz
GRADE_TOP := merlin_oit_1ghz
GSLICE_BUILD := build/$(GRADE_SLICE)
GTOP_BUILD := build/$(GRADE_TOP)
GSLICE_SDC := constraints/$(GRADE_SLICE).func.sdc
GTOP_SDC := constraints/$(GRADE_TOP).func.sdc
GSLICE_OUTLINE := flow/settings/$(GRADE_SLICE).outline.tcl
GSLICE_NETLIST := $(GSLICE_BUILD)/synth/merlin_slice.v
GTOP_NETLIST := $(GTOP_BUILD)/synth/merlin_oit.v
GSLICE_ABSTRACT := $(GSLICE_BUILD)/abstract
GSLICE_VIEWS := $(GSLICE_BUILD)/views
GSLICE_LIBS := $(foreach corner,slow fast typical,$(GSLICE_VIEWS)/merlin_slice_$(corner).lib)
GTOP_VIEWS := $(GTOP_BUILD)/views

# SLVT where the paths need it: at first synthesis with LVT and RVT alone
# the slice missed 1.00 ns by the estimate of the layout
GSLICE_VT ?= LVT RVT SLVT
GTOP_VT ?= LVT RVT SLVT

GSLICE_ENV := LEVEL=merlin_slice SETTINGS=$(GRADE_SLICE) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(GSLICE_BUILD) \
  THREADS=$(PNR_THREADS) SDC=$(GSLICE_SDC)
GSLICE_BACKEND_ENV := $(GSLICE_ENV) PNR_HOOK=$(PNR_HOOK) SHIFT_SDC=constraints/$(GRADE_SLICE).shift.sdc
GSLICE_INPUTS := $(GSLICE_SDC) $(GSLICE_OUTLINE) flow/settings/$(GRADE_SLICE).tcl flow/settings/merlin_slice.tcl \
  $(STAGE_SCRIPTS)
GSLICE_BACKEND_INPUTS := $(GSLICE_INPUTS) constraints/$(GRADE_SLICE).shift.sdc \
  flow/settings/backend_$(GRADE_SLICE).tcl flow/settings/backend_merlin_slice.tcl

.PHONY: synth-slice-1ghz outline-slice-1ghz floorplan-slice-1ghz gpl-slice-1ghz spares-slice-1ghz
.PHONY: place-slice-1ghz abstract-slice-1ghz cts-slice-1ghz grt-slice-1ghz route-slice-1ghz finish-slice-1ghz
.PHONY: views-slice-1ghz picture-final-slice-1ghz

# Slice synthesis at the grade's clock
$(GSLICE_NETLIST): $(SLICE_RTL) $(GSLICE_SDC) $(SYNTH_SCRIPT)
	$(call synthesize,merlin_slice,$(SLICE_RTL),$(GSLICE_SDC),$(GSLICE_BUILD)/synth,vt "$(GSLICE_VT)")

synth-slice-1ghz: $(GSLICE_NETLIST)

# Slice outline, frozen from the grade's first synthesis
$(GSLICE_OUTLINE):
	$(PYTHON) flow/floorplan.py slice --netlist $(GSLICE_NETLIST) --lef $(CELL_LEFS) --out $@

outline-slice-1ghz: $(GSLICE_OUTLINE)

# Slice stages
$(GSLICE_BUILD)/01_floorplan.odb: $(GSLICE_NETLIST) $(GSLICE_INPUTS) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,$(GRADE_SLICE),$@,$(GSLICE_ENV) NETLIST=$(GSLICE_NETLIST),flow/floorplan.tcl)

$(GSLICE_BUILD)/02_gpl.odb: $(GSLICE_BUILD)/01_floorplan.odb $(GPL_SCRIPTS)
	$(call run_stage,$(GRADE_SLICE),$@,$(GSLICE_ENV),flow/global_place.tcl)

$(GSLICE_BUILD)/02_spares.plan.tcl: $(GSLICE_BUILD)/02_gpl.odb flow/spares.py
	$(PYTHON) flow/spares.py --def $(GSLICE_BUILD)/02_gpl.def --lef $(CELL_LEFS) $(SLICE_SPARE_OPTIONS) --out $@

$(GSLICE_BUILD)/02_spares.odb: $(GSLICE_BUILD)/02_spares.plan.tcl flow/spares.tcl
	$(call run_stage,$(GRADE_SLICE),$@,$(GSLICE_ENV) SPARE_PLAN=$<,flow/spares.tcl)

$(GSLICE_BUILD)/03_place.odb: $(GSLICE_BUILD)/02_spares.odb flow/place.tcl
	$(call run_stage,$(GRADE_SLICE),$@,$(GSLICE_ENV),flow/place.tcl)

$(GSLICE_ABSTRACT)/merlin_slice.lef: $(GSLICE_BUILD)/03_place.odb flow/abstract.tcl
	$(call run_stage,$(GRADE_SLICE),$(GSLICE_BUILD)/04_abstract_SS.odb,$(GSLICE_ENV) CORNER=SS WRITE_LEF=1,flow/abstract.tcl)
	$(call run_stage,$(GRADE_SLICE),$(GSLICE_BUILD)/04_abstract_FF.odb,$(GSLICE_ENV) CORNER=FF,flow/abstract.tcl)

$(GSLICE_BUILD)/04_cts.odb: $(GSLICE_BUILD)/03_place.odb flow/cts.tcl $(GSLICE_BACKEND_INPUTS)
	$(call run_stage,$(GRADE_SLICE),$@,$(GSLICE_BACKEND_ENV),flow/cts.tcl)

$(GSLICE_BUILD)/05_grt.odb: $(GSLICE_BUILD)/04_cts.odb flow/grt.tcl
	$(call run_stage,$(GRADE_SLICE),$@,$(GSLICE_BACKEND_ENV),flow/grt.tcl)

$(GSLICE_BUILD)/06_route.odb: $(GSLICE_BUILD)/05_grt.odb flow/route.tcl
	$(call run_stage,$(GRADE_SLICE),$@,$(GSLICE_BACKEND_ENV),flow/route.tcl)

$(GSLICE_BUILD)/07_final.odb: $(GSLICE_BUILD)/06_route.odb flow/finish.tcl
	$(call run_stage,$(GRADE_SLICE),$@,$(GSLICE_BACKEND_ENV),flow/finish.tcl)

$(GSLICE_BUILD)/final/merlin_slice.gds: $(GSLICE_BUILD)/07_final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(GSLICE_BUILD)/final/merlin_slice.def --top merlin_slice --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --out $@

$(GSLICE_VIEWS)/merlin_slice.lef: $(GSLICE_BUILD)/07_final.odb flow/views.tcl
	$(call run_stage,$(GRADE_SLICE),$(GSLICE_BUILD)/views_SS.odb,$(GSLICE_BACKEND_ENV) CORNER=SS WRITE_LEF=1,flow/views.tcl)
	$(call run_stage,$(GRADE_SLICE),$(GSLICE_BUILD)/views_FF.odb,$(GSLICE_BACKEND_ENV) CORNER=FF,flow/views.tcl)
	$(call run_stage,$(GRADE_SLICE),$(GSLICE_BUILD)/views_TT.odb,$(GSLICE_BACKEND_ENV) CORNER=TT,flow/views.tcl)

$(GSLICE_LIBS): $(GSLICE_VIEWS)/merlin_slice.lef

floorplan-slice-1ghz: $(GSLICE_BUILD)/01_floorplan.odb
gpl-slice-1ghz: $(GSLICE_BUILD)/02_gpl.odb
spares-slice-1ghz: $(GSLICE_BUILD)/02_spares.odb
place-slice-1ghz: $(GSLICE_BUILD)/03_place.odb
abstract-slice-1ghz: $(GSLICE_ABSTRACT)/merlin_slice.lef
cts-slice-1ghz: $(GSLICE_BUILD)/04_cts.odb
grt-slice-1ghz: $(GSLICE_BUILD)/05_grt.odb
route-slice-1ghz: $(GSLICE_BUILD)/06_route.odb
finish-slice-1ghz: $(GSLICE_BUILD)/final/merlin_slice.gds
views-slice-1ghz: $(GSLICE_VIEWS)/merlin_slice.lef

picture-final-slice-1ghz: $(GSLICE_BUILD)/07_final.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(GSLICE_BUILD)/final/merlin_slice.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) --out $(GSLICE_BUILD)/final/layout.png

# Top

# Options of the router that the top takes, from the tools' hook
GTOP_HOOK ?= $(ROUTER_HOOK)

GTOP_ENV := LEVEL=merlin_oit SETTINGS=$(GRADE_TOP) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(GTOP_BUILD) \
  THREADS=$(PNR_THREADS) SDC=$(GTOP_SDC) BLOCK_LEFS=$(GSLICE_ABSTRACT)/merlin_slice.lef \
  BLOCK_LIBS=$(GSLICE_ABSTRACT)/merlin_slice_SS.lib OUTLINE_TCL=$(GTOP_BUILD)/outline.tcl PNR_HOOK=$(GTOP_HOOK)
GTOP_BACKEND_ENV := $(GTOP_ENV) SLICE_VIEWS=$(GSLICE_VIEWS) \
  SHIFT_SDC=constraints/$(GRADE_TOP).shift.sdc
GTOP_INPUTS := $(GTOP_SDC) $(GTOP_HOOK) flow/settings/$(GRADE_TOP).tcl flow/settings/merlin_oit.tcl $(STAGE_SCRIPTS)
GTOP_BACKEND_INPUTS := $(GTOP_INPUTS) constraints/$(GRADE_TOP).shift.sdc \
  flow/settings/backend_$(GRADE_TOP).tcl flow/settings/backend_merlin_oit.tcl

.PHONY: synth-top-1ghz floorplan-top-1ghz gpl-top-1ghz spares-top-1ghz place-top-1ghz cts-top-1ghz grt-top-1ghz
.PHONY: route-top-1ghz finish-top-1ghz views-top-1ghz picture-top-1ghz picture-congestion-top-1ghz
.PHONY: picture-final-top-1ghz check-floorplan-slice-1ghz check-floorplan-top-1ghz

# Top synthesis of release 1.2's patched RTL at the grade's clock
$(GTOP_NETLIST): $(METAL_SOURCE)/.patched $(GTOP_SDC) $(SYNTH_SCRIPT)
	$(call synthesize,merlin_oit,$(METAL_TOP_RTL),$(GTOP_SDC),$(GTOP_BUILD)/synth,vt "$(GTOP_VT)" blackbox merlin_slice macros fakeram_256x128)

synth-top-1ghz: $(GTOP_NETLIST)

# Top outline and block placement, from the grade's slice outline and the
# floorplan settings of the grade's top
$(GTOP_BUILD)/outline.tcl: $(GSLICE_OUTLINE) $(GTOP_NETLIST) flow/settings/$(GRADE_TOP).tcl flow/floorplan.py
	@mkdir -p $(GTOP_BUILD)
	$(PYTHON) flow/floorplan.py top --outline $(GSLICE_OUTLINE) --netlist $(GTOP_NETLIST) --lef $(MACRO_LEF) \
	  --settings flow/settings/$(GRADE_TOP).tcl --out $@ --blocks $(GTOP_BUILD)/blocks.tcl

# Top stages
$(GTOP_BUILD)/01_floorplan.odb: $(GTOP_BUILD)/outline.tcl $(GTOP_NETLIST) $(GSLICE_ABSTRACT)/merlin_slice.lef \
    $(GTOP_INPUTS) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,$(GRADE_TOP),$@,$(GTOP_ENV) NETLIST=$(GTOP_NETLIST) BLOCKS_TCL=$(GTOP_BUILD)/blocks.tcl,flow/floorplan.tcl)

$(GTOP_BUILD)/02_gpl.odb: $(GTOP_BUILD)/01_floorplan.odb $(GPL_SCRIPTS)
	$(call run_stage,$(GRADE_TOP),$@,$(GTOP_ENV),flow/global_place.tcl)

$(GTOP_BUILD)/02_spares.plan.tcl: $(GTOP_BUILD)/02_gpl.odb flow/spares.py
	$(PYTHON) flow/spares.py --def $(GTOP_BUILD)/02_gpl.def --lef $(CELL_LEFS) $(MACRO_LEF) \
	  $(GSLICE_ABSTRACT)/merlin_slice.lef $(TOP_SPARE_OPTIONS) --out $@

$(GTOP_BUILD)/02_spares.odb: $(GTOP_BUILD)/02_spares.plan.tcl flow/spares.tcl
	$(call run_stage,$(GRADE_TOP),$@,$(GTOP_ENV) SPARE_PLAN=$<,flow/spares.tcl)

$(GTOP_BUILD)/03_place.odb: $(GTOP_BUILD)/02_spares.odb flow/place.tcl
	$(call run_stage,$(GRADE_TOP),$@,$(GTOP_ENV),flow/place.tcl)

$(GTOP_BUILD)/04_cts.odb: $(GTOP_BUILD)/03_place.odb $(GSLICE_LIBS) flow/cts.tcl $(GTOP_BACKEND_INPUTS)
	$(call run_stage,$(GRADE_TOP),$@,$(GTOP_BACKEND_ENV),flow/cts.tcl)

$(GTOP_BUILD)/05_grt.odb: $(GTOP_BUILD)/04_cts.odb flow/grt.tcl
	$(call run_stage,$(GRADE_TOP),$@,$(GTOP_BACKEND_ENV),flow/grt.tcl)

$(GTOP_BUILD)/06_route.odb: $(GTOP_BUILD)/05_grt.odb flow/route.tcl
	$(call run_stage,$(GRADE_TOP),$@,$(GTOP_BACKEND_ENV),flow/route.tcl)

$(GTOP_BUILD)/07_final.odb: $(GTOP_BUILD)/06_route.odb flow/finish.tcl
	$(call run_stage,$(GRADE_TOP),$@,$(GTOP_BACKEND_ENV),flow/finish.tcl)

$(GTOP_BUILD)/final/merlin_oit.gds: $(GTOP_BUILD)/07_final.odb $(GSLICE_BUILD)/final/merlin_slice.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(GTOP_BUILD)/final/merlin_oit.def --top merlin_oit --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(GSLICE_VIEWS)/merlin_slice.lef \
	  --gds $(CELL_GDS) $(GSLICE_BUILD)/final/merlin_slice.gds --black-box 'fakeram.*' --out $@

$(GTOP_VIEWS)/merlin_oit.lef: $(GTOP_BUILD)/07_final.odb flow/views.tcl
	$(call run_stage,$(GRADE_TOP),$(GTOP_BUILD)/views_SS.odb,$(GTOP_BACKEND_ENV) \
	  BLOCK_LIBS=$(GSLICE_VIEWS)/merlin_slice_slow.lib CORNER=SS WRITE_LEF=1,flow/views.tcl)
	$(call run_stage,$(GRADE_TOP),$(GTOP_BUILD)/views_FF.odb,$(GTOP_BACKEND_ENV) \
	  BLOCK_LIBS=$(GSLICE_VIEWS)/merlin_slice_fast.lib CORNER=FF,flow/views.tcl)
	$(call run_stage,$(GRADE_TOP),$(GTOP_BUILD)/views_TT.odb,$(GTOP_BACKEND_ENV) \
	  BLOCK_LIBS=$(GSLICE_VIEWS)/merlin_slice_typical.lib CORNER=TT,flow/views.tcl)

floorplan-top-1ghz: $(GTOP_BUILD)/01_floorplan.odb
gpl-top-1ghz: $(GTOP_BUILD)/02_gpl.odb
spares-top-1ghz: $(GTOP_BUILD)/02_spares.odb
place-top-1ghz: $(GTOP_BUILD)/03_place.odb
cts-top-1ghz: $(GTOP_BUILD)/04_cts.odb
grt-top-1ghz: $(GTOP_BUILD)/05_grt.odb
route-top-1ghz: $(GTOP_BUILD)/06_route.odb
finish-top-1ghz: $(GTOP_BUILD)/final/merlin_oit.gds
views-top-1ghz: $(GTOP_VIEWS)/merlin_oit.lef

# Pictures: the placed top, the congestion of its global route, the final
# layout
$(GTOP_BUILD)/layout.png: $(GTOP_BUILD)/03_place.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(GTOP_BUILD)/03_place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(GSLICE_ABSTRACT)/merlin_slice.lef --out $@

$(GTOP_BUILD)/reports/05_grt_gcells.txt: $(GTOP_BUILD)/05_grt.odb flow/congestion.tcl
	@echo "layout: gcells of 05_grt of $(GRADE_TOP)"
	@$(GTOP_ENV) STAGE=05_grt GCELLS=$@ $(PNR) flow/congestion.tcl > $(GTOP_BUILD)/logs/05_grt_gcells.log 2>&1; \
	  status=$$?; tail -n 2 $(GTOP_BUILD)/logs/05_grt_gcells.log; exit $$status

$(GTOP_BUILD)/reports/05_grt_congestion.png: $(GTOP_BUILD)/reports/05_grt_gcells.txt flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(GTOP_BUILD)/05_grt.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(GSLICE_VIEWS)/merlin_slice.lef \
	  --congestion $< --width 600 --out $@

picture-top-1ghz: $(GTOP_BUILD)/layout.png
picture-congestion-top-1ghz: $(GTOP_BUILD)/reports/05_grt_congestion.png

picture-final-top-1ghz: $(GTOP_BUILD)/07_final.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(GTOP_BUILD)/final/merlin_oit.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(GSLICE_VIEWS)/merlin_slice.lef --out $(GTOP_BUILD)/final/layout.png

# Floorplan checks of the grade's placed levels
check-floorplan-slice-1ghz: $(GSLICE_BUILD)/02_gpl.odb
	$(PYTHON) scripts/check_floorplan.py --slice-level $(GRADE_SLICE) --slice-def $(GSLICE_BUILD)/02_gpl.def

check-floorplan-top-1ghz: $(GTOP_BUILD)/02_gpl.odb
	$(PYTHON) scripts/check_floorplan.py --top-level $(GRADE_TOP) --top-def $(GTOP_BUILD)/02_gpl.def --top-outline $(GTOP_BUILD)/outline.tcl \
	  --lef $(MACRO_LEF) $(GSLICE_ABSTRACT)/merlin_slice.lef

# Slice bus pins that face a macro, in the 800 MHz grade's floorplan and
# in the grade's
.PHONY: bus-crossings-1ghz
bus-crossings-1ghz: $(TOP_BUILD)/outline.tcl $(GTOP_BUILD)/outline.tcl $(GSLICE_ABSTRACT)/merlin_slice.lef
	$(PYTHON) scripts/bus_crossings.py --blocks $(TOP_BUILD)/blocks.tcl --slice-lef $(SLICE_VIEWS)/merlin_slice.lef
	$(PYTHON) scripts/bus_crossings.py --blocks $(GTOP_BUILD)/blocks.tcl --slice-lef $(GSLICE_ABSTRACT)/merlin_slice.lef
