ECO_LAYOUT_TCL = $(BTB_TOOLS)/eco_layout.tcl

# ECO 1 BENCH
# The testbench runs every test of design.json once on the patched RTL. Its
# reference model knows nothing of ECO 1, so each test keeps its own log and
# a failing test does not stop the rest.
ECO1_BENCH = $(ECO1_DIR)/bench
ECO1_BENCH_FILES = $(ECO1_RTL_FILES) macros/fakeram7_256x34.v macros/fakeregfile_32x46.v \
  tb/ICGx1_ASAP7_75t_L.sv tb/btb_model.sv tb/btb_tb.sv
bench_tests = $(shell python3 -c 'import json; \
  [print(words.replace(" ", ",")) for words in json.load(open("design.json"))["bench"]["plusargs"]]')

.PHONY: eco1-bench

eco1-bench: $(ECO1_DIR)/rtl/patched
	mkdir -p $(ECO1_BENCH)
	for words in $(bench_tests); do \
	  name=$$(echo $$words | sed -e 's/+test=//' -e 's/,+seed=/_/'); \
	  $(POPPY) sim $(ECO1_BENCH_FILES) --top btb_tb --seed 1 $$(echo $$words | tr , ' ') \
	    > $(ECO1_BENCH)/$$name.log 2>&1; \
	  echo "$$name: $$(grep -m 1 -E 'BENCH (PASS|FAIL)' $(ECO1_BENCH)/$$name.log)"; \
	done
