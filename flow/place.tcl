source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_stage 3_pdn

# Signals route on M2 to M7. M1 holds only the cells' own pins, and M8 and M9 carry the chip grid.
set_routing_layers -signal M2-M7 -clock M2-M7

# SCAN SWAP
# The constraints are read after the swap, since they name the registers that it replaces
swap_scan_flops
read_constraints

# The hand-placed clock cells carry the generated clocks and the matched root delay
set_dont_touch [get_cells {u_clkgen.u_mux_dfi.u_mux u_clkgen.u_mux_host.u_mux u_clkgen.u_mux_reg.u_mux u_clkgen.u_root_delay.u_stage0 u_clkgen.u_root_delay.u_stage1}]

# FIRST PLACEMENT AND STITCHING
global_placement -skip_io -density 0.70
stitch_chains 16 $::env(RESULTS_DIR)/scan_chains.txt
source [file join [file dirname [info script]] pins.tcl]

# GLOBAL PLACEMENT
# The lowest density that the placer takes here (the cells fill 69.9% of the free area). At 0.72 the
# global routes ended with 15 gcell edges over capacity at the macro edges, at 0.70 with 3 (run r37).
global_placement -timing_driven -routability_driven -density 0.70

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_slack $::env(RESULTS_DIR)/place_slack.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(RESULTS_DIR)/place_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(RESULTS_DIR)/place_hold_paths.txt
report_design_area

write_stage 4_place

# CONGESTION
# A global route of the placed cells gives the overflow; the routes are not kept
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
