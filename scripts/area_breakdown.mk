# AREA BREAKDOWN
# Cells and area by unit of the synthesized netlist, and what each step of the layout adds, for the
# layout in AREA_LAYOUT and for a base run: the layout in AREA_BASE_LAYOUT, built at AREA_BASE_COMMIT.
# Each stage is run again from the stage before it, command by command, in a scratch folder. The
# tables stop unless every rerun ends with the instances of the stage that it repeats.
AREA_DIR := $(BUILD)/area_breakdown
AREA_LAYOUT ?= $(BUILD)
AREA_BASE_LAYOUT ?=
AREA_BASE_COMMIT ?= 7dfdd16
AREA_STAGES := floorplan pdn place cts route eco
AREA_LAYOUT_run = $(AREA_LAYOUT)
AREA_LAYOUT_base = $(AREA_BASE_LAYOUT)

.PHONY: area-breakdown area-breakdown-bad-input

area-breakdown: $(AREA_DIR)/area_breakdown.txt

# Sources of the base run
$(AREA_DIR)/base/src/flow/place.tcl:
	@test -n "$(AREA_BASE_LAYOUT)" || { echo "AREA_BASE_LAYOUT is not set" >&2; exit 1; }
	rm -rf $(AREA_DIR)/base/src && mkdir -p $(AREA_DIR)/base/src
	git archive $(AREA_BASE_COMMIT) rtl sdc flow | tar -x -C $(AREA_DIR)/base/src

AREA_SOURCE_run = .
AREA_SOURCE_base = $(AREA_DIR)/base/src

# STEPS OF EACH STAGE
# Each stage reads the real database of the stage before it, from a folder of its own, so that
# what it writes never lands on the layout that it repeats
$(AREA_DIR)/%/steps.done: scripts/stage_steps.tcl | $(AREA_DIR)/base/src/flow/place.tcl
	@test -f $(AREA_LAYOUT_$*)/7_eco.def || { echo "no layout of $* in '$(AREA_LAYOUT_$*)'" >&2; exit 1; }
	set -e; sources=$(abspath $(AREA_SOURCE_$*)); layout=$(abspath $(AREA_LAYOUT_$*)); \
	for stage in $(AREA_STAGES); do \
	    case $$stage in floorplan) previous="";; pdn) previous=2_floorplan;; place) previous=3_pdn;; \
	        cts) previous=4_place;; route) previous=5_cts;; eco) previous=6_route;; esac; \
	    scratch=$(abspath $(AREA_DIR))/$*/$$stage; rm -rf $$scratch; mkdir -p $$scratch; \
	    test -z "$$previous" || ln -s $$layout/$$previous.odb $$scratch/; \
	    test $$stage = floorplan || ln -s $$layout/floorplan.txt $$scratch/; \
	    RESULTS_DIR=$$scratch NETLIST=$$layout/synth.v SDC_FILE=$$sources/$(SDC_FUNC) \
	        SHIFT_SDC_FILE=$$sources/sdc/$(DESIGN)_shift.sdc STAGE_SCRIPT=$$sources/flow/$$stage.tcl \
	        STEP_RECORD=$(abspath $(AREA_DIR))/$*/$$stage.steps $(PNR) scripts/stage_steps.tcl > $$scratch/stage.log 2>&1 \
	        || { tail -20 $$scratch/stage.log; exit 1; }; \
	done
	touch $@

# UNITS
# By the hierarchical synthesis of the run's RTL, and by fan-in cones of the flow's own netlist
$(AREA_DIR)/%/units_hier.tsv: $(AREA_DIR)/%/hier/synth_units.v scripts/area_units.tcl scripts/read_layout.tcl
	NETLIST=$< OUT=$@ DESIGN=$(DESIGN) taskset -c $(CPUS) openroad -threads $(THREADS) -no_splash -exit scripts/area_units.tcl \
	    > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

$(AREA_DIR)/%/units_flat.tsv: scripts/area_units.tcl scripts/read_layout.tcl
	@mkdir -p $(dir $@)
	NETLIST=$(AREA_LAYOUT_$*)/synth.v OUT=$@ DESIGN=$(DESIGN) taskset -c $(CPUS) openroad -threads $(THREADS) -no_splash -exit scripts/area_units.tcl \
	    > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

# TABLES
AREA_INPUTS := $(foreach run,run base,$(AREA_DIR)/$(run)/steps.done $(AREA_DIR)/$(run)/units_hier.tsv $(AREA_DIR)/$(run)/units_flat.tsv)

$(AREA_DIR)/area_breakdown.txt: $(AREA_INPUTS) scripts/area_breakdown.py
	python3 scripts/area_breakdown.py $(AREA_DIR) $(AREA_LAYOUT) $(AREA_BASE_LAYOUT) $@ > $(AREA_DIR)/area_breakdown.log 2>&1 \
	    || (tail -20 $(AREA_DIR)/area_breakdown.log; exit 1)
	grep '^area_breakdown PASS' $(AREA_DIR)/area_breakdown.log

# BAD INPUTS
# A missing netlist stops the unit script, and a base layout without its DEFs stops the tables
area-breakdown-bad-input: $(AREA_INPUTS)
	@mkdir -p $(AREA_DIR)/missing
	@if NETLIST=$(AREA_DIR)/missing/synth.v OUT=$(AREA_DIR)/missing/units.tsv DESIGN=$(DESIGN) \
	    taskset -c $(CPUS) openroad -no_splash -exit scripts/area_units.tcl > $(AREA_DIR)/bad_units.log 2>&1; then \
	    echo "area_units ran without its netlist"; exit 1; fi
	grep '^area_units FAIL: cannot run: cannot read .*missing/synth.v' $(AREA_DIR)/bad_units.log
	@if python3 scripts/area_breakdown.py $(AREA_DIR) $(AREA_LAYOUT) $(AREA_DIR)/missing $(AREA_DIR)/missing/tables.txt \
	    > $(AREA_DIR)/bad_tables.log 2>&1; then echo "area_breakdown wrote tables without the base layout"; exit 1; fi
	grep '^area_breakdown FAIL: no file .*missing/2_floorplan.def' $(AREA_DIR)/bad_tables.log
	@echo "area-breakdown-bad-input: both scripts stop on their missing input"
