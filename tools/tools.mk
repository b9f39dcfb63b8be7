BTB_TOOLS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
comma := ,
empty :=
space := $(empty) $(empty)

# TOOLS
# gatesyn synthesizes, and laypnr runs every step of the stock flow in place
# of openroad (flow/config.mk takes it as OPENROAD_EXE).
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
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
	  TABLE_MACRO=$(TABLE_MACRO) DONT_USE_CELLS='$(DONT_USE)' RTL_FILES='$(RTL_FILES)' SDC_FILE=$(SDC) \
	  $(GATESYN) $(BTB_TOOLS)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E 'FLOW-04[0-2]|OUT-012' $(SYNTH_DIR)/synth.log || true
	$(call unmatched_in_synthesis,$(SYNTH_DIR)/synth.log) || { rm -f $@; exit 1; }

# EQUIVALENCE
# eqcheck proves the placed netlist (or EQUIV_NETLIST) equal to the RTL in
# functional mode: scan_en is held at 0, and scan_out, which the RTL ties low
# and the flow rewires, is taken off both (a wire in the netlist's copy, in
# the layout's port list or the synthesized one's).
# The clock tree's copies of the region table's clock gates are folded into
# their gates in that copy, since eqcheck finds no partner for them and ends
# without an answer. The fold checks first that each copy takes its gate's
# inputs. Both resets are named, and the RTL leaves some values as x, so
# those are don't-care. eqcheck refuses a path through a link, so it runs in
# the real folder, with its inputs one folder below.
EQUIV_DIR ?= build/equiv

# scan_out made a wire, the job's common lines, the run
drop_scan_out = sed -e '/^ *scan_out,$$/d' -e 's/, scan_out);$$/);/' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/'
equiv_job_common = echo "verilog_design1_top: 'btb'"; \
  echo "verilog_design2_top: 'btb'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "clock: ['clk', 'pclk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_n: 0, presetn: 0}"; \
  echo "reset_cycles: 4"; \
  echo "threads: $(NUM_CORES)"; \
  echo "budget_wall_s: 900";
define run_eqcheck
cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
  || { tail -3 eqcheck.log; exit 1; }
grep -o 'Verdict: [A-Z]* (exit [0-9])' $(EQUIV_DIR)/eqcheck.log
endef
EQUIV_NETLIST ?= $(FLOW_RESULTS)/3_place.v
EQUIV_LIBS = $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/$(TABLE_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

.PHONY: equivalence
equivalence: $(PLACED_DEF)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top btb $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	$(drop_scan_out) \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/unfolded.v
	python3 scripts/merge_gate_copies.py $(EQUIV_DIR)/unfolded.v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  $(equiv_job_common) } > $(EQUIV_DIR)/job.yaml
	$(run_eqcheck)
