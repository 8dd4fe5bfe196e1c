# LAYOUT REPORT
# Worst paths of every mode and corner, utilization, clock trees and crossings of the final layout,
# one corner per session
REPORT_DIR := $(BUILD)/reports
PATH_CASES := SS-func FF-func SS-shift FF-shift
PATH_REPORTS := $(foreach case,$(PATH_CASES),$(REPORT_DIR)/paths_$(case).txt)
REPORT_RUN = taskset -c $(CPUS) openroad -threads $(THREADS) -no_splash -exit

.PHONY: layout-report layout-report-bad-inputs

layout-report: $(BUILD)/worst_paths.txt $(BUILD)/layout_summary.txt

# The excerpt of each run starts at the script's title line, so the tool's log stays beside it
define report_excerpt
	@if grep -q '^$(1) PASS' $(2); then sed -n '/^$(1):/,$$p' $(2) > $(3); \
	    else tail -20 $(2); exit 1; fi
endef

# WORST PATHS
$(REPORT_DIR)/paths_%.txt: $(BUILD)/final.def scripts/path_report.tcl scripts/read_layout.tcl $(SDC_ALL)
	@mkdir -p $(REPORT_DIR)
	DEF=$(BUILD)/final.def CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	    SDC=sdc/$(DESIGN)_$(word 2,$(subst -, ,$*)).sdc SPEF=$(BUILD)/final_$(word 1,$(subst -, ,$*)).spef \
	    $(REPORT_RUN) scripts/path_report.tcl > $(REPORT_DIR)/paths_$*.log 2>&1 || (tail -20 $(REPORT_DIR)/paths_$*.log; exit 1)
	$(call report_excerpt,path_report,$(REPORT_DIR)/paths_$*.log,$@)

$(BUILD)/worst_paths.txt: $(PATH_REPORTS)
	cat $^ > $@

# UTILIZATION
$(REPORT_DIR)/area_place.txt: $(BUILD)/4_place.def
$(REPORT_DIR)/area_final.txt: $(BUILD)/final.def
$(REPORT_DIR)/area_%.txt: scripts/area_report.tcl scripts/read_layout.tcl
	@mkdir -p $(REPORT_DIR)
	DEF=$(filter %.def,$^) $(REPORT_RUN) scripts/area_report.tcl > $(REPORT_DIR)/area_$*.log 2>&1 || (tail -20 $(REPORT_DIR)/area_$*.log; exit 1)
	$(call report_excerpt,area_report,$(REPORT_DIR)/area_$*.log,$@)

# CLOCK TREES AND CROSSINGS
# Both scripts exit non-zero on a missed limit and still print their tables, which the summary
# takes. Only a log without its table stops the summary.
$(REPORT_DIR)/clock_%.log: $(BUILD)/final.def scripts/clock_report.tcl scripts/read_layout.tcl $(SDC_ALL)
	@mkdir -p $(REPORT_DIR)
	-DEF=$(BUILD)/final.def CORNER=$* MODE=func SDC=$(SDC_FUNC) SPEF=$(BUILD)/final_$*.spef \
	    $(REPORT_RUN) scripts/clock_report.tcl > $@ 2>&1

$(REPORT_DIR)/crossing_%.log: $(BUILD)/final.def scripts/crossing_report.tcl scripts/read_layout.tcl $(SDC_ALL)
	@mkdir -p $(REPORT_DIR)
	-DEF=$(BUILD)/final.def CORNER=$* SDC=$(SDC_FUNC) SPEF=$(BUILD)/final_$*.spef \
	    $(REPORT_RUN) scripts/crossing_report.tcl > $@ 2>&1

# SUMMARY
SUMMARY_INPUTS := $(REPORT_DIR)/area_place.txt $(REPORT_DIR)/area_final.txt $(REPORT_DIR)/clock_SS.log \
    $(REPORT_DIR)/clock_FF.log $(REPORT_DIR)/crossing_SS.log $(REPORT_DIR)/crossing_FF.log

$(BUILD)/layout_summary.txt: $(SUMMARY_INPUTS) scripts/layout_summary.py
	python3 scripts/layout_summary.py $@ $(SUMMARY_INPUTS)

# BAD INPUTS
# A missing SPEF, a missing layout and a missing area report must each stop their script
layout-report-bad-inputs:
	@mkdir -p $(REPORT_DIR)
	@if DEF=$(BUILD)/final.def CORNER=SS MODE=func SDC=$(SDC_FUNC) SPEF=$(REPORT_DIR)/missing.spef \
	    $(REPORT_RUN) scripts/path_report.tcl > $(REPORT_DIR)/bad_paths.log 2>&1; then \
	    echo "path_report ran without its SPEF"; exit 1; fi
	grep '^path_report FAIL: cannot run: cannot read .*missing.spef' $(REPORT_DIR)/bad_paths.log
	@if DEF=$(REPORT_DIR)/missing.def $(REPORT_RUN) scripts/area_report.tcl > $(REPORT_DIR)/bad_area.log 2>&1; then \
	    echo "area_report ran without its layout"; exit 1; fi
	grep '^area_report FAIL: cannot run: cannot read .*missing.def' $(REPORT_DIR)/bad_area.log
	@if python3 scripts/layout_summary.py $(REPORT_DIR)/bad_summary.txt $(REPORT_DIR)/missing_area.txt \
	    $(REPORT_DIR)/area_final.txt $(REPORT_DIR)/clock_SS.log $(REPORT_DIR)/clock_FF.log \
	    $(REPORT_DIR)/crossing_SS.log $(REPORT_DIR)/crossing_FF.log > $(REPORT_DIR)/bad_summary.log 2>&1; then \
	    echo "layout_summary wrote a summary without the placed area"; exit 1; fi
	grep '^layout_summary FAIL: no report .*missing_area.txt' $(REPORT_DIR)/bad_summary.log
	@echo "layout-report-bad-inputs: every report stops on its missing input"

# PIN TABLE
# The pin table of the integration notes, generated from the abstract LEF in views/
.PHONY: pin-table
pin-table: views/$(DESIGN).lef scripts/pin_table.py
	python3 scripts/pin_table.py views/$(DESIGN).lef doc/pin_table.rst

# HOLD CORRELATION
# The flow's worst hold ends at FF beside those of a sign-off run on the same layout
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
.PHONY: hold-compare
hold-compare: $(BUILD)/final.def scripts/hold_compare.py
	python3 scripts/hold_compare.py $(BUILD) $(SIGNOFF_DIR) > $(BUILD)/hold_compare.txt || (cat $(BUILD)/hold_compare.txt; exit 1)
	grep 'widest difference' $(BUILD)/hold_compare.txt

# RE-TIMING A FINISHED LAYOUT
# The final stage's hold ends of the layout in FINAL_DIR, read again by the current flow scripts,
# constraints and port references, beside the sign-off run on that layout. Only RETIME_DIR is written.
FINAL_DIR ?= $(BUILD)
RETIME_DIR := $(BUILD)/retime
.PHONY: hold-retime

$(RETIME_DIR)/final_references.txt: $(FINAL_DIR)/final.def $(FINAL_DIR)/final_SS.spef $(FINAL_DIR)/final_FF.spef $(SEQ_LIBS) \
    scripts/port_references.tcl scripts/read_layout.tcl $(SDC_ALL)
	$(call port_references,$(FINAL_DIR)/final.def,$(FINAL_DIR)/final_SS.spef,$(FINAL_DIR)/final_FF.spef,$@)

$(RETIME_DIR)/final_hold_ends_func.txt: $(FINAL_DIR)/final.odb $(FINAL_DIR)/final_SS.spef $(FINAL_DIR)/final_FF.spef \
    $(RETIME_DIR)/final_references.txt $(SDC_ALL) flow/setup.tcl flow/closure.tcl flow/retime.tcl
	RESULTS_DIR=$(abspath $(RETIME_DIR)) FINAL_DIR=$(abspath $(FINAL_DIR)) SDC_FILE=$(abspath $(SDC_FUNC)) \
	    SHIFT_SDC_FILE=$(abspath sdc/$(DESIGN)_shift.sdc) PORT_REFERENCES=$(abspath $(RETIME_DIR)/final_references.txt) \
	    $(PNR) flow/retime.tcl > $(RETIME_DIR)/retime.log 2>&1 || (tail -20 $(RETIME_DIR)/retime.log; exit 1)

hold-retime: $(RETIME_DIR)/final_hold_ends_func.txt scripts/hold_compare.py
	python3 scripts/hold_compare.py $(RETIME_DIR) $(SIGNOFF_DIR) > $(RETIME_DIR)/hold_compare.txt \
	    || (cat $(RETIME_DIR)/hold_compare.txt; exit 1)
	grep 'widest difference\|better than sign-off' $(RETIME_DIR)/hold_compare.txt
