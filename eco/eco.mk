# Release 1.2: the merged flag, set by tile, in metal only on the release
# 1.1 top
#
# The release 1.1 RTL, testbench and model stay as they are. The patches go
# onto a copy in the ECO's build folder, in order, from which the testbench
# and the resynthesis for equivalence run. The layout starts from the top's release
# 1.1 database, which must match its recorded checksums first.

METAL_BUILD := build/eco
METAL_SOURCE := $(METAL_BUILD)/src
METAL_PATCHES := eco/merged_flag.patch eco/merged_by_tile.patch
METAL_PLAN := $(METAL_BUILD)/plan.tcl
METAL_STAGE_SCRIPTS := eco/settings.tcl flow/load.tcl flow/settings/backend_merlin_oit.tcl
METAL_TOP_RTL := $(addprefix $(METAL_SOURCE)/,$(TOP_RTL))
METAL_ENV := $(TOP_BACKEND_ENV) BLOCK_LEFS=$(SLICE_VIEWS)/merlin_slice.lef ECO_BUILD=$(METAL_BUILD) ECO_PLAN=$(METAL_PLAN)
METAL_FROZEN := signoff/merlin_oit_eco.toml

.PHONY: eco-source eco-bench eco-synth eco-start eco-plan eco-route eco-finish eco-masks eco-metal

# Patched copy of the sources: RTL, testbench, model and cases
$(METAL_SOURCE)/.patched: $(METAL_PATCHES) $(TOP_RTL) $(wildcard tb/*.sv tb/*.sh tb/models/*.sv model/*.py) \
  designs/merlin_oit.json
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb model designs tests $(METAL_SOURCE)/
	for patch_file in $(METAL_PATCHES); do \
	  patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	touch $@

eco-source: $(METAL_SOURCE)/.patched

# Testbench runs on the patched copy
eco-bench: $(METAL_SOURCE)/.patched
	cd $(METAL_SOURCE) && BENCH_BUILD=../tb bash tb/run_bench.sh

# Resynthesis of the patched RTL, which equivalence compares the layout with
$(METAL_BUILD)/synth/merlin_oit.v: $(METAL_SOURCE)/.patched constraints/merlin_oit.func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,merlin_oit,$(METAL_TOP_RTL),constraints/merlin_oit.func.sdc,$(METAL_BUILD)/synth,vt "$(TOP_VT)" blackbox merlin_slice macros fakeram_256x128)

eco-synth: $(METAL_BUILD)/synth/merlin_oit.v

# The start: release 1.1's top and slice, as recorded
$(METAL_BUILD)/start.ok: $(TOP_BUILD)/final/merlin_oit.gds $(SLICE_BUILD)/final/merlin_slice.gds views/masks.sha256
	@mkdir -p $(METAL_BUILD)
	grep -E ' $(TOP_BUILD)/final/| $(SLICE_BUILD)/final/' views/masks.sha256 | sha256sum --check --strict
	@echo "eco: the top and slice match release 1.1's checksums"
	touch $@

eco-start: $(METAL_BUILD)/start.ok

# Plan of the spare connections. Its top layer is ECO_TOP_LAYER of
# eco/settings.tcl.
$(METAL_PLAN): $(METAL_BUILD)/start.ok eco/plan.py
	$(PYTHON) eco/plan.py --netlist $(TOP_BUILD)/final/merlin_oit.v --def $(TOP_BUILD)/final/merlin_oit.def \
	  --spares $(TOP_BUILD)/02_spares.plan.tcl --liberty-dir $(PLATFORM_DIR)/lib/NLDM --lef $(CELL_LEFS) \
	  --top-layer 5 --out $@ --record $(METAL_BUILD)/plan.json

eco-plan: $(METAL_PLAN)

# Connections on the released database, then the changed nets routed in a
# scratch session and their wires put into the connected DEF
$(METAL_BUILD)/08_connect.def: $(METAL_PLAN) eco/connect.tcl $(METAL_STAGE_SCRIPTS)
	$(call run_stage,merlin_oit,$@,$(METAL_ENV) START_ODB=$(TOP_BUILD)/07_final.odb,eco/connect.tcl)

$(METAL_BUILD)/08_route.def: $(METAL_BUILD)/08_connect.def eco/route.tcl
	@mkdir -p $(METAL_BUILD)/reports
	$(call run_stage,merlin_oit,$@,$(METAL_ENV),eco/route.tcl)

$(METAL_BUILD)/08_splice.def: $(METAL_BUILD)/08_route.def eco/splice.py
	$(PYTHON) eco/splice.py --connected $(METAL_BUILD)/08_connect.def --routed $(METAL_BUILD)/08_route.def \
	  --plan $(METAL_PLAN) --out $@

$(METAL_BUILD)/08_eco.odb: $(METAL_BUILD)/08_splice.def eco/load.tcl
	$(call run_stage,merlin_oit,$@,$(METAL_ENV) RESULTS=$(METAL_BUILD),eco/load.tcl)

eco-route: $(METAL_BUILD)/08_eco.odb

# Finish as release 1.1 did: checks, final views, extraction and drop
$(METAL_BUILD)/07_final.odb: $(METAL_BUILD)/08_eco.odb flow/finish.tcl
	$(call run_stage,merlin_oit,$@,$(METAL_ENV) RESULTS=$(METAL_BUILD) FROM_STAGE=08_eco,flow/finish.tcl)

$(METAL_BUILD)/final/merlin_oit.gds: $(METAL_BUILD)/07_final.odb $(SLICE_BUILD)/final/merlin_slice.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(METAL_BUILD)/final/merlin_oit.def --top merlin_oit --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(SLICE_VIEWS)/merlin_slice.lef \
	  --gds $(CELL_GDS) $(SLICE_BUILD)/final/merlin_slice.gds --black-box 'fakeram.*' --out $@

eco-finish: $(METAL_BUILD)/final/merlin_oit.gds

# Layers that differ from release 1.1's GDS: metal and via layers only, and
# the list that the frozen table names
$(METAL_BUILD)/layers.txt: $(METAL_BUILD)/final/merlin_oit.gds eco/layers.py $(METAL_FROZEN)
	$(PYTHON) eco/layers.py --before $(TOP_BUILD)/final/merlin_oit.gds --after $< --lyt $(LYT) \
	  --expected $(METAL_FROZEN) --out $@

eco-masks: $(METAL_BUILD)/layers.txt

eco-metal: eco-masks eco-synth

# Own checks of the changed top: the final netlist, parasitics and DEF of
# the ECO, the patched testbench for power and the patched RTL for the
# reset check, each in a folder of its own. Four flops, 20 gates and nine
# buffers of the spares are used, and the two revision partners count
# apart.
METAL_SPARES_USED := 33
METAL_CHECK_VARS := TOP_FINAL=$(METAL_BUILD)/final/merlin_oit.v TOP_SPEF=$(METAL_BUILD)/final/merlin_oit.spef \
  TOP_DEF=$(METAL_BUILD)/final/merlin_oit.def TOP_SPARE_BASE=$(TOP_BUILD)/final/merlin_oit.def \
  TOP_SPARES_USED=$(METAL_SPARES_USED) SOURCE_DIR=$(METAL_SOURCE) POWER_BUILD=$(METAL_BUILD)/power \
  XCHECK_BUILD=$(METAL_BUILD)/xcheck SCAN_BUILD=$(METAL_BUILD)/scan FLAT_BUILD=$(METAL_BUILD)/flat \
  SLEW_BUILD=$(METAL_BUILD)/clock_slew TOP_GDS=$(METAL_BUILD)/final/merlin_oit.gds \
  CUT_REPORT=$(METAL_BUILD)/cut_spacing.tsv

.PHONY: eco-own-checks

eco-own-checks: $(METAL_SOURCE)/.patched $(METAL_BUILD)/final/merlin_oit.gds
	status=0; \
	$(MAKE) --no-print-directory -k $(METAL_CHECK_VARS) check-vt check-gating check-xprop check-scan check-flat-timing \
	  check-clock-slew check-power-ratio check-spares check-cuts || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	exit $$status

# Views of the changed top: the LEF from the slow session, then one timing
# view for each corner, each in a session of its own
$(METAL_BUILD)/views/merlin_oit.lef: $(METAL_BUILD)/07_final.odb flow/views.tcl
	$(call run_stage,merlin_oit,$(METAL_BUILD)/views_SS.odb,$(METAL_ENV) RESULTS=$(METAL_BUILD) \
	  BLOCK_LIBS=$(SLICE_VIEWS)/merlin_slice_slow.lib CORNER=SS WRITE_LEF=1,flow/views.tcl)
	$(call run_stage,merlin_oit,$(METAL_BUILD)/views_FF.odb,$(METAL_ENV) RESULTS=$(METAL_BUILD) \
	  BLOCK_LIBS=$(SLICE_VIEWS)/merlin_slice_fast.lib CORNER=FF,flow/views.tcl)
	$(call run_stage,merlin_oit,$(METAL_BUILD)/views_TT.odb,$(METAL_ENV) RESULTS=$(METAL_BUILD) \
	  BLOCK_LIBS=$(SLICE_VIEWS)/merlin_slice_typical.lib CORNER=TT,flow/views.tcl)

$(foreach corner,slow fast typical,$(METAL_BUILD)/views/merlin_oit_$(corner).lib): $(METAL_BUILD)/views/merlin_oit.lef

.PHONY: eco-views
eco-views: $(METAL_BUILD)/views/merlin_oit.lef

# Netlist, parasitics and DEF come out of the finishing stage with its database
$(METAL_BUILD)/final/merlin_oit.v $(METAL_BUILD)/final/merlin_oit.spef $(METAL_BUILD)/final/merlin_oit.def: \
    $(METAL_BUILD)/07_final.odb ;

# The layer comparison must pass a change on M2 alone and fail the same
# change with a cell moved
LAYER_CASE := tests/cases/layers

.PHONY: selftest-layers
selftest-layers:
	$(PYTHON) eco/layers.py --before $(LAYER_CASE)/before.gds --after $(LAYER_CASE)/metal.gds --lyt $(LYT) \
	  --expected $(LAYER_CASE)/frozen.toml --out build/layers_selftest_metal.txt
	@$(call expect_miss,$(PYTHON) eco/layers.py --before $(LAYER_CASE)/before.gds --after $(LAYER_CASE)/moved.gds \
	  --lyt $(LYT) --expected $(LAYER_CASE)/frozen.toml --out build/layers_selftest_moved.txt)
include eco/picture.mk
