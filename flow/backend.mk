# Back-end stages of the slice and the top, from placement to views

PNR_HOOK ?=
LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_LIBS := $(foreach corner,slow fast typical,$(SLICE_VIEWS)/merlin_slice_$(corner).lib)
TOP_VIEWS := $(TOP_BUILD)/views
TOP_LIBS := $(foreach corner,slow fast typical,$(TOP_VIEWS)/merlin_oit_$(corner).lib)

SLICE_BACKEND_ENV := $(SLICE_ENV) PNR_HOOK=$(PNR_HOOK) SHIFT_SDC=constraints/merlin_slice.shift.sdc
TOP_BACKEND_ENV := $(TOP_ENV) PNR_HOOK=$(PNR_HOOK) SLICE_VIEWS=$(SLICE_VIEWS) \
  SHIFT_SDC=constraints/merlin_oit.shift.sdc

SLICE_BACKEND_INPUTS := $(SLICE_SDC) constraints/merlin_slice.shift.sdc flow/settings/merlin_slice.tcl \
  flow/settings/backend_merlin_slice.tcl $(STAGE_SCRIPTS)
TOP_BACKEND_INPUTS := $(TOP_SDC) constraints/merlin_oit.shift.sdc flow/settings/merlin_oit.tcl \
  flow/settings/backend_merlin_oit.tcl $(STAGE_SCRIPTS)

.PHONY: cts-slice grt-slice route-slice finish-slice views-slice eco-slice picture-final-slice
.PHONY: cts-top grt-top route-top finish-top views-top eco-top picture-final-top

# Slice stages
$(SLICE_BUILD)/04_cts.odb: $(SLICE_BUILD)/03_place.odb flow/cts.tcl $(SLICE_BACKEND_INPUTS)
	$(call run_stage,merlin_slice,$@,$(SLICE_BACKEND_ENV),flow/cts.tcl)

$(SLICE_BUILD)/05_grt.odb: $(SLICE_BUILD)/04_cts.odb flow/grt.tcl
	$(call run_stage,merlin_slice,$@,$(SLICE_BACKEND_ENV),flow/grt.tcl)

$(SLICE_BUILD)/06_route.odb: $(SLICE_BUILD)/05_grt.odb flow/route.tcl
	$(call run_stage,merlin_slice,$@,$(SLICE_BACKEND_ENV),flow/route.tcl)

$(SLICE_BUILD)/07_final.odb: $(SLICE_BUILD)/06_route.odb flow/finish.tcl
	$(call run_stage,merlin_slice,$@,$(SLICE_BACKEND_ENV),flow/finish.tcl)

$(SLICE_BUILD)/final/merlin_slice.gds: $(SLICE_BUILD)/07_final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(SLICE_BUILD)/final/merlin_slice.def --top merlin_slice --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --out $@

# Slice views: the LEF from the slow session, then one timing view for each
# corner, each in a session of its own
$(SLICE_VIEWS)/merlin_slice.lef: $(SLICE_BUILD)/07_final.odb flow/views.tcl
	$(call run_stage,merlin_slice,$(SLICE_BUILD)/views_SS.odb,$(SLICE_BACKEND_ENV) CORNER=SS WRITE_LEF=1,flow/views.tcl)
	$(call run_stage,merlin_slice,$(SLICE_BUILD)/views_FF.odb,$(SLICE_BACKEND_ENV) CORNER=FF,flow/views.tcl)
	$(call run_stage,merlin_slice,$(SLICE_BUILD)/views_TT.odb,$(SLICE_BACKEND_ENV) CORNER=TT,flow/views.tcl)

$(SLICE_LIBS): $(SLICE_VIEWS)/merlin_slice.lef

cts-slice: $(SLICE_BUILD)/04_cts.odb
grt-slice: $(SLICE_BUILD)/05_grt.odb
route-slice: $(SLICE_BUILD)/06_route.odb
finish-slice: $(SLICE_BUILD)/final/merlin_slice.gds
views-slice: $(SLICE_VIEWS)/merlin_slice.lef

# Repair a routed slice on its extracted parasitics, then finish it again
eco-slice: $(SLICE_BUILD)/07_final.odb
	$(call run_stage,merlin_slice,$(SLICE_BUILD)/08_eco.odb,$(SLICE_BACKEND_ENV),flow/eco.tcl)
	$(call run_stage,merlin_slice,$(SLICE_BUILD)/07_final.odb,$(SLICE_BACKEND_ENV) FROM_STAGE=08_eco,flow/finish.tcl)
	$(PYTHON) flow/gds.py --def $(SLICE_BUILD)/final/merlin_slice.def --top merlin_slice --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --out $(SLICE_BUILD)/final/merlin_slice.gds

# Top stages, with the routed slice's views
$(TOP_BUILD)/04_cts.odb: $(TOP_BUILD)/03_place.odb $(SLICE_LIBS) flow/cts.tcl $(TOP_BACKEND_INPUTS)
	$(call run_stage,merlin_oit,$@,$(TOP_BACKEND_ENV),flow/cts.tcl)

$(TOP_BUILD)/05_grt.odb: $(TOP_BUILD)/04_cts.odb flow/grt.tcl
	$(call run_stage,merlin_oit,$@,$(TOP_BACKEND_ENV),flow/grt.tcl)

$(TOP_BUILD)/06_route.odb: $(TOP_BUILD)/05_grt.odb flow/route.tcl
	$(call run_stage,merlin_oit,$@,$(TOP_BACKEND_ENV),flow/route.tcl)

$(TOP_BUILD)/07_final.odb: $(TOP_BUILD)/06_route.odb flow/finish.tcl
	$(call run_stage,merlin_oit,$@,$(TOP_BACKEND_ENV),flow/finish.tcl)

# The layer store macros have no layout in the platform and stay black
# boxes.
$(TOP_BUILD)/final/merlin_oit.gds: $(TOP_BUILD)/07_final.odb $(SLICE_BUILD)/final/merlin_slice.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(TOP_BUILD)/final/merlin_oit.def --top merlin_oit --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(SLICE_VIEWS)/merlin_slice.lef \
	  --gds $(CELL_GDS) $(SLICE_BUILD)/final/merlin_slice.gds --black-box 'fakeram.*' --out $@

$(TOP_VIEWS)/merlin_oit.lef: $(TOP_BUILD)/07_final.odb flow/views.tcl
	$(call run_stage,merlin_oit,$(TOP_BUILD)/views_SS.odb,$(TOP_BACKEND_ENV) \
	  BLOCK_LIBS=$(SLICE_VIEWS)/merlin_slice_slow.lib CORNER=SS WRITE_LEF=1,flow/views.tcl)
	$(call run_stage,merlin_oit,$(TOP_BUILD)/views_FF.odb,$(TOP_BACKEND_ENV) \
	  BLOCK_LIBS=$(SLICE_VIEWS)/merlin_slice_fast.lib CORNER=FF,flow/views.tcl)
	$(call run_stage,merlin_oit,$(TOP_BUILD)/views_TT.odb,$(TOP_BACKEND_ENV) \
	  BLOCK_LIBS=$(SLICE_VIEWS)/merlin_slice_typical.lib CORNER=TT,flow/views.tcl)

$(TOP_LIBS): $(TOP_VIEWS)/merlin_oit.lef

cts-top: $(TOP_BUILD)/04_cts.odb
grt-top: $(TOP_BUILD)/05_grt.odb
route-top: $(TOP_BUILD)/06_route.odb
finish-top: $(TOP_BUILD)/final/merlin_oit.gds
views-top: $(TOP_VIEWS)/merlin_oit.lef

eco-top: $(TOP_BUILD)/07_final.odb
	$(call run_stage,merlin_oit,$(TOP_BUILD)/08_eco.odb,$(TOP_BACKEND_ENV),flow/eco.tcl)
	$(call run_stage,merlin_oit,$(TOP_BUILD)/07_final.odb,$(TOP_BACKEND_ENV) FROM_STAGE=08_eco,flow/finish.tcl)
	$(PYTHON) flow/gds.py --def $(TOP_BUILD)/final/merlin_oit.def --top merlin_oit --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(SLICE_VIEWS)/merlin_slice.lef \
	  --gds $(CELL_GDS) $(SLICE_BUILD)/final/merlin_slice.gds --black-box 'fakeram.*' --out $(TOP_BUILD)/final/merlin_oit.gds

# Pictures of the final layouts
picture-final-slice: $(SLICE_BUILD)/07_final.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(SLICE_BUILD)/final/merlin_slice.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) --out $(SLICE_BUILD)/final/layout.png

picture-final-top: $(TOP_BUILD)/07_final.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(TOP_BUILD)/final/merlin_oit.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(SLICE_VIEWS)/merlin_slice.lef --out $(TOP_BUILD)/final/layout.png

