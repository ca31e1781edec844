# Merlin-OIT build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# RTL by level
COMMON_RTL := rtl/merlin_pkg.sv rtl/merlin_clock_gate.sv rtl/merlin_sync.sv rtl/merlin_reset_sync.sv rtl/merlin_sram.sv
SLICE_RTL := rtl/merlin_pkg.sv rtl/merlin_clock_gate.sv $(sort $(wildcard rtl/slice_*.sv)) rtl/merlin_slice.sv
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/oit_*.sv)) rtl/merlin_slice.sv rtl/merlin_oit.sv

include tools/tools.mk
include flow/synth.mk
include flow/physical.mk
-include scripts/checks.mk

.PHONY: all test model-test bench model ci signoff-early clean

all: place-slice place-top

# Python reference model and its cases
model-test:
	$(PYTHON) -m pytest model -q -p no:cacheprovider

# Testbench on the RTL, every run
bench:
	bash tb/run_bench.sh

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Test command of continuous integration
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/merlin_slice build/merlin_oit build/tb build/signoff
