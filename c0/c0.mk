# SPEED GRADE C0
# C0 is revision B0's function at 937.5 ps, built afresh from synthesis in
# the same outline and with the same pins. Its RTL is B0's with the timing
# patch in c0/timing.patch, and its bench is B0's, unchanged.
C0_DIR = build/c0
C0_RTL_FILES = $(addprefix $(C0_DIR)/,$(RTL_FILES))
C0_RESULTS = $(FLOW_WORK)/results/asap7/btb/c0
C0_REPORTS = $(FLOW_WORK)/reports/asap7/btb/c0
C0_CORES ?= 4

C0_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=c0 \
  LAYOUT_CONFIG=$(BTB_ROOT)/flow/config_c0.mk SYNTH_DIR=$(C0_DIR)/synth \
  RTL_FILES='$(C0_RTL_FILES)' NUM_CORES=$(C0_CORES) speed_grade=c0

.PHONY: c0-rtl c0-lint c0-bench c0-function c0-synth c0-floorplan c0-place c0-cts c0-grt c0-route c0-final \
  c0-equivalence c0-rtl-equivalence c0-picture

# RTL AND BENCH
c0-rtl: $(C0_DIR)/rtl/patched

$(C0_DIR)/rtl/patched: $(B0_DIR)/rtl/patched c0/timing.patch
	rm -rf $(C0_DIR)/rtl $(C0_DIR)/tb
	mkdir -p $(C0_DIR)
	cp -r $(B0_DIR)/rtl $(B0_DIR)/tb $(C0_DIR)/
	rm -f $(C0_DIR)/rtl/patched
	if [ -s c0/timing.patch ]; then patch -s -p1 -d $(C0_DIR) < c0/timing.patch; fi
	touch $@

c0-lint: $(C0_DIR)/rtl/patched
	verilator --lint-only -Wall --top-module btb macros/fakeram7_256x34.v macros/fakeregfile_32x46.v \
	  tb/ICGx1_ASAP7_75t_L.sv $(C0_RTL_FILES)

c0-bench: $(C0_DIR)/rtl/patched
	$(SIGNOFF) run signoff/btb_c0.toml --only lock,design,bench --out $(SIGNOFF_OUT)/c0-bench

c0-function: $(C0_DIR)/rtl/patched
	$(SIGNOFF) run signoff/btb_c0.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/c0-function

# LAYOUT
# Each step is the A0 flow's, run under the c0 flow variant.
c0-synth: $(C0_DIR)/rtl/patched
	$(C0_FLOW) synth

c0-floorplan c0-place c0-cts c0-grt c0-route c0-final c0-picture: c0-%: $(C0_DIR)/rtl/patched
	$(C0_FLOW) $*

$(C0_RESULTS)/6_final.gds: $(C0_DIR)/rtl/patched
	$(C0_FLOW) final

# EQUIVALENCE
# The final netlist against C0's RTL, as for the ECO revisions
c0-equivalence: $(C0_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -f flow/flow.mk equivalence -o $(PLACED_DEF) EQUIV_NETLIST=$(C0_RESULTS)/6_final.v \
	  SYNTH_DIR=$(C0_DIR)/synth EQUIV_DIR=$(C0_DIR)/equiv RTL_FILES='$(C0_RTL_FILES)' NUM_CORES=$(ECO_CORES)
