# MURPHI MODELS
MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := merge_entry slot_pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# Stuck states are deadlocks. Both models have an idle rule for the legal end state.
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.result)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A run that hits the time limit or reports an error leaves no result file.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -A3 -E 'Status:|State Space Explored:' $(MODEL_BUILD)/$*.log | grep -v '^--'; \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(MODEL_TIME_LIMIT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: check failed, trace in $(MODEL_BUILD)/$*.log"; exit 1; fi
	@grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log > $@

# ADMISSION PROOF
# The merge buffer against its release 1.2 copy, by k-induction. The new copy is first cut
# onto the reference at every register that both hold (model/admission_cut.py), and the three
# groups of assertions are proven as separate tasks. Only a proof passes: a counterexample, an
# undecided induction, an error or the time limit fails the target.
ADMISSION_BUILD := build/model/admission
ADMISSION_TIME_LIMIT := 3000
ADMISSION_TASKS := shared pairs ports
ADMISSION_SOURCES := model/admission.sby model/admission_cut.py model/admission_cells.v \
    model/rse_merge_buffer_miter.sv model/rse_merge_buffer_ref.sv models/fakeregfile_64x64.v \
    rtl/rse_pkg.sv rtl/rse_clock_gate.sv rtl/rse_sram_2p.sv rtl/rse_merge_entry.sv

# The bad input inverts the row comparison that a pair takes when its second entry loads
ADMISSION_BREAK ?= s/row_equal <= new_same_row\[i\];/row_equal <= ~new_same_row[i];/

.PHONY: admission-proof admission-proof-bad

admission-proof: $(ADMISSION_SOURCES) rtl/rse_merge_buffer.sv
	@rm -rf $(ADMISSION_BUILD)/proof $(ADMISSION_BUILD)/run_[a-z]*; mkdir -p $(ADMISSION_BUILD)/proof
	timeout $(ADMISSION_TIME_LIMIT) yosys -y model/admission_cut.py -- $(ADMISSION_BUILD)/proof/miter.il \
	  rtl/rse_merge_buffer.sv > $(ADMISSION_BUILD)/proof/cut.log 2>&1 \
	  || { tail -5 $(ADMISSION_BUILD)/proof/cut.log; exit 1; }
	timeout $(ADMISSION_TIME_LIMIT) sby -f --prefix $(ADMISSION_BUILD)/run model/admission.sby \
	  $(ADMISSION_TASKS) > $(ADMISSION_BUILD)/proof/sby.log 2>&1; \
	status=$$?; \
	grep -E 'successful proof|DONE' $(ADMISSION_BUILD)/proof/sby.log; \
	for task in $(ADMISSION_TASKS); do \
	  grep -q 'DONE (PASS' $(ADMISSION_BUILD)/run_$$task/logfile.txt 2>/dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "admission-proof: no proof, logs in $(ADMISSION_BUILD)"; exit 1; fi

# Passes only when a task finds a counterexample in the broken copy
admission-proof-bad: $(ADMISSION_SOURCES) rtl/rse_merge_buffer.sv
	@rm -rf $(ADMISSION_BUILD)/bad $(ADMISSION_BUILD)/run_bad_*; mkdir -p $(ADMISSION_BUILD)/bad
	sed '$(ADMISSION_BREAK)' rtl/rse_merge_buffer.sv > $(ADMISSION_BUILD)/bad/rse_merge_buffer.sv
	@! cmp -s rtl/rse_merge_buffer.sv $(ADMISSION_BUILD)/bad/rse_merge_buffer.sv \
	  || { echo "admission-proof-bad: ADMISSION_BREAK changed nothing"; exit 1; }
	timeout $(ADMISSION_TIME_LIMIT) yosys -y model/admission_cut.py -- $(ADMISSION_BUILD)/bad/miter.il \
	  $(ADMISSION_BUILD)/bad/rse_merge_buffer.sv > $(ADMISSION_BUILD)/bad/cut.log 2>&1 \
	  || { tail -5 $(ADMISSION_BUILD)/bad/cut.log; exit 1; }
	timeout $(ADMISSION_TIME_LIMIT) sby -f --prefix $(ADMISSION_BUILD)/run model/admission.sby \
	  $(ADMISSION_TASKS:%=bad_%) > $(ADMISSION_BUILD)/bad/sby.log 2>&1; \
	grep -E 'failed assertion|DONE' $(ADMISSION_BUILD)/bad/sby.log; \
	grep -q 'DONE (FAIL' $(ADMISSION_BUILD)/bad/sby.log \
	  || { echo "admission-proof-bad: the broken copy was not refuted"; exit 1; }
