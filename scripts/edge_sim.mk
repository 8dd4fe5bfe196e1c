# TIMED GATE-LEVEL SIMULATION
# The divided clock edges of the final layout, with its delays at SS and FF, across every reset
EDGE_DIR = $(BUILD)/edge_sim
EDGE_CORNERS := SS FF
EDGE_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
EDGE_BAD_ROOT := u_clkgen.u_mux_host.u_mux
EDGE_BAD_DELAY := 100

.PHONY: edge-sim edge-sim-bad
edge-sim: $(foreach corner,$(EDGE_CORNERS),$(EDGE_DIR)/edge_$(corner).pass)
.SECONDARY: $(foreach corner,$(EDGE_CORNERS),$(EDGE_DIR)/$(corner).sdf $(EDGE_DIR)/sample_pins_$(corner).txt)

# DELAYS
# The timer writes min::max with no typical value, so every triple is set to the corner's max
$(EDGE_DIR)/%.sdf $(EDGE_DIR)/sample_pins_%.txt: $(BUILD)/final.v $(BUILD)/final_%.spef scripts/write_sdf.tcl $(SDC_FUNC)
	@mkdir -p $(EDGE_DIR)
	CORNER=$* RESULTS_DIR=$(abspath $(BUILD)) OUT_DIR=$(abspath $(EDGE_DIR)) SDC_FILE=$(abspath $(SDC_FUNC)) \
	    taskset -c $(CPUS) sta -no_splash -exit scripts/write_sdf.tcl > $(EDGE_DIR)/sdf_$*.log 2>&1 || (tail -20 $(EDGE_DIR)/sdf_$*.log; exit 1)
	sed -E 's/\((-?[0-9.]+)::(-?[0-9.]+)\)/(\2:\2:\2)/g' $(EDGE_DIR)/final_$*.sdf > $(EDGE_DIR)/$*.sdf
	rm $(EDGE_DIR)/final_$*.sdf

# CELL MODELS
# The kit has RVT models only, in ns with 10 ps steps: each is copied in ps, and LVT and SLVT
# twins of the same function are made from it
$(EDGE_DIR)/cells/done: $(EDGE_CELL_MODELS)
	@test -n "$(EDGE_CELL_MODELS)" || { echo "edge-sim: no ASAP7 cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell" >&2; exit 1; }
	@mkdir -p $(dir $@)
	for model in $(EDGE_CELL_MODELS); do \
	    name=$$(basename $$model .v); \
	    sed 's|`timescale.*|`timescale 1ps/1fs|' $$model > $(dir $@)$$name.v; \
	    for vt in L SL; do \
	        { echo '`timescale 1ps/1fs'; awk '/^module /,/^endmodule/' $$model | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; } > $(dir $@)$${name}_$$vt.v; \
	    done; \
	done
	touch $@

# WATCHED PINS AND SOURCES
$(EDGE_DIR)/edge_sim_pins.svh: $(foreach corner,$(EDGE_CORNERS),$(EDGE_DIR)/sample_pins_$(corner).txt) scripts/edge_sim_pins.py
	python3 scripts/edge_sim_pins.py $@ $(filter %.txt,$^)

$(EDGE_DIR)/files.f: $(EDGE_DIR)/cells/done $(BUILD)/final.v $(wildcard models/*.v) tb/edge_sim_tb.sv
	echo '`timescale 1ps/1fs' > $(EDGE_DIR)/timescale.v
	{ echo $(abspath $(EDGE_DIR))/timescale.v; ls $(abspath $(EDGE_DIR))/cells/*.v; echo $(abspath $(EDGE_DIR))/timescale.v; \
	  echo $(abspath $(wildcard models/*.v) $(BUILD)/final.v tb/edge_sim_tb.sv) | tr ' ' '\n'; } > $@

# RUNS
# edge_sim_run (tools/edge_sim.mk) takes the file list, the SDF and the log
$(EDGE_DIR)/edge_%.pass: $(EDGE_DIR)/%.sdf $(EDGE_DIR)/files.f $(EDGE_DIR)/edge_sim_pins.svh
	@rm -f $@
	$(call edge_sim_run,$(EDGE_DIR)/files.f,$(EDGE_DIR)/$*.sdf,$(EDGE_DIR)/edge_$*.log); status=$$?; \
	    grep '^edge_sim' $(EDGE_DIR)/edge_$*.log | tail -12; \
	    test $$status -eq 0 && grep -q '^edge_sim PASS' $(EDGE_DIR)/edge_$*.log
	touch $@

# BAD INPUT
# Extra delay on the clk_host root must fail the offset and crossing checks
edge-sim-bad: $(EDGE_DIR)/SS.sdf $(EDGE_DIR)/files.f $(EDGE_DIR)/edge_sim_pins.svh
	python3 scripts/delay_root.py $(EDGE_DIR)/SS.sdf $(EDGE_DIR)/bad_SS.sdf $(EDGE_BAD_ROOT) $(EDGE_BAD_DELAY)
	@if $(call edge_sim_run,$(EDGE_DIR)/files.f,$(EDGE_DIR)/bad_SS.sdf,$(EDGE_DIR)/edge_bad_SS.log); then \
	    echo "edge-sim passed $(EDGE_BAD_DELAY) ps on $(EDGE_BAD_ROOT)"; exit 1; fi
	grep '^edge_sim' $(EDGE_DIR)/edge_bad_SS.log | grep -v 'FAIL: ' | tail -8
	grep -m 3 'FAIL: .* from the clk_dfi edge' $(EDGE_DIR)/edge_bad_SS.log
	grep -m 1 'FAIL: crossing .* skewed' $(EDGE_DIR)/edge_bad_SS.log
	rm $(EDGE_DIR)/bad_SS.sdf
	@echo "edge-sim-bad: the edge check fails on $(EDGE_BAD_DELAY) ps of extra clk_host root delay"
