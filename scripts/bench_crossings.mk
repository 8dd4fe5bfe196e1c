# Sign-off bench with the crossing assertions of tb/rse_crossing_checks.sv bound in. They read
# registers inside the design, which the sign-off bench must not do, because it also runs on the
# netlists. They therefore stay out of design.json and run here, on the RTL only.

CROSSINGS_DIR = build/bench_crossings
CROSSINGS_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CROSSINGS_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
CROSSINGS_MODELS = models/fakeregfile_64x64.v models/fakeram7_256x32.v models/fakeram_256x64.v
CROSSINGS_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: bench-crossings

$(CROSSINGS_DIR)/obj/Vsalatiga_rse_tb: $(CROSSINGS_RTL) $(CROSSINGS_MODELS) $(CROSSINGS_BENCH) tb/rse_crossing_checks.sv \
                                       $(BENCH64_DIR)/cells.sv
	mkdir -p $(CROSSINGS_DIR)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module salatiga_rse_tb --output-split 20000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(CROSSINGS_DIR)/obj $^ \
	  > $(CROSSINGS_DIR)/build.log 2>&1 || (tail -20 $(CROSSINGS_DIR)/build.log; exit 1)

# Every run of design.json, judged by its exit code and its verdict line, where a run that fails only
# the residency check passes while signoff/pending lists it. A watched register that
# changes in no run at all fails the target too, since its check then proves nothing.
bench-crossings: $(CROSSINGS_DIR)/obj/Vsalatiga_rse_tb
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(CROSSINGS_DIR)/runs.txt
	@rm -rf $(CROSSINGS_DIR)/runs; mkdir -p $(CROSSINGS_DIR)/runs; status=0; while read -r args; do \
	  log=$(CROSSINGS_DIR)/runs/$$(echo "$$args" | tr -d '+' | tr ' =' '_-').log; \
	  $< $$args +period_ns=$(CROSSINGS_PERIOD_NS) +crossing_counts > $$log 2>&1; code=$$?; \
	  verdict=$$(grep -e '^BENCH' $$log | tail -n 1); \
	  echo "$$args: $$verdict, $$(grep -e '^crossing checks: [0-9]' $$log | sed 's/^crossing checks: //')"; \
	  python3 scripts/bench_judge.py $$log $$code bench_crossings_residency || status=1; \
	done < $(CROSSINGS_DIR)/runs.txt; \
	grep -h -e 'never changed while armed' $(CROSSINGS_DIR)/runs/*.log | sort | uniq -c | \
	  awk -v runs=$$(wc -l < $(CROSSINGS_DIR)/runs.txt) '$$1 == runs { print "unchecked in every run:" substr($$0, index($$0, ":") + 1); status = 1 } END { exit status }' || status=1; \
	exit $$status
