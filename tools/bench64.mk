# Testbench with 64 merge entries

BENCH64_DIR = build/bench64
BENCH64_FILES = $(filter-out rtl/salatiga_rse.sv,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
BENCH64_BENCH = tb/rse_ref_pkg.sv tb/rse_dram_model.sv tb/salatiga_rse_tb.sv
BENCH64_MODELS = models/fakeregfile_64x64.v models/fakeram7_256x32.v models/fakeram_256x64.v
BENCH64_WORKLOAD_SEEDS = 1 2 3

.PHONY: bench64

# Verilator sets parameters only on the top module, and a defparam through the bench would need two
# levels of hierarchy, which it does not take. The top is therefore compiled from a copy whose
# default is 64, and the define sizes the bench's own expectations.
$(BENCH64_DIR)/salatiga_rse.sv: rtl/salatiga_rse.sv
	mkdir -p $(BENCH64_DIR)
	sed 's/parameter int MERGE_ENTRIES = 12/parameter int MERGE_ENTRIES = 64/' $< > $@
	grep -q 'parameter int MERGE_ENTRIES = 64' $@

# Stand-ins for the four kit cells that the RTL instantiates
$(BENCH64_DIR)/cells.sv:
	mkdir -p $(BENCH64_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' \
	  'module INVx2_ASAP7_75t_R (output logic Y, input logic A);' \
	  '  assign Y = ~A;' \
	  'endmodule' \
	  'module AO22x2_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);' \
	  '  assign Y = (A1 & A2) | (B1 & B2);' \
	  'endmodule' \
	  'module HB2xp67_ASAP7_75t_R (output logic Y, input logic A);' \
	  '  assign Y = A;' \
	  'endmodule' > $@

# The run is short, so the C++ is built without optimization to keep the build near a minute
$(BENCH64_DIR)/obj/Vsalatiga_rse_tb: $(BENCH64_DIR)/salatiga_rse.sv $(BENCH64_DIR)/cells.sv $(BENCH64_FILES) $(BENCH64_BENCH)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module salatiga_rse_tb +define+RSE_MERGE_ENTRIES=64 --output-split 20000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(BENCH64_DIR)/obj \
	  $(BENCH64_FILES) $(BENCH64_DIR)/salatiga_rse.sv $(BENCH64_MODELS) $(BENCH64_BENCH) $(BENCH64_DIR)/cells.sv \
	  > $(BENCH64_DIR)/build.log 2>&1 || (tail -20 $(BENCH64_DIR)/build.log; exit 1)

# Every run is judged, and the target fails after the last one if any run failed. The full-write run
# is judged under bench64_residency, so that it passes while signoff/pending lists that key and it
# fails only the residency check. The workload runs are judged under bench64_workload, which is not
# listed, so any failure of theirs fails the target.
bench64: $(BENCH64_DIR)/obj/Vsalatiga_rse_tb
	@status=0; for run in full:6 $(addprefix workload:,$(BENCH64_WORKLOAD_SEEDS)); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(BENCH64_DIR)/$${test}_$$seed.log; \
	  key=$$(test $$test = full && echo bench64_residency || echo bench64_workload); \
	  $< +test=$$test +seed=$$seed +period_ns=0.909 > $$log 2>&1; code=$$?; \
	  echo "$$test seed $$seed: $$(grep -e '^BENCH' $$log | tail -n 1), $$(grep -e '^FIGURE' $$log | tr '\n' ' ')$$(grep -e '^residency:' $$log)"; \
	  python3 scripts/bench_judge.py $$log $$code $$key || { grep -m 3 -e '^FAIL' $$log; status=1; }; \
	done; exit $$status
