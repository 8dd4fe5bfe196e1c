source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_stage 4_place
read_constraints

set block [ord::get_db_block]

# CLOCK ROOT PLACEMENT
# Placement draws the clock generator towards the reset and register port pins on the west edge, but
# its root cells belong beside the clk_dfi pin at the south centre. They are moved to the pin as one
# group, so that the three trees start level and no long root wire runs ahead of them.
set root_cells [get_cells {u_clkgen.u_mux_dfi.u_mux u_clkgen.u_root_delay.* u_clkgen.div_host_q* u_clkgen.div_reg_q*
    u_clkgen.u_mux_host.u_mux u_clkgen.u_mux_reg.u_mux}]
foreach mux {u_mux_host u_mux_reg} {
    set select [get_pins -of_objects [get_nets -of_objects [get_pins u_clkgen.$mux.u_mux/B1]] -filter "direction == output"]
    lappend root_cells {*}[get_cells -of_objects $select]
}
set pin_box [[lindex [[$block findBTerm clk_dfi] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + [$block getDefUnits]}]
foreach cell $root_cells {
    set inst [$block findInst [get_full_name $cell]]
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
}
detailed_placement

# DIVIDED CLOCK INPUTS
# The divider output and its inverter into each divided clock mux also feed phase and next-state
# logic up to 110 um away, and repair put a slow buffer on that net, which added about 55 ps to the
# clk_host root. Those other loads move to a tap buffer beside the root, so that the clock path from
# the divider flop to the mux drives its next clock cell alone.
proc split_clock_net {clock_pin tap_name} {
    set block [ord::get_db_block]
    set net [get_nets -of_objects $clock_pin]
    set others {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name $pin] ne [get_full_name $clock_pin]} { lappend others $pin }
    }
    if {[llength $others]} {
        set dbu [$block getDefUnits]
        lassign [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $others -buffer_name $tap_name -net_name $tap_name \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}]]
    }
    set_dont_touch [get_nets -of_objects $clock_pin]
}
foreach mux {u_mux_host u_mux_reg} {
    set clock_input [get_pins u_clkgen.$mux.u_mux/B1]
    set inverter [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_input] -filter "direction == output"]]
    split_clock_net $clock_input ${mux}_phase_tap
    split_clock_net [get_pins -of_objects $inverter -filter "direction == input"] ${mux}_divider_tap
}
detailed_placement

# The divider outputs still feed their own next-state logic where placement left it, and those long
# nets get buffers now, so that the balance below measures the roots as they will stay
estimate_parasitics -placement
repair_design
detailed_placement
foreach cell $root_cells {
    lassign [[$block findInst [get_full_name $cell]] getLocation] x y
    puts [format "CTS: %s at %.2f %.2f" [get_full_name $cell] [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
}

# MACRO CLOCK PINS
# The SRAM clock pins are taken off clk_host while the tree is built, because the tree builder would
# give them a macro tree of their own with an insertion unlike that of the registers beside them.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![get_property [sta::db_to_sta_pin $iterm] is_clock]} continue
        lappend macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "CTS: [llength $macro_clock_pins] macro clock pins detached"

# DIVIDER AND ROOT
# The divided roots start at a divider flop, whose SDFHx1 takes 115 ps at SS from clock to QN. The
# largest SLVT scan flop takes 50 ps. The clock muxes and the divider inverters are SLVT too, since
# every picosecond at the roots adds to all three insertions.
set dividers [get_cells {u_clkgen.div_host_q* u_clkgen.div_reg_q*}]
replace_cell $dividers SDFHx4_ASAP7_75t_SL
set_dont_touch $dividers
set clock_cells [get_cells {u_clkgen.u_mux_dfi.u_mux u_clkgen.u_mux_host.u_mux u_clkgen.u_mux_reg.u_mux}]
unset_dont_touch $clock_cells
replace_cell $clock_cells AO22x2_ASAP7_75t_SL
foreach mux {u_mux_host u_mux_reg} {
    set inverter [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_clkgen.$mux.u_mux/B1]] -filter "direction == output"]]
    replace_cell $inverter INVx2_ASAP7_75t_SL
    set_dont_touch $inverter
}

# The root delay stands for the divider on clk_dfi's own root. With two HB2xp67 stages (113 ps once
# routed) clk_dfi's tree, the largest, still ended 37 ps after clk_host's, and the balance below then
# delayed the others to it. Its second stage is a plain SLVT buffer, so that clk_dfi sets the
# insertion of all three trees with the shortest root.
set root_delay_cells {HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
set root_stages [get_cells {u_clkgen.u_root_delay.u_stage0 u_clkgen.u_root_delay.u_stage1}]
unset_dont_touch $root_stages
replace_cell [get_cells u_clkgen.u_root_delay.u_stage1] [lindex $root_delay_cells 1]
set_dont_touch $root_stages

# In the shift mode scan_clk reaches the divided roots through their muxes alone, and clk_dfi's root
# through its mux and the root delay. A copy of the root delay on the scan_clk inputs of the two
# divided muxes keeps the three trees level in that mode too, since shift paths cross domains at
# the same edge.
set shift_inputs [get_pins {u_clkgen.u_mux_host.u_mux/A1 u_clkgen.u_mux_reg.u_mux/A1}]
foreach stage {0 1} {
    insert_buffer -buffer_cell [lindex $root_delay_cells $stage] -load_pins $shift_inputs \
        -buffer_name shift_root_delay_$stage -net_name shift_root_delay_$stage
}
set_dont_touch $clock_cells
set_dont_touch [get_cells shift_root_delay_*]

# The root clock's net to the divider flops and the root delay stays as it is, since those three
# cells stand together beside the clock mux; the three trees start behind them.
set root_net [get_nets -of_objects [get_pins u_clkgen.u_mux_dfi.u_mux/Y]]
set_cts_config -skip_nets [list [get_full_name $root_net]]

# CLOCK TREES
# SLVT buffers keep the insertion of the 16,000-register clk_dfi tree near 380 ps at SS. Clock gates
# may be sized and copied, so that each gate drives its registers through one level of buffers.
# Routed, the trees came out about 33 ps later than the estimate that built them, so every level
# above the registers' own nets gets the wider spacing of the non-default rule, to keep coupling off.
# A leaf cluster spans at most 40 um. The 40 registers of a command-queue entry lie up to 47 um
# apart, and one buffer for all of them gave 61 ps of clock-pin slew at TT once routed (run r47),
# since the leaf wire, which sets that slew, is no faster at TT than at SS.
unset_dont_use [get_lib_cells {*/ICGx2_* */ICGx3_* */ICGx4_* */ICGx5_*}]
set tree_buffers {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
estimate_parasitics -placement
clock_tree_synthesis -max_skew 40 -max_slew 70 -sink_clustering_max_diameter 40 -apply_ndr full -clone_clock_gates \
    -buf_list [lmap cell $tree_buffers { string cat $cell _ASAP7_75t_SL }]

# CLOCK BALANCE
# The tree builder balances each clock alone, and the 140-register clk_reg tree ends about 100 ps
# before the other two. Each early tree gets buffers at its root until its mean arrival at SS is
# within 12 ps of the latest, so that the crossing flops see the same skew as flops of one domain.
set ::clock_tree_built 1
foreach clock [all_clocks] { set_propagated_clock $clock }

proc mean_arrival {clock scene} {
    set pins [dict get [::clock_arrival::sinks $clock] $scene]
    expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

set tree_roots [dict create \
    clk_dfi u_clkgen.u_root_delay.u_stage1/Y \
    clk_host u_clkgen.u_mux_host.u_mux/Y \
    clk_reg u_clkgen.u_mux_reg.u_mux/Y]
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[dict values [dict map {clock root} $tree_roots { mean_arrival $clock ss }]]]
set balance_tolerance 12.0
for {set round 0} {$round < 12} {incr round} {
    set means [dict map {clock root} $tree_roots { mean_arrival $clock ss }]
    puts "CTS: mean arrival at SS [dict map {clock mean} $means { format %.1f $mean }]"
    set early [dict filter $means script {clock mean} { expr {$mean < $target - $balance_tolerance} }]
    if {![dict size $early]} break
    dict for {clock mean} $early {
        set driver [get_pins [dict get $tree_roots $clock]]
        lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
        set dbu [$block getDefUnits]
        set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $loads \
            -buffer_name ${clock}_balance_$round -net_name ${clock}_balance_$round \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}]]
    }
    estimate_parasitics -placement
}

# MACRO CLOCKS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own, beside the nearest leaf buffer of its clock and fed from
# the same net, so that the macro is clocked at the depth and time of the registers around it. The
# walk passes buffers only: a leaf behind a clock gate would gate the macro, and one behind an
# inverter would clock it on the other edge.
proc leaf_buffers {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [$inst findITerm Y]
            if {[$out getNet] eq "NULL"} continue
            set drives_register 0
            foreach load [[$out getNet] getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set drives_register 1 }
            }
            if {$drives_register} { lappend leaves $inst } else { lappend pending [$out getNet] }
        }
    }
    return $leaves
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The copy stands beside its leaf and drives the wire to the macro. Placed at the macro pin, it had
# drawn that wire on the leaf's input net, which slowed the leaves beside it and put the SRAM clock
# pins up to 50 ps after the registers (run r24).
set macro_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set pins_of [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm root_net
    dict lappend pins_of [[$iterm getInst] getName] $entry
}
set leaves_of [dict create]
set index 0
dict for {macro entries} $pins_of {
    lassign [lindex $entries 0] first_pin root_net
    set key [$root_net getName]
    if {![dict exists $leaves_of $key]} { dict set leaves_of $key [leaf_buffers $root_net] }
    lassign [pin_centre $first_pin] pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach leaf [dict get $leaves_of $key] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} { set nearest $leaf; set nearest_distance $distance }
    }
    set buffer [odb::dbInst_create $block $macro_clock_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach entry $entries { [lindex $entry 0] connect $net }
    lassign [$nearest getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "CTS: %s clocked beside %s, %.1f um away" $macro [$nearest getName] \
        [expr {$nearest_distance / double([$block getDefUnits])}]]
    incr index
}
global_connect
detailed_placement

# SCAN CHAINS BY CLOCK LEAF
# Stitched on the first placement, 6,400 SI pins of r27 ended up with hold delay cells, most of them
# on hops between leaves. Each strip is now walked leaf by leaf, which left 59 SI ends under 5 ps of
# hold slack at this point, against 1,017. The chains keep their domains, lengths and ports.
restitch_chains 16 $::env(RESULTS_DIR)/cts_scan_chains.txt
set records {}
foreach name {scan_chains cts_scan_chains} {
    set file [open $::env(RESULTS_DIR)/$name.txt]
    lappend records [read $file]
    close $file
}
if {[lindex $records 0] ne [lindex $records 1]} {
    error "the chains stitched again differ from those of the placement in domain or length"
}
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival at the port registers, which exists only now
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 1

# REPAIR
# The scan_en tree switches in the shift mode and must meet the slew limit there, but the functional
# constraints hold it constant and hide its slews. The case analysis is lifted for this repair, which
# keeps a fifth of the limit for the routes to come.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
unset_dont_use $hold_cells
# Hold margins of repair are 3 ps less than before the flow's hold uncertainty took the same 3 ps
repair_timing -hold -hold_margin 2 -max_buffer_percent 30
pad_hold_ends -placement
set_dont_use $hold_cells
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_cts -out_file $::env(RESULTS_DIR)/cts_tree.txt
report_clock_slack $::env(RESULTS_DIR)/cts_slack.txt
foreach scene {ss ff} {
    puts "CTS: mean arrival at [string toupper $scene] [dict map {clock root} $tree_roots { format %.1f [mean_arrival $clock $scene] }]"
    report_clock_latency -scenes $scene -digits 1
}
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(RESULTS_DIR)/cts_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(RESULTS_DIR)/cts_hold_paths.txt
report_design_area

write_stage 5_cts
