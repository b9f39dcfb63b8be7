# WHOLE SIGN-OFF
# A0 is rebuilt to GDS, then ECO 1 on its routed database and ECO 2 on
# ECO 1's, which gives B0. Speed grade C0 and revision D0 are built afresh
# from their own synthesis, and D1 is the metal-only ECO on D0's final
# database. E0 is built afresh in a smaller L of its own, and F0, E0's
# derivative with register-file tables, in an L of its own too. F1 is built
# afresh from its own synthesis on F0's die. Each revision gets the whole
# sign-off and the project's own checks on its final layout. Every
# check runs even where an earlier one failed, and the target fails if any
# did.
REVISIONS = a0 eco1 b0 c0 d0 d1 e0 f0 f1
SIGNOFF_CHECKS = $(foreach revision,$(REVISIONS),signoff-$(revision) $(addsuffix -$(revision), \
  check-floorplan check-vt sim-xcheck sim-scan bench-figures port-figures)) eco1-equivalence b0-equivalence \
  c0-equivalence d0-equivalence d1-equivalence e0-equivalence sim-scan-bad d0-spares d0-spares-placed \
  d0-spares-bad d1-spares d1-masks d1-masks-bad e0-spares e0-spares-placed e0-check-floorplan-bad e0-bumps \
  f0-equivalence f0-spares f0-spares-placed f0-check-floorplan-bad f0-bumps f1-equivalence f1-spares \
  f1-spares-placed f1-bumps

CONFIG_a0 = signoff/btb.toml
CONFIG_eco1 = signoff/btb_eco1.toml
CONFIG_b0 = signoff/btb_b0.toml
CONFIG_c0 = signoff/btb_c0.toml
CONFIG_d0 = signoff/btb_d0.toml
CONFIG_d1 = signoff/btb_d1.toml
CONFIG_e0 = signoff/btb_e0.toml
CONFIG_f0 = signoff/btb_f0.toml
CONFIG_f1 = signoff/btb_f1.toml
RESULTS_a0 = $(FLOW_RESULTS)
RESULTS_eco1 = $(ECO1_RESULTS)
RESULTS_b0 = $(B0_RESULTS)
RESULTS_c0 = $(C0_RESULTS)
RESULTS_d0 = $(D0_ROUTED)
RESULTS_d1 = $(D1_RESULTS)
RESULTS_e0 = $(E0_RESULTS)
RESULTS_f0 = $(F0_RESULTS)
RESULTS_f1 = $(F1_RESULTS)
REPORTS_a0 = $(FLOW_REPORTS)
REPORTS_eco1 = $(FLOW_WORK)/reports/asap7/btb/eco1
REPORTS_b0 = $(FLOW_WORK)/reports/asap7/btb/b0
REPORTS_c0 = $(C0_REPORTS)
REPORTS_d0 = $(D0_REPORTS)
REPORTS_d1 = $(D0_REPORTS)
REPORTS_e0 = $(E0_REPORTS)
REPORTS_f0 = $(F0_REPORTS)
REPORTS_f1 = $(F1_REPORTS)
RTL_a0 = $(RTL_FILES)
RTL_eco1 = $(ECO1_RTL_FILES)
RTL_b0 = $(B0_RTL_FILES)
RTL_c0 = $(C0_RTL_FILES)
RTL_d0 = $(D0_RTL_FILES)
RTL_d1 = $(D1_RTL_FILES)
RTL_e0 = $(E0_RTL_FILES)
RTL_f0 = $(F0_RTL_FILES)
RTL_f1 = $(F1_RTL_FILES)
SETTINGS_c0 = flow/config.mk flow/config_c0.mk
SETTINGS_d0 = flow/config.mk flow/config_c0.mk flow/config_d0.mk
SETTINGS_d1 = $(SETTINGS_d0)
SETTINGS_e0 = $(SETTINGS_d0) flow/config_e0.mk
SETTINGS_f0 = $(SETTINGS_e0) flow/config_f0.mk
SETTINGS_f1 = $(SETTINGS_f0) flow/config_f1.mk
MODELS_f0 = macros/fakeregfile_128x64.v macros/fakeregfile_32x46.v
MODELS_f1 = $(MODELS_f0)

# Macros are held to the revision before for an ECO, and pins and outline
# to A0's for every later revision up to D1. C0's and D0's macros may move.
# D1's scan chains are D0's. E0 has an outline and pin places of its own, and
# is held to E0's fixed figures and to A0's edges and pin order, and F0 and
# F1 likewise to F0's. F1 also keeps F0's outline, pins and macro places.
REFERENCE_eco1 = $(RESULTS_a0)/6_final.def
REFERENCE_b0 = $(RESULTS_eco1)/6_final.def
REFERENCE_d1 = $(RESULTS_d0)/6_final.def
REFERENCE_f1 = $(RESULTS_f0)/6_final.def
PINS_eco1 = $(RESULTS_a0)/6_final.def
PINS_b0 = $(RESULTS_a0)/6_final.def
PINS_c0 = $(RESULTS_a0)/6_final.def
PINS_d0 = $(RESULTS_a0)/6_final.def
PINS_d1 = $(RESULTS_a0)/6_final.def
PINS_f1 = $(RESULTS_f0)/6_final.def
FIGURES_e0 = e0
ORDER_e0 = $(RESULTS_a0)/6_final.def
FIGURES_f0 = f0
ORDER_f0 = $(RESULTS_a0)/6_final.def
FIGURES_f1 = f0
ORDER_f1 = $(RESULTS_a0)/6_final.def

# After a change that moves the recorded figures, give SIGNOFF_RECORD=--record
# and commit runs/signoff.csv.
SIGNOFF_RECORD ?=

.PHONY: signoff release $(addprefix release-,$(REVISIONS)) $(foreach revision,$(REVISIONS),signoff-$(revision) check-floorplan-$(revision) \
  check-vt-$(revision) sim-xcheck-$(revision) sim-scan-$(revision) bench-figures-$(revision) port-figures-$(revision))

signoff:
	scripts/run_checks.sh $(SIGNOFF_CHECKS)

# RELEASE
# The release bars on each revision's layout as the whole sign-off left it.
# Nothing may be open, so signoff/pending must be empty.
release:
	scripts/run_checks.sh $(addprefix release-,$(REVISIONS))

$(addprefix release-,$(REVISIONS)): release-%:
	$(SIGNOFF) run $(CONFIG_$*) --release --out $(SIGNOFF_OUT)/release-$*

# Figures of a revision's whole sign-off, by name; a missing one fails
print_figures = python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
  [print(name, figures[name]) for name in sys.argv[2:]]' $(SIGNOFF_OUT)/$(1)/report.json $(2)

define revision_checks
signoff-$(1): $$(RESULTS_$(1))/6_final.gds $(if $(filter-out a0,$(1)),$(1)-rtl)
	$$(SIGNOFF) run $$(CONFIG_$(1)) $$(SIGNOFF_RECORD) --out $$(SIGNOFF_OUT)/$(1)

# The floorplan and pin check, with the macros held in the places of the
# revision before for an ECO, and pins and outline in A0's
check-floorplan-$(1): $$(RESULTS_$(1))/6_final.gds
	$$(if $$(REFERENCE_$(1)),MACRO_REFERENCE=$$(REFERENCE_$(1))) $$(if $$(PINS_$(1)),PIN_REFERENCE=$$(PINS_$(1))) \
	  $$(if $$(FIGURES_$(1)),FIGURES=$$(FIGURES_$(1)) ORDER_REFERENCE=$$(ORDER_$(1))) \
	  DEF=$$(RESULTS_$(1))/6_final.def FLOW_CONFIG='$$(or $$(SETTINGS_$(1)),flow/config.mk)' PLATFORM_DIR=$$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-vt-$(1): $$(RESULTS_$(1))/6_final.gds
	python3 scripts/check_vt.py $$(RESULTS_$(1))/6_final.def

sim-xcheck-$(1): $(if $(filter-out a0,$(1)),$(1)-rtl)
	$$(MAKE) --no-print-directory sim-xcheck XCHECK_RTL='$$(RTL_$(1))' XCHECK_DIR=build/tb/xcheck-$(1) \
	  $$(if $$(MODELS_$(1)),MACRO_MODELS='$$(MODELS_$(1))')

sim-scan-$(1): $$(RESULTS_$(1))/6_final.gds
	$$(MAKE) --no-print-directory sim-scan SCAN_NETLIST=$$(RESULTS_$(1))/6_final.v \
	  SCAN_CHAINS=$$(REPORTS_$(1))/4_scan_chains.rpt SCAN_DIR=build/sim/scan-$(1) \
	  $$(if $$(MODELS_$(1)),MACRO_MODELS='$$(MODELS_$(1))')

# The throughput and latency that the testbench measured in the whole run
bench-figures-$(1):
	$$(call print_figures,$(1),bench_lookup_rate_pct bench_latency_cycles)

# The skew and insertion delay at the port registers that sign-off measured
port-figures-$(1):
	$$(call print_figures,$(1),port_skew_ns clock_latency_ns clock_skew_ns)
endef

$(foreach revision,$(REVISIONS),$(eval $(call revision_checks,$(revision))))
