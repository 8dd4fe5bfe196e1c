# Own runs of the top-level testbench for the port cases that the sign-off list of twelve runs
# leaves out. Each run is judged like a sign-off run, under the key bench_ports_TEST: a failure fails
# the target unless it is of the residency check alone and signoff/pending lists that key.

PORTS_DIR = build/bench_ports
PORTS_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PORTS_MODELS = models/fakeregfile_64x64.v models/fakeram7_256x32.v models/fakeram_256x64.v
PORTS_BENCH = tb/rse_ref_pkg.sv tb/rse_dram_model.sv tb/salatiga_rse_tb.sv
PORTS_SECONDS ?= 120

# A run is TEST:SEED
PORTS_RUNS ?= host_reset_ready:1 host_reset_ready:2 host_reset_reads:1 host_reset_reads:2 scrub_reserve:1 patrol_residency:3 patrol_residency:9 patrol_skip:1 refresh_prepared:1 urgent_offer:1 host_reset_scrub:1 host_reset_scrub_wrlat_3:1 writes_wrlat_3:2 writes_wrlat_12:2 writes_wrlat_13:2 writes_wrlat_34:2 patrol_wait:1 pre_other_rd:1 one_index:1 one_index:2 one_index:4 one_index:20 one_index:40 one_index:42

.PHONY: bench-ports

$(PORTS_DIR)/obj/Vsalatiga_rse_tb: $(PORTS_RTL) $(PORTS_MODELS) $(PORTS_BENCH) $(BENCH64_DIR)/cells.sv
	mkdir -p $(PORTS_DIR)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module salatiga_rse_tb --output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(PORTS_DIR)/obj $^ > $(PORTS_DIR)/build.log 2>&1 || (tail -20 $(PORTS_DIR)/build.log; exit 1)

bench-ports: $(PORTS_DIR)/obj/Vsalatiga_rse_tb
	@test -n "$(strip $(PORTS_RUNS))" || { echo "bench-ports: no runs"; exit 1; }
	@status=0; for run in $(PORTS_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(PORTS_DIR)/$${test}_$$seed.log; \
	  timeout $(PORTS_SECONDS) $< +test=$$test +seed=$$seed +period_ns=0.909 > $$log 2>&1; code=$$?; \
	  echo "$$test seed $$seed: $$(grep -e '^BENCH' $$log | tail -n 1) $$(grep -e '^residency:' $$log)"; \
	  python3 scripts/bench_judge.py $$log $$code bench_ports_$$test || { grep -m 3 -e '^FAIL' -e '%Error' $$log; status=1; }; \
	done; exit $$status
