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
.PHONY: cts-top grt-top route-top finish-top views-top eco-top picture-final-top eco-selftest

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

# Repair a routed slice on its extracted parasitics, then finish it again.
# The margins and the guard that the plans aim above them are in ps.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
ECO_GUARD ?= 2
ECO_ROUNDS ?= 3
ECO_ENV := PYTHON=$(PYTHON) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_GUARD=$(ECO_GUARD) ECO_ROUNDS=$(ECO_ROUNDS)

eco-slice: $(SLICE_BUILD)/07_final.odb
	$(call run_stage,merlin_slice,$(SLICE_BUILD)/08_eco.odb,$(SLICE_BACKEND_ENV) $(ECO_ENV),flow/eco.tcl)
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
	$(call run_stage,merlin_oit,$(TOP_BUILD)/08_eco.odb,$(TOP_BACKEND_ENV) $(ECO_ENV),flow/eco.tcl)
	$(call run_stage,merlin_oit,$(TOP_BUILD)/07_final.odb,$(TOP_BACKEND_ENV) FROM_STAGE=08_eco,flow/finish.tcl)
	$(PYTHON) flow/gds.py --def $(TOP_BUILD)/final/merlin_oit.def --top merlin_oit --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(SLICE_VIEWS)/merlin_slice.lef \
	  --gds $(CELL_GDS) $(SLICE_BUILD)/final/merlin_slice.gds --black-box 'fakeram.*' --out $(TOP_BUILD)/final/merlin_oit.gds

# Self-test of the ECO planner on a small case. The plans must be the
# expected ones, the good result must be judged and checked as such, the bad
# one rejected and failed (status 1), and an unparsed report line must stop
# the planner (status 2).
ECO_CASE := tests/cases/eco
ECO_SELFTEST := build/eco_selftest
ECO_PLAN := $(PYTHON) flow/eco.py plan --level eco_case --def $(ECO_CASE)/before/design.def \
  --cells $(ECO_CASE)/cells.txt --dont-use '*xp*_ASAP7*' '*_ASAP7_75t_SL'
ECO_CHECK := $(PYTHON) flow/eco.py check --before $(ECO_CASE)/before --before-def $(ECO_CASE)/before/design.def \
  --plans $(foreach kind,limits setup hold,$(ECO_SELFTEST)/$(kind).json) --ignore-masters FILLER_ASAP7_75t_R

eco-selftest:
	@rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	@for kind in limits setup hold; do \
	  $(ECO_PLAN) --kind $$kind --reports $(ECO_CASE)/before --out $(ECO_SELFTEST)/$$kind.tcl \
	    > $(ECO_SELFTEST)/plan_$$kind.log || { echo "selftest: eco plan of $$kind FAIL"; exit 1; }; \
	  diff -u $(ECO_CASE)/expected/$$kind.tcl $(ECO_SELFTEST)/$$kind.tcl \
	    || { echo "selftest: eco plan of $$kind FAIL, not the expected one"; exit 1; }; \
	  echo "selftest: eco plan of $$kind as expected"; \
	done
	@for result in after bad; do \
	  $(PYTHON) flow/eco.py judge --kind setup --before $(ECO_CASE)/before --after $(ECO_CASE)/$$result \
	    > $(ECO_SELFTEST)/judge_$$result.log || { echo "selftest: eco judgement of $$result FAIL"; exit 1; }; \
	  tail -n 1 $(ECO_SELFTEST)/judge_$$result.log; \
	done
	@grep -q "judged accepted" $(ECO_SELFTEST)/judge_after.log \
	  || { echo "selftest: eco judgement FAIL, the good result was rejected"; exit 1; }
	@grep -q "judged rejected" $(ECO_SELFTEST)/judge_bad.log \
	  || { echo "selftest: eco judgement FAIL, the bad result was accepted"; exit 1; }
	@$(ECO_CHECK) --after $(ECO_CASE)/after --after-def $(ECO_CASE)/after/design.def > $(ECO_SELFTEST)/check_after.log \
	  || { echo "selftest: eco check FAIL on the good result"; exit 1; }
	@echo "selftest: eco check passed the good result"
	@status=0; $(ECO_CHECK) --after $(ECO_CASE)/bad --after-def $(ECO_CASE)/bad/design.def \
	  > $(ECO_SELFTEST)/check_bad.log || status=$$?; grep "FAIL" $(ECO_SELFTEST)/check_bad.log; \
	  if [ $$status -eq 1 ]; then echo "selftest: eco check failed the bad result as it should"; \
	  else echo "selftest: eco check FAIL, exit $$status where 1 was expected"; exit 1; fi
	@status=0; $(ECO_PLAN) --kind setup --reports $(ECO_CASE)/broken --out $(ECO_SELFTEST)/broken.tcl \
	  > $(ECO_SELFTEST)/plan_broken.log || status=$$?; cat $(ECO_SELFTEST)/plan_broken.log; \
	  if [ $$status -eq 2 ]; then echo "selftest: eco plan stopped on the unparsed line as it should"; \
	  else echo "selftest: eco plan FAIL, exit $$status where 2 was expected"; exit 1; fi

# Pictures of the final layouts
picture-final-slice: $(SLICE_BUILD)/07_final.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(SLICE_BUILD)/final/merlin_slice.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) --out $(SLICE_BUILD)/final/layout.png

picture-final-top: $(TOP_BUILD)/07_final.odb flow/picture.py
	$(PYTHON) flow/picture.py --openroad $(OPENROAD) --def $(TOP_BUILD)/final/merlin_oit.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(SLICE_VIEWS)/merlin_slice.lef --out $(TOP_BUILD)/final/layout.png

