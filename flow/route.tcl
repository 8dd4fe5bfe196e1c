source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]
read_stage 5_cts
set ::clock_tree_built 1
wire_values
estimate_parasitics -placement
read_constraints

# LAYERS
# Signals route on M2 to M7. M1 holds only the cells' own pins, and M8 and M9 carry the chip grid.
# Clock nets keep to M4 to M7, whose resistance is about half that of M2 and M3. With M2 and M3
# allowed, 30% of the clock wire ran there and the trees came out 50 to 90 ps slower than the M5
# estimate that built them.
set_routing_layers -signal M2-M7 -clock M4-M7

# Without a reserve the global routes fill 3.9% of the die beyond what detailed routing can take, at
# the pin channels of the centre columns. M2 carries the escapes from the cells' M1 pins, so it keeps
# the largest reserve, M3 the next, and the long layers a small one.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1

# GLOBAL ROUTE
global_route -congestion_report_file $::env(RESULTS_DIR)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack $::env(RESULTS_DIR)/global_route_slack.txt

# REPAIR ON GLOBAL ROUTES
repair_design -case_ports
repair_timing -setup -setup_margin 5
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 1 -max_buffer_percent 30
pad_hold_ends -global_routing
set_dont_use $hold_cells
detailed_placement
check_placement
file delete -force $::env(RESULTS_DIR)/route_congestion.rpt
global_route -congestion_report_file $::env(RESULTS_DIR)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack $::env(RESULTS_DIR)/global_route_repaired_slack.txt

# Detailed routing starts only from global routes that fit within the capacity left by the layer
# adjustments above. The router writes the report only when a gcell edge is over that capacity, with
# one entry for each, and stops its rounds once every such edge still has free tracks. A count
# above zero stops the stage unless signoff/pending lists global_route_overflow.
set overflow 0
if {[file exists $::env(RESULTS_DIR)/route_congestion.rpt]} {
    set report [open $::env(RESULTS_DIR)/route_congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $report]]
    close $report
}
set report [open $::env(RESULTS_DIR)/route_overflow.txt w]
puts $report "gcell_edges_over_adjusted_capacity $overflow"
close $report
if {$overflow > 0} {
    set pending [open signoff/pending]
    set listed [regexp -line {^global_route_overflow\s} [read $pending]]
    close $pending
    if {!$listed} {
        error "global route: $overflow gcell edges over capacity, see route_congestion.rpt"
    }
    puts "LISTED global route: $overflow gcell edges over capacity (open item global_route_overflow)"
}

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/route_antennas.rpt

# FILL
# Fillers go in after routing. The kit's fillers carry only the rails, which the grid already drew,
# and each threshold voltage has its own, to continue the implant of its neighbours.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_slack $::env(RESULTS_DIR)/route_slack.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(RESULTS_DIR)/route_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(RESULTS_DIR)/route_hold_paths.txt
report_design_area

write_stage 6_route
