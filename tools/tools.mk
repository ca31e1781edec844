# Tools of the flow

# Thread counts
SYNTH_THREADS := 8
PNR_THREADS := 8
EQUIV_THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# The high effort gave the slice 5% fewer cells at the same placed slack,
# and the top 5% more, so each level has its own.
SYNTH_EFFORT_merlin_slice ?= high
SYNTH_EFFORT_merlin_oit ?= medium
export GATESYN_CACHE := $(CURDIR)/build/cache/liberty

# Layout, with OpenROAD's command line
PNR := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# The router's own options, by a build's settings
ROUTER_HOOK := tools/router_hook.tcl

# Simulation
SIM := poppy

# Equivalence
EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_BUDGET_S ?= 1800

# Synthesize one level
#   $(call synthesize,TOP,RTL FILES,SDC,OUTPUT FOLDER,MORE WORDS)
# The words after the SDC go to the script as name and value pairs (vt,
# blackbox, macros).
define synthesize
	@mkdir -p $(4) $(GATESYN_CACHE)
	set -o pipefail; $(SYNTH) $(SYNTH_SCRIPT) top $(1) rtl "$(2)" sdc $(3) out $(4) \
	  platform $(PLATFORM_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT_$(1)) $(5) \
	  2>&1 | tee $(4)/$(1).log
endef

# Prove a netlist equal to the RTL
#   $(call prove_equivalence,TOP,NETLIST,SYNTHESIS FOLDER,WORK FOLDER,RTL FILES)
define prove_equivalence
	PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  $(EQUIV_SCRIPT) $(1) $(2) $(3)/stages $(4) $(5)
endef
