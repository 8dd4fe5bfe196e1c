source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]
read_stage 6_route
set ::clock_tree_built 1
set_routing_layers -signal M2-M7 -clock M4-M7

# TIMING ON EXTRACTED WIRES
# The parasitics come from the sign-off extraction of the routed layout, since the router's own read
# clock paths up to 4 ps faster and left port hold ends under their margin at sign-off. They are read
# ahead of the constraints, whose port delays count from the arrivals at their reference registers.
read_spef $::env(RESULTS_DIR)/6_route.spef
read_constraints
report_clock_slack $::env(RESULTS_DIR)/eco_before_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/eco_before_limits.txt

# REPAIR
# The scan_en tree is repaired without its functional case analysis, as in the clock tree stage.
# Only new and resized cells may move in legalization, so that the routed neighbourhood stays as it is
remove_fillers
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# PORT BUFFERS
# Each port meets a buffer or an inverter first. Ports whose net reaches another kind of cell, such
# as the valid inputs, the resets, the scan inputs and the gates of the scan outputs, get one here,
# ahead of the repairs, which then see its wire. The two clock ports keep their roots as they are.
proc port_buffer_needed {net} {
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set port_buffers 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk_dfi scan_clk}} continue
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || ![port_buffer_needed $net]} continue
    set fixed {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} { lappend fixed [$iterm getInst] }
    }
    foreach inst $fixed { $inst setDoNotTouch 0 }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets -of_objects $port] \
        -buffer_name port_buffer_$port_buffers -net_name port_buffer_$port_buffers
    foreach inst $fixed { $inst setDoNotTouch 1 }
    incr port_buffers
}
puts "ECO: $port_buffers port buffers"

# The sign-off extraction read two slews 4% above this one's, just over the limit of 320 ps at SS,
# so the limits are repaired with a margin of 10%. The nets that test_mode holds constant carry no
# slew under case analysis, but sign-off checks them, and in run r30 an inverter of test_mode drove
# ten loads at 506 ps. Its case analysis is lifted for these repairs like that of scan_en.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
# Hold is repaired to 3 ps, which with the 3 ps of the flow's hold uncertainty keeps the 6 ps that
# sign-off read within 0.1 ps in the functional mode before the uncertainty (run r31)
repair_timing -hold -hold_margin 3 -max_buffer_percent 30
pad_hold_ends
report_clock_slack $::env(RESULTS_DIR)/eco_repaired_slack.txt

# SHIFT MODE HOLD
# The shift mode's own hold ends, chiefly the scan inputs at the heads of the chains, which the
# functional mode holds constant. Its constraints replace the functional ones for the rest of the
# session, so the reports below are of the shift mode and the final stage times the functional one.
read_mode_constraints shift $::env(SHIFT_SDC_FILE)
report_clock_slack $::env(RESULTS_DIR)/eco_shift_before_slack.txt

# In the shift mode sign-off reads hold at the return path's capture registers, behind clock gates
# that the test enable holds open, 1.1 ps worse than this session does (run r27), so the margin
# here is 1.5 ps wider to keep 6 ps there, the flow's 3 ps of hold uncertainty included
repair_timing -hold -hold_margin 4.5 -max_buffer_percent 30
pad_hold_ends
set_dont_use $hold_cells

# Legalizes the cells that are new or changed since the snapshot, with every other cell locked
proc legalize_changed {block masters} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

legalize_changed $block $masters

# Legalization can move a hold buffer away from its end in a dense region, so that the weak cell
# drives a long wire over the slew limit (up to 474 ps against 320 at SS on the layout of r24).
# The limits are therefore repaired again on the legal placement, and only what this adds or
# resizes is legalized once more.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin 10 -cap_margin 10
set_case_analysis 1 [get_ports {scan_en test_mode}]
legalize_changed $block $masters
global_route -end_incremental

# REROUTE AND FILL
detailed_route -output_drc $::env(RESULTS_DIR)/eco_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/eco_antennas.rpt
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# LIMITS ON THE ROUTES
# The nets that hold repair adds count without wire until they are routed, so a weak hold cell can
# end up driving a long route over the slew limit (a scan input at 570 ps in run r38). The limits
# are repaired once more on the extracted routes, and only what this adds or resizes is legalized
# and routed.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/eco_routed_limits.txt
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin 10 -cap_margin 10
set_case_analysis 1 [get_ports {scan_en test_mode}]
legalize_changed $block $masters
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# ROUTER MARKERS
# The router can end its rounds with a marker that no round clears, such as a V5 cut spacing over
# the sc1 mask SRAM in run r48. The nets that the markers name are ripped up and routed again, up to
# three times. eco_drc.rpt ends as the last report, and the first stays as eco_drc_0.rpt.
proc marker_nets {report} {
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
        }
    }
    close $file
    return [dict keys $nets]
}

set report $::env(RESULTS_DIR)/eco_drc.rpt
file copy -force $report $::env(RESULTS_DIR)/eco_drc_0.rpt
for {set round 1} {$round <= 3} {incr round} {
    set names [marker_nets $report]
    if {![llength $names]} break
    puts "ECO: round $round routes [llength $names] nets with router markers again: $names"
    remove_fillers
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "router marker on $name, which is not a net of the block" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set report $::env(RESULTS_DIR)/eco_drc_$round.rpt
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
    global_connect
    check_placement
}
if {$report ne "$::env(RESULTS_DIR)/eco_drc.rpt"} { file copy -force $report $::env(RESULTS_DIR)/eco_drc.rpt }

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_slack $::env(RESULTS_DIR)/eco_shift_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/eco_shift_limits.txt
report_design_area

write_stage 7_eco
