# TIMED GATE-LEVEL SIMULATION
# The SDF is given on the command line, which reports what it annotated. The run fails unless every
# cell and net of the file was found. Timing checks only report, to edge_*.tchk.
POPPY ?= poppy

edge_sim_run = taskset -c $(CPUS) $(POPPY) sim --threads 1 --timescale 1ps/1fs -I $(dir $(1)) -sdf max:edge_sim_tb.dut=$(2) \
    -tchk_report $(basename $(3)).tchk --top edge_sim_tb -f $(1) > $(3) 2>&1 \
    && grep '^\[sdf\]' $(3) | cut -c1-200 \
    && grep -q '^\[sdf\] .*(0 not found, 0 CELLTYPE mismatch).* 0 unresolved.* parse errors 0' $(3)
