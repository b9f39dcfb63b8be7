BTB_TOOLS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# TOOLS
# gatesyn synthesizes, and laypnr runs every step of the stock flow in place
# of openroad (flow/config.mk takes it as OPENROAD_EXE).
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
export ROUTER_EXE = $(LAYPNR)

# UNMATCHED CONSTRAINTS
# Both tools only warn of a constraint that matches nothing (gatesyn SDC-002,
# laypnr STA-0366 and its kin), so the flow searches their logs and stops.
unmatched_in_synthesis = ! grep -H 'SDC-002' $(1)
unmatched_in_router = ! grep -HE '\[WARNING STA-[0-9]+\] .*not found' $(1)

# SYNTHESIS
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC) $(BTB_TOOLS)/synth.tcl
	mkdir -p $(SYNTH_DIR)
	env DESIGN_NAME=btb PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(DONT_USE)' RTL_FILES='$(RTL_FILES)' SDC_FILE=$(SDC) \
	  $(GATESYN) $(BTB_TOOLS)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E 'FLOW-04[0-2]|OUT-012' $(SYNTH_DIR)/synth.log || true
	$(call unmatched_in_synthesis,$(SYNTH_DIR)/synth.log) || { rm -f $@; exit 1; }
