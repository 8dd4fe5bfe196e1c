source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]
read_stage 7_eco
set ::clock_tree_built 1

# LAYOUT
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def

# Taps and fill have no logic, and the simulator and the equivalence checker have no model of them
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS_DIR)/final.v

# PARASITICS
# The sign-off extraction of the layout, written by make beside the database. The constraints come
# after it, since the port delays count from the arrivals at their reference registers.
read_spef $::env(RESULTS_DIR)/7_eco.spef
read_constraints

# REPORTS
report_clock_slack $::env(RESULTS_DIR)/final_slack.txt
foreach scene {ss ff} {
    report_checks -path_delay max -scene $scene -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(RESULTS_DIR)/final_${scene}_setup.txt
    report_checks -path_delay min -scene $scene -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(RESULTS_DIR)/final_${scene}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/final_limits.txt
write_hold_ends func

# Limits with scan_en and test_mode free, since sign-off also checks the nets that they hold constant
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/final_open_limits.txt

# SHIFT MODE
read_mode_constraints shift $::env(SHIFT_SDC_FILE)
report_clock_slack $::env(RESULTS_DIR)/final_shift_slack.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(RESULTS_DIR)/final_shift_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/final_shift_limits.txt
write_hold_ends shift
report_design_area
