# HIERARCHICAL SYNTHESIS FOR THE AREA BREAKDOWN
# The RTL of each run is synthesized again with the flow's script, its modules kept
# (tools/area_breakdown.tcl). The base run's sources come from its commit.
$(AREA_DIR)/%/hier/synth_units.v: tools/area_breakdown.tcl tools/synth.tcl | $(AREA_DIR)/base/src/flow/place.tcl
	@mkdir -p $(dir $@)
	cd $(AREA_SOURCE_$*) && SYNTH_THREADS=$(THREADS) taskset -c $(CPUS) gatesyn $(abspath tools/area_breakdown.tcl) \
	    $(abspath $(dir $@)) $(MERGE_ENTRIES) $(SDC_FUNC) $$(LC_ALL=C; echo rtl/*.sv) > $(abspath $(dir $@))/synth.log 2>&1 \
	    || (tail -20 $(dir $@)synth.log; exit 1)
	grep -h "FLOW-040" $(dir $@)synth.log
