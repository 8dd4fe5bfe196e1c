# Own bench at the range limits of the DRAM timing registers (tb/range_limits_tb.sv), which the
# sign-off bench never leaves. Each run programs one setting and is judged like a sign-off run.

RANGE_DIR = build/bench_range
RANGE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RANGE_MODELS = models/fakeregfile_64x64.v models/fakeram7_256x32.v models/fakeram_256x64.v
RANGE_BENCH = tb/rse_ref_pkg.sv tb/rse_dram_model.sv tb/range_limits_tb.sv
RANGE_SEED ?= 1
RANGE_SECONDS ?= 60

# A run is a list of plusargs without the plus, joined by commas
RANGE_RUNS = reset t_rddata_en=2 t_rddata_en=33 t_wrlat=3 t_wrlat=12 t_wrlat=13 t_wrlat=34 spacing=63 \
             t_wrlat=3,t_rddata_en=2 t_wrlat=34,t_rddata_en=33,spacing=63

RANGE_VERILATOR = verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module range_limits_tb --output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Runs one binary over a list of runs and sets failed=1 when a run fails. A failed run is only
# reported while the file of the third argument lists bench_range:SETTING for it. A crash, a
# time-out or a missing verdict line is a failure.
define range_runs
failed=0; mkdir -p $(1)/runs; for run in $(2); do \
  args=$$(echo "$$run" | sed 's/^reset$$//; s/^\([a-z]\)/+\1/; s/,/ +/g'); \
  log=$(1)/runs/$$(echo "$$run" | tr ',=' '_-').log; \
  timeout $(RANGE_SECONDS) $(1)/obj/Vrange_limits_tb $$args +seed=$(RANGE_SEED) +setting=$$run > $$log 2>&1; code=$$?; \
  echo "$$run: $$(grep -e '^BENCH' $$log | tail -n 1), $$(grep -e 'enable windows' $$log | sed 's/^\[[0-9]*\] [^:]*: //')"; \
  if ! python3 scripts/bench_judge.py $$log $$code bench_range > $(1)/runs/judge.txt 2>&1; then \
    grep -m 1 -e '^FAIL' -e '%Error' $$log || echo "no failure line, exit code $$code"; \
    if grep -q -e "^bench_range:$$run " $(3) 2>/dev/null; then echo "LISTED $$run (open item bench_range:$$run)"; \
    else cat $(1)/runs/judge.txt; failed=1; fi; \
  fi; \
done
endef

.PHONY: bench-range bench-range-bad

$(RANGE_DIR)/obj/Vrange_limits_tb: $(RANGE_RTL) $(RANGE_MODELS) $(RANGE_BENCH) $(BENCH64_DIR)/cells.sv
	mkdir -p $(RANGE_DIR)
	$(RANGE_VERILATOR) -Mdir $(RANGE_DIR)/obj $^ > $(RANGE_DIR)/build.log 2>&1 || (tail -20 $(RANGE_DIR)/build.log; exit 1)

bench-range: $(RANGE_DIR)/obj/Vrange_limits_tb
	@$(call range_runs,$(RANGE_DIR),$(RANGE_RUNS),signoff/pending); exit $$failed

# BAD INPUTS
# Each case cuts a latency pipe of the gearbox to 20 stages. The cut copy must pass at the reset
# values and fail at a setting that the unchanged RTL passes.
RANGE_BAD_DIR = build/bench_range_bad
RANGE_BAD_CASES = short_read_pipe short_write_pipe
RANGE_BAD_RUN_short_read_pipe = t_rddata_en=33
RANGE_BAD_RUN_short_write_pipe = t_wrlat=34,t_rddata_en=33,spacing=63

.PRECIOUS: $(RANGE_BAD_DIR)/%/rse_dfi_gearbox.sv

$(RANGE_BAD_DIR)/%/rse_dfi_gearbox.sv: rtl/rse_dfi_gearbox.sv tests/cases/%.sed
	mkdir -p $(dir $@)
	sed -f tests/cases/$*.sed $< > $@
	! cmp -s $< $@

$(RANGE_BAD_DIR)/%/obj/Vrange_limits_tb: $(RANGE_BAD_DIR)/%/rse_dfi_gearbox.sv $(RANGE_RTL) $(RANGE_MODELS) $(RANGE_BENCH) $(BENCH64_DIR)/cells.sv
	$(RANGE_VERILATOR) -Mdir $(dir $@) $(patsubst rtl/rse_dfi_gearbox.sv,$<,$(RANGE_RTL)) $(RANGE_MODELS) $(RANGE_BENCH) \
	  $(BENCH64_DIR)/cells.sv > $(RANGE_BAD_DIR)/$*/build.log 2>&1 || \
	  (tail -20 $(RANGE_BAD_DIR)/$*/build.log; exit 1)

bench-range-bad: $(foreach case,$(RANGE_BAD_CASES),$(RANGE_BAD_DIR)/$(case)/obj/Vrange_limits_tb)
	@status=0; $(foreach case,$(RANGE_BAD_CASES), \
	  echo "$(case):"; \
	  $(call range_runs,$(RANGE_BAD_DIR)/$(case),reset,/dev/null); \
	  test $$failed -eq 0 || { echo "$(case) fails at the reset values"; status=1; }; \
	  $(call range_runs,$(RANGE_BAD_DIR)/$(case),$(RANGE_BAD_RUN_$(case)),/dev/null); \
	  test $$failed -eq 1 || { echo "bench-range passed $(case)"; status=1; };) \
	exit $$status
