# Salatiga-RSE: RTL to GDS, checks and hand-off views

SIGNOFF_CONFIG := signoff/salatiga_rse.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

include flow/flow.mk
include tools/xcheck.mk
include scripts/checks.mk
include scripts/layout_report.mk
include scripts/area_breakdown.mk
include tools/equiv.mk
include tools/area_breakdown.mk
include tools/scan.mk
include model/model.mk
include tools/bench64.mk
include scripts/bench_crossings.mk
include scripts/bench_range.mk
include scripts/bench_ports.mk
include scripts/edge_sim.mk
include tools/edge_sim.mk

.PHONY: all ci bench early layout-check check-route check-floorplan signoff views clean

all: gds

# CONTINUOUS INTEGRATION
ci: bench bench-crossings bench-range bench-ports final check-route layout-check check-floorplan check-bad-inputs early equiv

# Testbench, coverage, mutants, design description and lock, in the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Constraints and taps on the placed layout
early: $(BUILD)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# Legal macros, connected supplies and routed nets on the final layout, in the sign-off command
layout-check: $(BUILD)/final.def $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing -j $(SIGNOFF_JOBS) --out build/signoff/layout

# Router markers, negative slack, limits and the clock-pin slew at TT of the routed flow, unless signoff/pending lists them
check-route: $(BUILD)/final.def $(BUILD)/final_clock_pin_slew.txt
	python3 scripts/check_route.py $(BUILD)

check-floorplan: $(BUILD)/4_place.odb
	RESULTS_DIR=$(abspath $(BUILD)) openroad -no_splash -exit scripts/check_floorplan.tcl

# SIGN-OFF
# The own checks run after the sign-off command whatever its verdict, and either failure fails the target
signoff: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks xcheck bench64 bench-crossings bench-range bench-ports check-floorplan admission-proof || status=1; \
	exit $$status

clean:
	rm -rf build/*

# The placement stage writes its DEF beside the database
$(BUILD)/4_place.def: $(BUILD)/4_place.odb
