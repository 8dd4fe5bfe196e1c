source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]

# LAYOUT
# A finished final stage, read from FINAL_DIR and never written back
read_db $::env(FINAL_DIR)/final.odb
set ::clock_tree_built 1

# PARASITICS
# Each scene reads its own corner's extraction, then the constraints as in the final stage
read_spef -corner ss $::env(FINAL_DIR)/final_SS.spef
read_spef -corner ff $::env(FINAL_DIR)/final_FF.spef
read_constraints

# The registers that the port delays of each mode count from
set references [open $::env(RESULTS_DIR)/final_references_read.txt w]
proc record_references {mode} {
    foreach key [lsort [array names ::nearest_sink]] {
        lassign [split $key ,] clock scene
        puts $::references "$mode $scene $clock [get_full_name $::nearest_sink($key)]"
    }
}

# HOLD ENDS
report_clock_slack $::env(RESULTS_DIR)/final_slack.txt
report_checks -path_delay min -scene ff -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(RESULTS_DIR)/final_ff_hold.txt
write_hold_ends func
record_references func

read_mode_constraints shift $::env(SHIFT_SDC_FILE)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(RESULTS_DIR)/final_shift_hold.txt
write_hold_ends shift
record_references shift
close $references
