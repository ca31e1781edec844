# Release 1.2: the merged flag, in metal only on the release 1.1 top
#
# The release 1.1 RTL, testbench and model stay as they are. The patch goes
# onto a copy in the ECO's build folder, from which the testbench and the
# resynthesis for equivalence run. The layout starts from the top's release
# 1.1 database, which must match its recorded checksums first.

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH := eco/merged_flag.patch
ECO_PLAN := $(ECO_BUILD)/plan.tcl
ECO_STAGE_SCRIPTS := eco/settings.tcl flow/load.tcl flow/settings/backend_merlin_oit.tcl
ECO_TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_ENV := $(TOP_BACKEND_ENV) BLOCK_LEFS=$(SLICE_VIEWS)/merlin_slice.lef ECO_BUILD=$(ECO_BUILD) ECO_PLAN=$(ECO_PLAN)
ECO_FROZEN := signoff/merlin_oit_eco.toml

.PHONY: eco-source eco-bench eco-synth eco-start eco-plan eco-route eco-finish eco-masks eco-top

# Patched copy of the sources: RTL, testbench, model and cases
$(ECO_SOURCE)/.patched: $(ECO_PATCH) $(TOP_RTL) $(wildcard tb/*.sv tb/*.sh tb/models/*.sv model/*.py) \
  designs/merlin_oit.json
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model designs tests $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SOURCE)/.patched

# Testbench runs on the patched copy
eco-bench: $(ECO_SOURCE)/.patched
	cd $(ECO_SOURCE) && BENCH_BUILD=../tb bash tb/run_bench.sh

# Resynthesis of the patched RTL, which equivalence compares the layout with
$(ECO_BUILD)/synth/merlin_oit.v: $(ECO_SOURCE)/.patched constraints/merlin_oit.func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,merlin_oit,$(ECO_TOP_RTL),constraints/merlin_oit.func.sdc,$(ECO_BUILD)/synth,vt "$(TOP_VT)" blackbox merlin_slice macros fakeram_256x128)

eco-synth: $(ECO_BUILD)/synth/merlin_oit.v

# The start: release 1.1's top and slice, as recorded
$(ECO_BUILD)/start.ok: $(TOP_BUILD)/final/merlin_oit.gds $(SLICE_BUILD)/final/merlin_slice.gds views/masks.sha256
	@mkdir -p $(ECO_BUILD)
	grep -E ' $(TOP_BUILD)/final/| $(SLICE_BUILD)/final/' views/masks.sha256 | sha256sum --check --strict
	@echo "eco: the top and slice match release 1.1's checksums"
	touch $@

eco-start: $(ECO_BUILD)/start.ok

# Plan of the spare connections. Its top layer is ECO_TOP_LAYER of
# eco/settings.tcl.
$(ECO_PLAN): $(ECO_BUILD)/start.ok eco/plan.py
	$(PYTHON) eco/plan.py --netlist $(TOP_BUILD)/final/merlin_oit.v --def $(TOP_BUILD)/final/merlin_oit.def \
	  --spares $(TOP_BUILD)/02_spares.plan.tcl --liberty-dir $(PLATFORM_DIR)/lib/NLDM --lef $(CELL_LEFS) \
	  --top-layer 5 --out $@ --record $(ECO_BUILD)/plan.json

eco-plan: $(ECO_PLAN)

# Connections on the released database, then the changed nets routed in a
# scratch session and their wires put into the connected DEF
$(ECO_BUILD)/08_connect.def: $(ECO_PLAN) eco/connect.tcl $(ECO_STAGE_SCRIPTS)
	$(call run_stage,merlin_oit,$@,$(ECO_ENV) START_ODB=$(TOP_BUILD)/07_final.odb,eco/connect.tcl)

$(ECO_BUILD)/08_route.def: $(ECO_BUILD)/08_connect.def eco/route.tcl
	@mkdir -p $(ECO_BUILD)/reports
	$(call run_stage,merlin_oit,$@,$(ECO_ENV),eco/route.tcl)

$(ECO_BUILD)/08_splice.def: $(ECO_BUILD)/08_route.def eco/splice.py
	$(PYTHON) eco/splice.py --connected $(ECO_BUILD)/08_connect.def --routed $(ECO_BUILD)/08_route.def \
	  --plan $(ECO_PLAN) --out $@

$(ECO_BUILD)/08_eco.odb: $(ECO_BUILD)/08_splice.def eco/load.tcl
	$(call run_stage,merlin_oit,$@,$(ECO_ENV) RESULTS=$(ECO_BUILD),eco/load.tcl)

eco-route: $(ECO_BUILD)/08_eco.odb

# Finish as release 1.1 did: checks, final views, extraction and drop
$(ECO_BUILD)/07_final.odb: $(ECO_BUILD)/08_eco.odb flow/finish.tcl
	$(call run_stage,merlin_oit,$@,$(ECO_ENV) RESULTS=$(ECO_BUILD) FROM_STAGE=08_eco,flow/finish.tcl)

$(ECO_BUILD)/final/merlin_oit.gds: $(ECO_BUILD)/07_final.odb $(SLICE_BUILD)/final/merlin_slice.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(ECO_BUILD)/final/merlin_oit.def --top merlin_oit --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(SLICE_VIEWS)/merlin_slice.lef \
	  --gds $(CELL_GDS) $(SLICE_BUILD)/final/merlin_slice.gds --black-box 'fakeram.*' --out $@

eco-finish: $(ECO_BUILD)/final/merlin_oit.gds

# Layers that differ from release 1.1's GDS: metal and via layers only, and
# the list that the frozen table names
$(ECO_BUILD)/layers.txt: $(ECO_BUILD)/final/merlin_oit.gds eco/layers.py $(ECO_FROZEN)
	$(PYTHON) eco/layers.py --before $(TOP_BUILD)/final/merlin_oit.gds --after $< --lyt $(LYT) \
	  --expected $(ECO_FROZEN) --out $@

eco-masks: $(ECO_BUILD)/layers.txt

eco-top: eco-masks eco-synth

# Own checks of the changed top: the final netlist, parasitics and DEF of
# the ECO, the patched testbench for power and the patched RTL for the
# reset check, each in a folder of its own. Ten spare gates and the flop are
# used, and the two revision partners count apart.
ECO_SPARES_USED := 10
ECO_CHECK_VARS := TOP_FINAL=$(ECO_BUILD)/final/merlin_oit.v TOP_SPEF=$(ECO_BUILD)/final/merlin_oit.spef \
  TOP_DEF=$(ECO_BUILD)/final/merlin_oit.def TOP_SPARE_BASE=$(TOP_BUILD)/final/merlin_oit.def \
  TOP_SPARES_USED=$(ECO_SPARES_USED) SOURCE_DIR=$(ECO_SOURCE) POWER_BUILD=$(ECO_BUILD)/power \
  XCHECK_BUILD=$(ECO_BUILD)/xcheck SCAN_BUILD=$(ECO_BUILD)/scan FLAT_BUILD=$(ECO_BUILD)/flat \
  SLEW_BUILD=$(ECO_BUILD)/clock_slew

.PHONY: eco-own-checks

eco-own-checks: $(ECO_SOURCE)/.patched $(ECO_BUILD)/final/merlin_oit.gds
	status=0; \
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) check-vt check-gating check-xprop check-scan check-flat-timing \
	  check-clock-slew check-power-ratio check-spares || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	exit $$status

# Views of the changed top: the LEF from the slow session, then one timing
# view for each corner, each in a session of its own
$(ECO_BUILD)/views/merlin_oit.lef: $(ECO_BUILD)/07_final.odb flow/views.tcl
	$(call run_stage,merlin_oit,$(ECO_BUILD)/views_SS.odb,$(ECO_ENV) RESULTS=$(ECO_BUILD) \
	  BLOCK_LIBS=$(SLICE_VIEWS)/merlin_slice_slow.lib CORNER=SS WRITE_LEF=1,flow/views.tcl)
	$(call run_stage,merlin_oit,$(ECO_BUILD)/views_FF.odb,$(ECO_ENV) RESULTS=$(ECO_BUILD) \
	  BLOCK_LIBS=$(SLICE_VIEWS)/merlin_slice_fast.lib CORNER=FF,flow/views.tcl)
	$(call run_stage,merlin_oit,$(ECO_BUILD)/views_TT.odb,$(ECO_ENV) RESULTS=$(ECO_BUILD) \
	  BLOCK_LIBS=$(SLICE_VIEWS)/merlin_slice_typical.lib CORNER=TT,flow/views.tcl)

$(foreach corner,slow fast typical,$(ECO_BUILD)/views/merlin_oit_$(corner).lib): $(ECO_BUILD)/views/merlin_oit.lef

.PHONY: eco-views
eco-views: $(ECO_BUILD)/views/merlin_oit.lef

# Netlist, parasitics and DEF come out of the finishing stage with its database
$(ECO_BUILD)/final/merlin_oit.v $(ECO_BUILD)/final/merlin_oit.spef $(ECO_BUILD)/final/merlin_oit.def: \
    $(ECO_BUILD)/07_final.odb ;
