# The low-power build of the 800 MHz grade
#
# Release 1.2's design at 800 MHz, built from settings, outlines and
# constraints of its own into folders of its own, with the changes that
# recover power. The layout stages run with LEVEL, the design's name, and
# SETTINGS, the build level's settings. The slice's RTL is rtl/ with the
# build's patch; the top's is release 1.2's patched copy. The slice keeps
# release 1.1's outline, and the top's outline and pins follow from it as in
# the 800 MHz grade.

LP_SLICE := merlin_slice_lp
LP_TOP := merlin_oit_lp

# The attempts of the run record "Low-power build" stand in the settings:
# 1 places the top anew without the repeaters against crosstalk, 2 adds
# power-priced placement and repair at both levels, 3 adds the slice's RTL
# patch, and 4, the build, takes the slice of 3 and, in place of a new top,
# release 1.2's routed top with its repair buffers taken out and repaired
# (flow/recover.tcl), which keeps its port paths and clock trees.
# LP_ATTEMPT=1, 2 or 3 rebuilds an earlier one into folders of its own.
LP_ATTEMPT ?= 4
LP_FOLDER := $(if $(filter 4,$(LP_ATTEMPT)),,_attempt$(LP_ATTEMPT))
LSLICE_BUILD := build/$(LP_SLICE)$(LP_FOLDER)
LTOP_BUILD := build/$(LP_TOP)$(LP_FOLDER)
LSLICE_SDC := constraints/$(LP_SLICE).func.sdc
LTOP_SDC := constraints/$(LP_TOP).func.sdc
LSLICE_OUTLINE := flow/settings/$(LP_SLICE).outline.tcl
LSLICE_NETLIST := $(LSLICE_BUILD)/synth/merlin_slice.v
LTOP_NETLIST := $(LTOP_BUILD)/synth/merlin_oit.v
LSLICE_ABSTRACT := $(LSLICE_BUILD)/abstract
LSLICE_VIEWS := $(LSLICE_BUILD)/views
LSLICE_LIBS := $(foreach corner,slow fast typical,$(LSLICE_VIEWS)/merlin_slice_$(corner).lib)
LTOP_VIEWS := $(LTOP_BUILD)/views

# The slice's RTL: release 1.2's sources with the build's patch of clock
# gates that follow the data (lowpower/data_gates.patch). The top's RTL is
# release 1.2's patched copy, which the build's patch leaves alone.
LP_SOURCE_DIR := build/lp/src
LP_PATCH := lowpower/data_gates.patch
LSLICE_RTL := $(if $(filter 3 4,$(LP_ATTEMPT)),$(addprefix $(LP_SOURCE_DIR)/,$(SLICE_RTL)),$(SLICE_RTL))

.PHONY: lp-source lp-bench

$(LP_SOURCE_DIR)/.patched: $(METAL_SOURCE)/.patched $(LP_PATCH)
	rm -rf $(LP_SOURCE_DIR)
	mkdir -p $(LP_SOURCE_DIR)
	cp -r $(addprefix $(METAL_SOURCE)/,rtl tb model designs tests) $(LP_SOURCE_DIR)/
	patch -d $(LP_SOURCE_DIR) -p1 --no-backup-if-mismatch < $(LP_PATCH)
	touch $@

lp-source: $(LP_SOURCE_DIR)/.patched

# Release 1.2's testbench on the build's RTL
lp-bench: $(LP_SOURCE_DIR)/.patched
	cd $(LP_SOURCE_DIR) && BENCH_BUILD=../tb bash tb/run_bench.sh

# LVT and RVT alone, as released
LSLICE_VT ?= LVT RVT
LTOP_VT ?= LVT RVT

# Options of the router that the build takes, from the tools' hook
LP_HOOK ?= $(ROUTER_HOOK)

LSLICE_ENV := LEVEL=merlin_slice SETTINGS=$(LP_SLICE) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(LSLICE_BUILD) \
  THREADS=$(PNR_THREADS) SDC=$(LSLICE_SDC) PNR_HOOK=$(LP_HOOK) LP_ATTEMPT=$(LP_ATTEMPT)
LSLICE_BACKEND_ENV := $(LSLICE_ENV) SHIFT_SDC=constraints/$(LP_SLICE).shift.sdc
LSLICE_INPUTS := $(LSLICE_SDC) $(LSLICE_OUTLINE) $(LP_HOOK) flow/settings/$(LP_SLICE).tcl flow/settings/merlin_slice.tcl \
  $(STAGE_SCRIPTS)
LSLICE_BACKEND_INPUTS := $(LSLICE_INPUTS) constraints/$(LP_SLICE).shift.sdc \
  flow/settings/backend_$(LP_SLICE).tcl flow/settings/backend_merlin_slice.tcl

.PHONY: synth-slice-lp floorplan-slice-lp gpl-slice-lp spares-slice-lp
.PHONY: place-slice-lp abstract-slice-lp cts-slice-lp grt-slice-lp route-slice-lp ports-slice-lp finish-slice-lp
.PHONY: views-slice-lp picture-final-slice-lp

# Slice synthesis of the build's RTL
$(LSLICE_NETLIST): $(if $(filter 3 4,$(LP_ATTEMPT)),$(LP_SOURCE_DIR)/.patched,$(SLICE_RTL)) $(LSLICE_SDC) $(SYNTH_SCRIPT)
	$(call synthesize,merlin_slice,$(LSLICE_RTL),$(LSLICE_SDC),$(LSLICE_BUILD)/synth,vt "$(LSLICE_VT)")

synth-slice-lp: $(LSLICE_NETLIST)

# Slice stages
$(LSLICE_BUILD)/01_floorplan.odb: $(LSLICE_NETLIST) $(LSLICE_INPUTS) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,$(LP_SLICE),$@,$(LSLICE_ENV) NETLIST=$(LSLICE_NETLIST),flow/floorplan.tcl)

$(LSLICE_BUILD)/02_gpl.odb: $(LSLICE_BUILD)/01_floorplan.odb $(GPL_SCRIPTS)
	$(call run_stage,$(LP_SLICE),$@,$(LSLICE_ENV),flow/global_place.tcl)

$(LSLICE_BUILD)/02_spares.plan.tcl: $(LSLICE_BUILD)/02_gpl.odb flow/spares.py
	$(PYTHON) flow/spares.py --def $(LSLICE_BUILD)/02_gpl.def --lef $(CELL_LEFS) $(SLICE_SPARE_OPTIONS) --out $@

$(LSLICE_BUILD)/02_spares.odb: $(LSLICE_BUILD)/02_spares.plan.tcl flow/spares.tcl
	$(call run_stage,$(LP_SLICE),$@,$(LSLICE_ENV) SPARE_PLAN=$<,flow/spares.tcl)

$(LSLICE_BUILD)/03_place.odb: $(LSLICE_BUILD)/02_spares.odb flow/place.tcl
	$(call run_stage,$(LP_SLICE),$@,$(LSLICE_ENV),flow/place.tcl)

$(LSLICE_ABSTRACT)/merlin_slice.lef: $(LSLICE_BUILD)/03_place.odb flow/abstract.tcl
	$(call run_stage,$(LP_SLICE),$(LSLICE_BUILD)/04_abstract_SS.odb,$(LSLICE_ENV) CORNER=SS WRITE_LEF=1,flow/abstract.tcl)
	$(call run_stage,$(LP_SLICE),$(LSLICE_BUILD)/04_abstract_FF.odb,$(LSLICE_ENV) CORNER=FF,flow/abstract.tcl)

$(LSLICE_BUILD)/04_cts.odb: $(LSLICE_BUILD)/03_place.odb flow/cts.tcl $(LSLICE_BACKEND_INPUTS)
	$(call run_stage,$(LP_SLICE),$@,$(LSLICE_BACKEND_ENV),flow/cts.tcl)

$(LSLICE_BUILD)/05_grt.odb: $(LSLICE_BUILD)/04_cts.odb flow/grt.tcl
	$(call run_stage,$(LP_SLICE),$@,$(LSLICE_BACKEND_ENV),flow/grt.tcl)

$(LSLICE_BUILD)/06_route.odb: $(LSLICE_BUILD)/05_grt.odb flow/route.tcl
	$(call run_stage,$(LP_SLICE),$@,$(LSLICE_BACKEND_ENV),flow/route.tcl)

ifeq ($(LP_ATTEMPT),4)
# The build's slice: its scan ports held to release 1.2's slice, whose arcs
# are read from its final netlist and parasitics at SS and FF
LSLICE_PORTS := $(LSLICE_BUILD)/release_ports
LSLICE_PORT_ENV := LEVEL=merlin_slice SETTINGS=$(LP_SLICE) PLATFORM_DIR=$(PLATFORM_DIR) \
  PORT_SDC=constraints/$(LP_SLICE).ports.sdc NETLIST=$(SLICE_BUILD)/final/merlin_slice.v \
  SPEF=$(SLICE_BUILD)/final/merlin_slice.spef

$(LSLICE_PORTS)/SS.tsv $(LSLICE_PORTS)/FF.tsv: $(LSLICE_PORTS)/%.tsv: $(SLICE_BUILD)/final/merlin_slice.spef \
    flow/port_arcs.tcl constraints/$(LP_SLICE).ports.sdc flow/settings/backend_$(LP_SLICE).tcl
	@mkdir -p $(@D)
	$(LSLICE_PORT_ENV) CORNER=$* PORT_ARCS=$@ $(PNR) flow/port_arcs.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -n 5 $(@:.tsv=.log); rm -f $@; exit 2; }
	@tail -n 1 $(@:.tsv=.log)

$(LSLICE_BUILD)/06_ports.odb: $(LSLICE_BUILD)/06_route.odb $(LSLICE_PORTS)/SS.tsv $(LSLICE_PORTS)/FF.tsv \
    flow/port_match.tcl flow/port_arcs.tcl constraints/$(LP_SLICE).ports.sdc
	$(call run_stage,$(LP_SLICE),$@,$(LSLICE_BACKEND_ENV) MATCH_FROM=06_route MATCH_STAGE=06_ports MATCH_SPEF=$(LSLICE_BUILD)/06_route.spef \
	  PORT_SDC=constraints/$(LP_SLICE).ports.sdc MATCH_REFERENCE="SS $(LSLICE_PORTS)/SS.tsv FF $(LSLICE_PORTS)/FF.tsv",flow/port_match.tcl)

$(LSLICE_BUILD)/07_final.odb: $(LSLICE_BUILD)/06_ports.odb flow/finish.tcl
	$(call run_stage,$(LP_SLICE),$@,$(LSLICE_BACKEND_ENV) FROM_STAGE=06_ports,flow/finish.tcl)
else
$(LSLICE_BUILD)/07_final.odb: $(LSLICE_BUILD)/06_route.odb flow/finish.tcl
	$(call run_stage,$(LP_SLICE),$@,$(LSLICE_BACKEND_ENV),flow/finish.tcl)
endif

$(LSLICE_BUILD)/final/merlin_slice.gds: $(LSLICE_BUILD)/07_final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(LSLICE_BUILD)/final/merlin_slice.def --top merlin_slice --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --out $@

$(LSLICE_VIEWS)/merlin_slice.lef: $(LSLICE_BUILD)/07_final.odb flow/views.tcl
	$(call run_stage,$(LP_SLICE),$(LSLICE_BUILD)/views_SS.odb,$(LSLICE_BACKEND_ENV) CORNER=SS WRITE_LEF=1,flow/views.tcl)
	$(call run_stage,$(LP_SLICE),$(LSLICE_BUILD)/views_FF.odb,$(LSLICE_BACKEND_ENV) CORNER=FF,flow/views.tcl)
	$(call run_stage,$(LP_SLICE),$(LSLICE_BUILD)/views_TT.odb,$(LSLICE_BACKEND_ENV) CORNER=TT,flow/views.tcl)

$(LSLICE_LIBS): $(LSLICE_VIEWS)/merlin_slice.lef

floorplan-slice-lp: $(LSLICE_BUILD)/01_floorplan.odb
gpl-slice-lp: $(LSLICE_BUILD)/02_gpl.odb
spares-slice-lp: $(LSLICE_BUILD)/02_spares.odb
place-slice-lp: $(LSLICE_BUILD)/03_place.odb
abstract-slice-lp: $(LSLICE_ABSTRACT)/merlin_slice.lef
cts-slice-lp: $(LSLICE_BUILD)/04_cts.odb
grt-slice-lp: $(LSLICE_BUILD)/05_grt.odb
route-slice-lp: $(LSLICE_BUILD)/06_route.odb
ports-slice-lp: $(LSLICE_BUILD)/06_ports.odb
finish-slice-lp: $(LSLICE_BUILD)/final/merlin_slice.gds
views-slice-lp: $(LSLICE_VIEWS)/merlin_slice.lef

picture-final-slice-lp: $(LSLICE_BUILD)/07_final.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(LSLICE_BUILD)/final/merlin_slice.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) --out $(LSLICE_BUILD)/final/layout.png

# Top

LTOP_ENV := LEVEL=merlin_oit SETTINGS=$(LP_TOP) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(LTOP_BUILD) \
  THREADS=$(PNR_THREADS) SDC=$(LTOP_SDC) BLOCK_LEFS=$(LSLICE_ABSTRACT)/merlin_slice.lef \
  BLOCK_LIBS=$(LSLICE_ABSTRACT)/merlin_slice_SS.lib OUTLINE_TCL=$(LTOP_BUILD)/outline.tcl PNR_HOOK=$(LP_HOOK) \
  LP_ATTEMPT=$(LP_ATTEMPT)
LTOP_BACKEND_ENV := $(LTOP_ENV) SLICE_VIEWS=$(LSLICE_VIEWS) \
  SHIFT_SDC=constraints/$(LP_TOP).shift.sdc
LTOP_INPUTS := $(LTOP_SDC) $(LP_HOOK) flow/settings/$(LP_TOP).tcl flow/settings/merlin_oit.tcl $(STAGE_SCRIPTS)
LTOP_BACKEND_INPUTS := $(LTOP_INPUTS) constraints/$(LP_TOP).shift.sdc \
  flow/settings/backend_$(LP_TOP).tcl flow/settings/backend_merlin_oit.tcl

.PHONY: synth-top-lp floorplan-top-lp gpl-top-lp spares-top-lp place-top-lp cts-top-lp grt-top-lp
.PHONY: recover-top-lp ports-top-lp trim-top-lp cuts-top-lp route-top-lp finish-top-lp views-top-lp picture-top-lp picture-congestion-top-lp
.PHONY: picture-final-top-lp picture-cuts-top-lp check-floorplan-slice-lp check-floorplan-top-lp

# Top synthesis of release 1.2's patched RTL
$(LTOP_NETLIST): $(METAL_SOURCE)/.patched $(LTOP_SDC) $(SYNTH_SCRIPT)
	$(call synthesize,merlin_oit,$(METAL_TOP_RTL),$(LTOP_SDC),$(LTOP_BUILD)/synth,vt "$(LTOP_VT)" blackbox merlin_slice macros fakeram_256x128)

synth-top-lp: $(LTOP_NETLIST)

# Top outline and block placement, from the build's slice outline and the
# floorplan settings of the build's top
$(LTOP_BUILD)/outline.tcl: $(LSLICE_OUTLINE) $(LTOP_NETLIST) flow/settings/$(LP_TOP).tcl flow/floorplan.py
	@mkdir -p $(LTOP_BUILD)
	$(PYTHON) flow/floorplan.py top --outline $(LSLICE_OUTLINE) --netlist $(LTOP_NETLIST) --lef $(MACRO_LEF) \
	  --settings flow/settings/$(LP_TOP).tcl --out $@ --blocks $(LTOP_BUILD)/blocks.tcl

# Top stages
$(LTOP_BUILD)/01_floorplan.odb: $(LTOP_BUILD)/outline.tcl $(LTOP_NETLIST) $(LSLICE_ABSTRACT)/merlin_slice.lef \
    $(LTOP_INPUTS) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,$(LP_TOP),$@,$(LTOP_ENV) NETLIST=$(LTOP_NETLIST) BLOCKS_TCL=$(LTOP_BUILD)/blocks.tcl,flow/floorplan.tcl)

$(LTOP_BUILD)/02_gpl.odb: $(LTOP_BUILD)/01_floorplan.odb $(GPL_SCRIPTS)
	$(call run_stage,$(LP_TOP),$@,$(LTOP_ENV),flow/global_place.tcl)

$(LTOP_BUILD)/02_spares.plan.tcl: $(LTOP_BUILD)/02_gpl.odb flow/spares.py
	$(PYTHON) flow/spares.py --def $(LTOP_BUILD)/02_gpl.def --lef $(CELL_LEFS) $(MACRO_LEF) \
	  $(LSLICE_ABSTRACT)/merlin_slice.lef $(TOP_SPARE_OPTIONS) --out $@

$(LTOP_BUILD)/02_spares.odb: $(LTOP_BUILD)/02_spares.plan.tcl flow/spares.tcl
	$(call run_stage,$(LP_TOP),$@,$(LTOP_ENV) SPARE_PLAN=$<,flow/spares.tcl)

$(LTOP_BUILD)/03_place.odb: $(LTOP_BUILD)/02_spares.odb flow/place.tcl
	$(call run_stage,$(LP_TOP),$@,$(LTOP_ENV),flow/place.tcl)

$(LTOP_BUILD)/04_cts.odb: $(LTOP_BUILD)/03_place.odb $(LSLICE_LIBS) flow/cts.tcl $(LTOP_BACKEND_INPUTS)
	$(call run_stage,$(LP_TOP),$@,$(LTOP_BACKEND_ENV),flow/cts.tcl)

$(LTOP_BUILD)/05_grt.odb: $(LTOP_BUILD)/04_cts.odb flow/grt.tcl
	$(call run_stage,$(LP_TOP),$@,$(LTOP_BACKEND_ENV),flow/grt.tcl)

$(LTOP_BUILD)/06_route.odb: $(LTOP_BUILD)/05_grt.odb flow/route.tcl
	$(call run_stage,$(LP_TOP),$@,$(LTOP_BACKEND_ENV),flow/route.tcl)

ifeq ($(LP_ATTEMPT),4)
# The build's top: release 1.2's routed top, as make eco-metal builds it and
# its checksums record, with the buffers of RECOVER_BUFFERS taken out off
# its port paths and clock trees, repaired against the build's slice and
# routed again where nets changed
$(LTOP_BUILD)/08_recover.odb: $(METAL_BUILD)/07_final.odb $(METAL_BUILD)/final/merlin_oit.gds $(LTOP_BUILD)/outline.tcl \
    $(LSLICE_LIBS) flow/recover.tcl flow/neighbours.py $(LTOP_BACKEND_INPUTS)
	grep -E ' $(METAL_BUILD)/final/' views/masks.sha256 | sha256sum --check --strict
	$(call run_stage,$(LP_TOP),$@,$(LTOP_BACKEND_ENV) START_ODB=$(METAL_BUILD)/07_final.odb \
	  START_SPEF=$(METAL_BUILD)/final/merlin_oit.spef START_DEF=$(METAL_BUILD)/final/merlin_oit.def \
	  TECH_LEF=$(TECH_LEF) PYTHON=$(PYTHON),flow/recover.tcl)

# Its ports then held to release 1.2's top, whose arcs are read from its
# final netlist and parasitics with release 1.2's slice views, at SS and FF
LTOP_PORTS := $(LTOP_BUILD)/release_ports
corner_view = $(if $(filter SS,$(1)),slow,fast)

# The release's arcs of the scan ports (SS.tsv, FF.tsv) and of the
# functional ports (trim_SS.tsv, trim_FF.tsv), one file a corner
release_arcs_corner = $(patsubst trim_%,%,$(1))
$(addprefix $(LTOP_PORTS)/,SS.tsv FF.tsv trim_SS.tsv trim_FF.tsv): $(LTOP_PORTS)/%.tsv: $(METAL_BUILD)/final/merlin_oit.spef \
    $(SLICE_VIEWS)/merlin_slice.lef flow/port_arcs.tcl constraints/$(LP_TOP).ports.sdc flow/settings/backend_$(LP_TOP).tcl
	@mkdir -p $(@D)
	LEVEL=merlin_oit SETTINGS=$(LP_TOP) PLATFORM_DIR=$(PLATFORM_DIR) PORT_SDC=constraints/$(LP_TOP).ports.sdc \
	  NETLIST=$(METAL_BUILD)/final/merlin_oit.v SPEF=$(METAL_BUILD)/final/merlin_oit.spef \
	  PORT_LIST=$(if $(filter trim_%,$*),TRIM_PORTS,MATCH_PORTS) CORNER=$(call release_arcs_corner,$*) PORT_ARCS=$@ \
	  MACRO_LIBS="$(SRAM_LIB) $(SLICE_VIEWS)/merlin_slice_$(call corner_view,$(call release_arcs_corner,$*)).lib" \
	  $(PNR) flow/port_arcs.tcl > $(@:.tsv=.log) 2>&1 || { tail -n 5 $(@:.tsv=.log); rm -f $@; exit 2; }
	@tail -n 1 $(@:.tsv=.log)

$(LTOP_BUILD)/08_ports.odb: $(LTOP_BUILD)/08_recover.odb $(LTOP_PORTS)/SS.tsv $(LTOP_PORTS)/FF.tsv \
    flow/port_match.tcl flow/port_arcs.tcl constraints/$(LP_TOP).ports.sdc
	$(call run_stage,$(LP_TOP),$@,$(LTOP_BACKEND_ENV) MATCH_FROM=08_recover MATCH_STAGE=08_ports \
	  MATCH_SPEF=$(LTOP_BUILD)/08_recover.spef PORT_SDC=constraints/$(LP_TOP).ports.sdc \
	  MATCH_REFERENCE="SS $(LTOP_PORTS)/SS.tsv FF $(LTOP_PORTS)/FF.tsv",flow/port_match.tcl)

# The functional ports' arcs then trimmed to release 1.2's by threshold
# flavour swaps (flow/port_trim.tcl)
$(LTOP_BUILD)/08_trim.odb: $(LTOP_BUILD)/08_ports.odb $(LTOP_PORTS)/trim_SS.tsv $(LTOP_PORTS)/trim_FF.tsv \
    flow/port_trim.tcl flow/port_arcs.tcl constraints/$(LP_TOP).ports.sdc
	$(call run_stage,$(LP_TOP),$@,$(LTOP_BACKEND_ENV) TRIM_FROM=08_ports TRIM_STAGE=08_trim \
	  TRIM_SPEF=$(LTOP_BUILD)/08_ports.spef PORT_SDC=constraints/$(LP_TOP).ports.sdc \
	  TRIM_REFERENCE="SS $(LTOP_PORTS)/trim_SS.tsv FF $(LTOP_PORTS)/trim_FF.tsv",flow/port_trim.tcl)

# The slice's cuts within 0.2 um of its outline, which its abstract does
# not carry: those of V4 and V5, onto its M5 pins from the top's M4 and M6
LSLICE_CUTS := $(LSLICE_BUILD)/final/merlin_slice.cuts.tsv
$(LSLICE_CUTS): $(LSLICE_BUILD)/final/merlin_slice.gds flow/slice_cuts.py
	$(PYTHON) flow/slice_cuts.py --gds $< --layers V4,V5 --margin-um 0.2 --out $@

# The top's cuts then kept clear of them (flow/cut_clear.tcl)
$(LTOP_BUILD)/08_cuts.odb: $(LTOP_BUILD)/08_trim.odb $(LSLICE_CUTS) flow/cut_clear.tcl
	$(call run_stage,$(LP_TOP),$@,$(LTOP_BACKEND_ENV) CUT_FROM=08_trim CUT_STAGE=08_cuts \
	  CUT_BLOCK_CUTS=$(LSLICE_CUTS),flow/cut_clear.tcl)

$(LTOP_BUILD)/07_final.odb: $(LTOP_BUILD)/08_cuts.odb flow/finish.tcl
	$(call run_stage,$(LP_TOP),$@,$(LTOP_BACKEND_ENV) FROM_STAGE=08_cuts,flow/finish.tcl)
else
$(LTOP_BUILD)/07_final.odb: $(LTOP_BUILD)/06_route.odb flow/finish.tcl
	$(call run_stage,$(LP_TOP),$@,$(LTOP_BACKEND_ENV),flow/finish.tcl)
endif

$(LTOP_BUILD)/final/merlin_oit.gds: $(LTOP_BUILD)/07_final.odb $(LSLICE_BUILD)/final/merlin_slice.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(LTOP_BUILD)/final/merlin_oit.def --top merlin_oit --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(LSLICE_VIEWS)/merlin_slice.lef \
	  --gds $(CELL_GDS) $(LSLICE_BUILD)/final/merlin_slice.gds --black-box 'fakeram.*' --out $@

$(LTOP_VIEWS)/merlin_oit.lef: $(LTOP_BUILD)/07_final.odb flow/views.tcl
	$(call run_stage,$(LP_TOP),$(LTOP_BUILD)/views_SS.odb,$(LTOP_BACKEND_ENV) \
	  BLOCK_LIBS=$(LSLICE_VIEWS)/merlin_slice_slow.lib CORNER=SS WRITE_LEF=1,flow/views.tcl)
	$(call run_stage,$(LP_TOP),$(LTOP_BUILD)/views_FF.odb,$(LTOP_BACKEND_ENV) \
	  BLOCK_LIBS=$(LSLICE_VIEWS)/merlin_slice_fast.lib CORNER=FF,flow/views.tcl)
	$(call run_stage,$(LP_TOP),$(LTOP_BUILD)/views_TT.odb,$(LTOP_BACKEND_ENV) \
	  BLOCK_LIBS=$(LSLICE_VIEWS)/merlin_slice_typical.lib CORNER=TT,flow/views.tcl)

recover-top-lp: $(LTOP_BUILD)/08_recover.odb
ports-top-lp: $(LTOP_BUILD)/08_ports.odb
trim-top-lp: $(LTOP_BUILD)/08_trim.odb
cuts-top-lp: $(LTOP_BUILD)/08_cuts.odb
floorplan-top-lp: $(LTOP_BUILD)/01_floorplan.odb
gpl-top-lp: $(LTOP_BUILD)/02_gpl.odb
spares-top-lp: $(LTOP_BUILD)/02_spares.odb
place-top-lp: $(LTOP_BUILD)/03_place.odb
cts-top-lp: $(LTOP_BUILD)/04_cts.odb
grt-top-lp: $(LTOP_BUILD)/05_grt.odb
route-top-lp: $(LTOP_BUILD)/06_route.odb
finish-top-lp: $(LTOP_BUILD)/final/merlin_oit.gds
views-top-lp: $(LTOP_VIEWS)/merlin_oit.lef

# Pictures: the placed top, the congestion of its global route, the final
# layout
$(LTOP_BUILD)/layout.png: $(LTOP_BUILD)/03_place.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(LTOP_BUILD)/03_place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(LSLICE_ABSTRACT)/merlin_slice.lef --out $@

$(LTOP_BUILD)/reports/05_grt_gcells.txt: $(LTOP_BUILD)/05_grt.odb flow/congestion.tcl
	@echo "layout: gcells of 05_grt of $(LP_TOP)"
	@$(LTOP_ENV) STAGE=05_grt GCELLS=$@ $(PNR) flow/congestion.tcl > $(LTOP_BUILD)/logs/05_grt_gcells.log 2>&1; \
	  status=$$?; tail -n 2 $(LTOP_BUILD)/logs/05_grt_gcells.log; exit $$status

$(LTOP_BUILD)/reports/05_grt_congestion.png: $(LTOP_BUILD)/reports/05_grt_gcells.txt flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(LTOP_BUILD)/05_grt.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(LSLICE_VIEWS)/merlin_slice.lef \
	  --congestion $< --width 600 --out $@

# A window of the final GDS at slice 0's evict_data[139] pin, where the cut
# stage moved the top's V5 off the pin (run record "Cut clearance at the
# slice pins")
$(LTOP_BUILD)/cut_clearance.png: $(LTOP_BUILD)/final/merlin_oit.gds flow/cut_picture.py
	$(PYTHON) flow/cut_picture.py --gds $< --window 67.4 195.85 68.3 196.45 --out $@

picture-cuts-top-lp: $(LTOP_BUILD)/cut_clearance.png
picture-top-lp: $(LTOP_BUILD)/layout.png
picture-congestion-top-lp: $(LTOP_BUILD)/reports/05_grt_congestion.png

picture-final-top-lp: $(LTOP_BUILD)/07_final.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(LTOP_BUILD)/final/merlin_oit.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(LSLICE_VIEWS)/merlin_slice.lef --out $(LTOP_BUILD)/final/layout.png

# Floorplan checks of the build's placed levels
check-floorplan-slice-lp: $(LSLICE_BUILD)/02_gpl.odb
	$(PYTHON) scripts/check_floorplan.py --slice-level $(LP_SLICE) --slice-def $(LSLICE_BUILD)/02_gpl.def

check-floorplan-top-lp: $(LTOP_BUILD)/02_gpl.odb
	$(PYTHON) scripts/check_floorplan.py --top-level $(LP_TOP) --top-def $(LTOP_BUILD)/02_gpl.def --top-outline $(LTOP_BUILD)/outline.tcl \
	  --lef $(MACRO_LEF) $(LSLICE_ABSTRACT)/merlin_slice.lef
