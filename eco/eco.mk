ECO_CORES ?= 4
ECO_LIBS = $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

include tools/eco.mk

# REVISIONS
# ECO 1 is made on the routed A0 database, and ECO 2 on the routed ECO 1
# database, which gives revision B0. Each has its own copy of the RTL and
# bench with its patch applied, its own synthesis and its own flow variant.
ECO1_DIR = build/eco1
B0_DIR = build/b0
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/btb/eco1
B0_RESULTS = $(FLOW_WORK)/results/asap7/btb/b0
ECO1_RTL_FILES = $(addprefix $(ECO1_DIR)/,$(RTL_FILES))
B0_RTL_FILES = $(addprefix $(B0_DIR)/,$(RTL_FILES))

# Anchors: each new flop is linked into the scan chain behind the anchor of
# its module and takes the anchor's clock leaf net. Each anchor sits inside
# its chain and on the clock of the flops that follow it.
ECO1_ANCHORS = u_select=u_select.s3_meta_q[89] u_update=u_update.u3_first_tag_q[6]
B0_ANCHORS = u_apb=u_apb.ctrl_q[1] u_core_regs=u_core_regs.u_sync_allocate_enable.stage2_q

.PHONY: eco1-rtl b0-rtl eco1-lint b0-lint eco1-bench b0-bench eco1-function b0-function eco1-synth b0-synth \
  eco1 b0 eco1-final b0-final eco1-equivalence b0-equivalence

# PATCHED RTL AND BENCH
# The frozen RTL and bench stay as they are. Each patch is applied to a copy.
eco1-rtl: $(ECO1_DIR)/rtl/patched
b0-rtl: $(B0_DIR)/rtl/patched

$(ECO1_DIR)/rtl/patched: $(RTL_FILES) $(wildcard tb/*.sv) eco/eco1.patch
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	patch -s -p1 -d $(ECO1_DIR) < eco/eco1.patch
	touch $@

$(B0_DIR)/rtl/patched: $(ECO1_DIR)/rtl/patched eco/eco2.patch
	rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb
	mkdir -p $(B0_DIR)
	cp -r $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(B0_DIR)/
	patch -s -p1 -d $(B0_DIR) < eco/eco2.patch
	touch $@

# Lint of a revision's RTL with the macro and clock gate models
lint_rtl = verilator --lint-only -Wall --top-module btb macros/fakeram7_256x34.v macros/fakeregfile_32x46.v \
  tb/ICGx1_ASAP7_75t_L.sv $(1)

eco1-lint: $(ECO1_DIR)/rtl/patched
	$(call lint_rtl,$(ECO1_RTL_FILES))

b0-lint: $(B0_DIR)/rtl/patched
	$(call lint_rtl,$(B0_RTL_FILES))

# BENCH
# The patched bench on the patched RTL, judged by sign-off as A0's is
eco1-bench: $(ECO1_DIR)/rtl/patched
	$(SIGNOFF) run signoff/btb_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco1-bench

b0-bench: $(B0_DIR)/rtl/patched
	$(SIGNOFF) run signoff/btb_b0.toml --only lock,design,bench --out $(SIGNOFF_OUT)/b0-bench

eco1-function: $(ECO1_DIR)/rtl/patched
	$(SIGNOFF) run signoff/btb_eco1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco1-function

b0-function: $(B0_DIR)/rtl/patched
	$(SIGNOFF) run signoff/btb_b0.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/b0-function

# SYNTHESIS
# The flow's own make file alone runs it, so that its netlist rule is the only one.
eco1-synth: $(ECO1_DIR)/synth/btb.v
b0-synth: $(B0_DIR)/synth/btb.v

$(ECO1_DIR)/synth/btb.v: $(ECO1_DIR)/rtl/patched
	$(MAKE) --no-print-directory -f flow/flow.mk synth SYNTH_DIR=$(ECO1_DIR)/synth \
	  RTL_FILES='$(ECO1_RTL_FILES)' NUM_CORES=$(ECO_CORES)

$(B0_DIR)/synth/btb.v: $(B0_DIR)/rtl/patched
	$(MAKE) --no-print-directory -f flow/flow.mk synth SYNTH_DIR=$(B0_DIR)/synth \
	  RTL_FILES='$(B0_RTL_FILES)' NUM_CORES=$(ECO_CORES)

# GATE-LEVEL PATCH
# The routed netlist of the revision before is patched towards the new
# synthesis, reusing what it can, and checked against it by simulation. New
# cells and nets take the ECO's prefix, so that ECO 2's names never meet
# those that ECO 1 brought.
# Physical-only cells stay in the database and are left out here.
define gate_patch
	mkdir -p $(dir $(3))
	env ODB=$(1) NETLIST=$(basename $(3)).start.v $(ROUTER_EXE) -exit flow/eco_netlist.tcl \
	  > $(basename $(3)).start.log 2>&1 || { tail -5 $(basename $(3)).start.log; exit 1; }
	python3 scripts/eco_patch.py --old $(basename $(3)).start.v --new $(2) --liberty $(ECO_LIBS) \
	  --anchor $(4) --prefix $(5) --change $(6) --out $(3) --report $(basename $(3)).txt --width 16384
endef

$(ECO1_DIR)/patched.v: $(ROUTED_ODB) $(ECO1_DIR)/synth/btb.v scripts/eco_patch.py flow/eco_netlist.tcl
	$(call gate_patch,$(ROUTED_ODB),$(ECO1_DIR)/synth/btb.v,$@,$(ECO1_ANCHORS),eco1_,select)

$(B0_DIR)/patched.v: $(ECO1_RESULTS)/5_route.odb $(B0_DIR)/synth/btb.v scripts/eco_patch.py flow/eco_netlist.tcl
	$(call gate_patch,$(ECO1_RESULTS)/5_route.odb,$(B0_DIR)/synth/btb.v,$@,$(B0_ANCHORS),eco2_,region_block)

# ROUTED ECO
# The patched netlist goes into a copy of the routed database, is placed,
# routed and repaired there, and the stock flow's last steps add fill, the
# final report and the GDS under the revision's flow variant.
eco1: $(ECO1_RESULTS)/5_route.odb
b0: $(B0_RESULTS)/5_route.odb

define routed_eco
	rm -f $@
	$(ORFS) FLOW_VARIANT=$(3) NUM_CORES=$(ECO_CORES) ECO_START_ODB=$(abspath $(1)) \
	  ECO_NETLIST=$(abspath $(2)) ECO_LAYOUT_TCL=$(ECO_LAYOUT_TCL) RUN_SCRIPT=$(BTB_ROOT)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_eco run > /dev/null
	test -f $@ || { tail -20 $(FLOW_WORK)/logs/asap7/btb/$(3)/5_eco.log; exit 1; }
	grep -A 6 '^start' $(FLOW_WORK)/reports/asap7/btb/$(3)/eco_timing.rpt
	head -1 $(FLOW_WORK)/reports/asap7/btb/$(3)/eco_changes.rpt
endef

$(ECO1_RESULTS)/5_route.odb: $(ECO1_DIR)/patched.v flow/eco_route.tcl $(ECO_LAYOUT_TCL) $(SDC)
	$(call routed_eco,$(ROUTED_ODB),$<,eco1)

$(B0_RESULTS)/5_route.odb: $(B0_DIR)/patched.v flow/eco_route.tcl $(ECO_LAYOUT_TCL) $(SDC)
	$(call routed_eco,$(ECO1_RESULTS)/5_route.odb,$<,b0)

eco1-final: $(ECO1_RESULTS)/6_final.gds
b0-final: $(B0_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb flow/final_report.tcl
	$(ORFS) FLOW_VARIANT=eco1 do-finish do-gds

$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/5_route.odb flow/final_report.tcl
	$(ORFS) FLOW_VARIANT=b0 do-finish do-gds

# EQUIVALENCE
# The flow's own check proves a revision's netlist equal to its RTL: the
# netlist, the revision's folder, the run's folder in it and the RTL files.
# Every revision after A0 takes this rule.
revision_equivalence = $(MAKE) --no-print-directory -f flow/flow.mk equivalence -o $(PLACED_DEF) EQUIV_NETLIST=$(1) \
  SYNTH_DIR=$(2)/synth EQUIV_DIR=$(2)/$(3) RTL_FILES='$(4)' NUM_CORES=$(ECO_CORES)

eco1-equivalence: $(ECO1_RESULTS)/6_final.gds
	$(call revision_equivalence,$(ECO1_RESULTS)/6_final.v,$(ECO1_DIR),equiv,$(ECO1_RTL_FILES))

b0-equivalence: $(B0_RESULTS)/6_final.gds
	$(call revision_equivalence,$(B0_RESULTS)/6_final.v,$(B0_DIR),equiv,$(B0_RTL_FILES))
