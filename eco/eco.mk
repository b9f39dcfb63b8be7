ECO1_DIR ?= build/eco1
ECO1_PATCH = eco/eco1.patch
ECO1_RTL_FILES = $(addprefix $(ECO1_DIR)/,$(RTL_FILES))
ECO1_NETLIST = $(ECO1_DIR)/synth/btb.v
ECO1_TRIAL = $(ECO1_DIR)/trial
ECO1_CORES ?= 4

include tools/eco.mk

.PHONY: eco1-rtl b0-rtl eco1-lint b0-lint eco1-synth eco1-trial eco1-equivalence

# PATCHED RTL AND BENCH
# The frozen RTL and bench stay as they are. Each ECO patch is applied to a
# copy: ECO 1 to A0's, and ECO 2 to ECO 1's, which gives revision B0.
B0_DIR ?= build/b0
ECO2_PATCH = eco/eco2.patch
B0_RTL_FILES = $(addprefix $(B0_DIR)/,$(RTL_FILES))
B0_NETLIST = $(B0_DIR)/synth/btb.v

eco1-rtl: $(ECO1_DIR)/rtl/patched

$(ECO1_DIR)/rtl/patched: $(RTL_FILES) $(wildcard tb/*.sv) $(ECO1_PATCH)
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	patch -s -p1 -d $(ECO1_DIR) < $(ECO1_PATCH)
	touch $@

b0-rtl: $(B0_DIR)/rtl/patched

$(B0_DIR)/rtl/patched: $(ECO1_DIR)/rtl/patched $(ECO2_PATCH)
	rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb
	mkdir -p $(B0_DIR)
	cp -r $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(B0_DIR)/
	patch -s -p1 -d $(B0_DIR) < $(ECO2_PATCH)
	touch $@

eco1-lint: $(ECO1_DIR)/rtl/patched
	verilator --lint-only -Wall --top-module btb macros/fakeram7_256x34.v macros/fakeregfile_32x46.v \
	  tb/ICGx1_ASAP7_75t_L.sv $(ECO1_RTL_FILES)

b0-lint: $(B0_DIR)/rtl/patched
	verilator --lint-only -Wall --top-module btb macros/fakeram7_256x34.v macros/fakeregfile_32x46.v \
	  tb/ICGx1_ASAP7_75t_L.sv $(B0_RTL_FILES)

# SYNTHESIS
eco1-synth: $(ECO1_NETLIST)

# The flow's own make file alone runs it, so that its netlist rule is the only one.
$(ECO1_NETLIST): $(ECO1_DIR)/rtl/patched
	$(MAKE) --no-print-directory -f flow/flow.mk synth SYNTH_DIR=$(ECO1_DIR)/synth RTL_FILES='$(ECO1_RTL_FILES)' \
	  NUM_CORES=$(ECO1_CORES)

# GATE-LEVEL PATCH
# The placed A0 netlist is patched towards the new synthesis, reusing what
# it can, and checked against the new netlist by simulation.
ECO1_LIBS = $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
ECO1_PATCHED = $(ECO1_TRIAL)/btb_patched.v

$(ECO1_PATCHED): $(ECO1_NETLIST) $(FLOW_RESULTS)/3_place.odb scripts/eco_patch.py
	mkdir -p $(ECO1_TRIAL)
	cp $(FLOW_RESULTS)/3_place.odb $(ECO1_TRIAL)/a0_place.odb
	cp $(FLOW_RESULTS)/3_place.v $(ECO1_TRIAL)/a0_place.v
	python3 scripts/eco_patch.py --old $(ECO1_TRIAL)/a0_place.v --new $(ECO1_NETLIST) \
	  --liberty $(ECO1_LIBS) --out $@ --report $(ECO1_TRIAL)/patch.txt --width 16384

# TRIAL ON THE PLACED DATABASE
# The placed A0 database is copied first, so that a flow run in build/flow
# can go on beside the trial.
eco1-trial: $(ECO1_PATCHED) flow/eco1_trial.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC) A0_ODB=$(ECO1_TRIAL)/a0_place.odb \
	  ECO_NETLIST=$(ECO1_PATCHED) ECO_NETLIST_TCL=$(ECO_NETLIST_TCL) TRIAL_DIR=$(ECO1_TRIAL) \
	  DONT_USE='$(DONT_USE)' NUM_CORES=$(ECO1_CORES) $(ROUTER_EXE) -exit flow/eco1_trial.tcl > $(ECO1_TRIAL)/trial.log 2>&1 \
	  || { tail -20 $(ECO1_TRIAL)/trial.log; exit 1; }
	cat $(ECO1_TRIAL)/summary.txt

# EQUIVALENCE
# The flow's own check proves the netlist that the trial leaves equal to the
# patched RTL. Its placement is taken as it stands.
eco1-equivalence: $(ECO1_TRIAL)/3_place.def
	$(MAKE) --no-print-directory -f flow/flow.mk equivalence -o $(ECO1_TRIAL)/3_place.def \
	  FLOW_RESULTS=$(ECO1_TRIAL) SYNTH_DIR=$(ECO1_DIR)/synth EQUIV_DIR=$(ECO1_DIR)/equiv \
	  RTL_FILES='$(ECO1_RTL_FILES)' NUM_CORES=$(ECO1_CORES)
