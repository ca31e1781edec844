# Synthesis and equivalence targets
#
# The Makefile may set SLICE_RTL and TOP_RTL before it includes this file,
# with rtl/merlin_pkg.sv first. The top reads merlin_slice.sv for its ports
# alone, since the slice is hardened on its own.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SLICE_RTL ?= rtl/merlin_pkg.sv \
  $(filter-out rtl/merlin_pkg.sv rtl/merlin_oit.sv rtl/merlin_slice.sv,$(wildcard rtl/merlin_*.sv)) \
  $(wildcard rtl/slice_*.sv) rtl/merlin_slice.sv
TOP_RTL ?= rtl/merlin_pkg.sv \
  $(filter-out rtl/merlin_pkg.sv rtl/merlin_oit.sv rtl/merlin_slice.sv,$(wildcard rtl/merlin_*.sv)) \
  $(wildcard rtl/oit_*.sv) rtl/merlin_slice.sv rtl/merlin_oit.sv

# Threshold voltages, LVT and RVT unless timing needs SLVT
SLICE_VT ?= LVT RVT
TOP_VT ?= LVT RVT

SLICE_SYNTH := build/merlin_slice/synth
TOP_SYNTH := build/merlin_oit/synth

# Slice after global placement and scan stitching, whose netlist
# equivalence proves
SLICE_PLACED_DB ?= build/merlin_slice/02_gpl.odb
SLICE_PLACED_NETLIST ?= $(SLICE_PLACED_DB:.odb=.v)

.PHONY: synth-slice synth-top equiv-slice

synth-slice: $(SLICE_SYNTH)/merlin_slice.v
synth-top: $(TOP_SYNTH)/merlin_oit.v

$(SLICE_SYNTH)/merlin_slice.v: $(SLICE_RTL) constraints/merlin_slice.func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,merlin_slice,$(SLICE_RTL),constraints/merlin_slice.func.sdc,$(SLICE_SYNTH),vt "$(SLICE_VT)")

$(TOP_SYNTH)/merlin_oit.v: $(TOP_RTL) constraints/merlin_oit.func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,merlin_oit,$(TOP_RTL),constraints/merlin_oit.func.sdc,$(TOP_SYNTH),vt "$(TOP_VT)" blackbox merlin_slice macros fakeram_256x128)

equiv-slice: $(SLICE_PLACED_DB) | $(SLICE_SYNTH)/merlin_slice.v
	$(call prove_equivalence,merlin_slice,$(SLICE_PLACED_NETLIST),$(SLICE_SYNTH),build/merlin_slice/equiv,$(SLICE_RTL))
