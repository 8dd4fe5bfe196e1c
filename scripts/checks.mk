# OWN CHECKS ON THE LAST STAGE
# The checks read the latest stage that the flow has written, placed now and routed later
CHECK_STAGE ?= $(lastword 4_place $(basename $(notdir $(wildcard $(BUILD)/5_cts.odb $(BUILD)/6_route.odb $(BUILD)/7_eco.odb $(BUILD)/final.def))))
CHECK_DB = $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/final.def,$(BUILD)/$(CHECK_STAGE).odb)
CHECK_DEF = $(BUILD)/$(CHECK_STAGE).def
CHECK_DIR = $(BUILD)/checks
SPEF_SS ?= $(wildcard $(BUILD)/$(CHECK_STAGE)_SS.spef)
SPEF_FF ?= $(wildcard $(BUILD)/$(CHECK_STAGE)_FF.spef)

.PHONY: checks clock-report crossing-report FORCE

checks: equiv scan-flush clock-report crossing-report

# NETLIST OF THE LAST STAGE
# The final stage writes its own netlist, the earlier ones get it from their database
ifneq ($(CHECK_STAGE),final)
$(BUILD)/$(CHECK_STAGE).v: $(BUILD)/$(CHECK_STAGE).odb flow/netlist.tcl
	RESULTS_DIR=$(abspath $(BUILD)) STAGE=$(CHECK_STAGE) $(PNR) flow/netlist.tcl > $(BUILD)/netlist_$(CHECK_STAGE).log 2>&1 || (tail -20 $(BUILD)/netlist_$(CHECK_STAGE).log; exit 1)
else
$(BUILD)/final.v: $(BUILD)/final.def
	@test -f $@ || { echo "the final stage wrote no $@" >&2; exit 1; }
endif

# CLOCK TREES
clock-report: clock-report-SS-func clock-report-SS-shift clock-report-FF-func clock-report-FF-shift

clock-report-%: $(CHECK_DB) FORCE
	@mkdir -p $(CHECK_DIR)
	@DEF=$(CHECK_DEF) CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) SDC=sdc/$(DESIGN)_$(word 2,$(subst -, ,$*)).sdc \
	    SPEF=$(SPEF_$(word 1,$(subst -, ,$*))) taskset -c $(CPUS) openroad -no_splash -exit scripts/clock_report.tcl \
	    > $(CHECK_DIR)/clock_$*.log 2>&1; status=$$?; \
	    if grep -q '^clock_report' $(CHECK_DIR)/clock_$*.log; then sed -n '/^clock_report/,$$p' $(CHECK_DIR)/clock_$*.log; \
	    else tail -20 $(CHECK_DIR)/clock_$*.log; fi; \
	    test $$status -eq 0 && grep -q '^clock_report PASS' $(CHECK_DIR)/clock_$*.log

# CROSSINGS BETWEEN THE SYNCHRONOUS CLOCKS
crossing-report: crossing-report-SS crossing-report-FF

crossing-report-%: $(CHECK_DB) FORCE
	@mkdir -p $(CHECK_DIR)
	@DEF=$(CHECK_DEF) CORNER=$* SDC=$(SDC_FUNC) SPEF=$(SPEF_$*) taskset -c $(CPUS) openroad -no_splash -exit scripts/crossing_report.tcl \
	    > $(CHECK_DIR)/crossing_$*.log 2>&1; status=$$?; \
	    if grep -q '^crossing_report' $(CHECK_DIR)/crossing_$*.log; then sed -n '/^crossing_report/,$$p' $(CHECK_DIR)/crossing_$*.log; \
	    else tail -20 $(CHECK_DIR)/crossing_$*.log; fi; \
	    test $$status -eq 0 && grep -q '^crossing_report PASS' $(CHECK_DIR)/crossing_$*.log

# BAD INPUTS
# Each own layout check must fail on a case that breaks its rule
.PHONY: check-bad-inputs
check-bad-inputs: $(BUILD)/4_place.def
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/shift_macro.py $(BUILD)/4_place.def $(CHECK_DIR)/shifted_macro.def
	@if PLACED_DEF=$(CHECK_DIR)/shifted_macro.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/bad_floorplan.log 2>&1; then \
	    echo "check_floorplan passed a macro off its tracks"; exit 1; fi
	grep -q '^FAIL .*macros off the tracks' $(CHECK_DIR)/bad_floorplan.log
	@if python3 scripts/check_route.py tests/cases/route_markers > $(CHECK_DIR)/bad_route.log 2>&1; then \
	    echo "check_route passed a router marker, negative slack, slews over the limit and clock-pin slews over 60 ps"; exit 1; fi
	grep -q 'check_route FAIL: 1 router DRC markers' $(CHECK_DIR)/bad_route.log
	grep -q 'check_route FAIL: clk_dfi setup slack -12.5 ps' $(CHECK_DIR)/bad_route.log
	grep -q 'check_route FAIL: 11 pins over their limits in final_open_limits.txt' $(CHECK_DIR)/bad_route.log
	grep -q 'check_route FAIL: 14 clock pins over 60.0 ps at TT, worst 61.0 ps' $(CHECK_DIR)/bad_route.log
	python3 tests/cases/drop_supply_layer.py views/$(DESIGN).lef $(CHECK_DIR)/no_m8.lef
	@if LEF=$(abspath $(CHECK_DIR)/no_m8.lef) DEF=$(abspath $(BUILD)/4_place.def) \
	    openroad -no_splash -exit scripts/check_abstract.tcl > $(CHECK_DIR)/bad_abstract.log 2>&1; then \
	    echo "check_abstract passed an abstract without M8 supply pins"; exit 1; fi
	grep -q '^check_abstract FAIL: VDD has no pin on M8' $(CHECK_DIR)/bad_abstract.log
	@if python3 scripts/bench_judge.py tests/cases/bench_mixed_failures.log 1 bench_crossings_residency > $(CHECK_DIR)/bad_bench.log 2>&1; then \
	    echo "bench_judge passed a run with a failure other than residency"; exit 1; fi
	grep -q '^bench_judge FAIL: .*2 failures, 1 of them residency' $(CHECK_DIR)/bad_bench.log
	@if python3 scripts/bench_judge.py tests/cases/bench_bank_rows.log 1 bench64_residency > $(CHECK_DIR)/bad_bench_rows.log 2>&1; then \
	    echo "bench_judge passed a bank-rows failure as residency"; exit 1; fi
	grep -q '^bench_judge FAIL: .*1 failures, 0 of them residency' $(CHECK_DIR)/bad_bench_rows.log
	@if python3 scripts/bench_judge.py tests/cases/bench_residency_only.log 1 bench64_workload > $(CHECK_DIR)/bad_bench_key.log 2>&1; then \
	    echo "bench_judge passed residency failures under a key that signoff/pending does not list"; exit 1; fi
	grep -q '^bench_judge FAIL: .*does not list bench64_workload' $(CHECK_DIR)/bad_bench_key.log
	@echo "check-bad-inputs: all four checks fail on their bad cases"
