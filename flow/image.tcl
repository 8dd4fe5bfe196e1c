source [file join [file dirname [info script]] .. scripts read_layout.tcl]

set stage [require_env IMAGE_STAGE]
set image_dir [require_env IMAGE_DIR]
set def_file $::env(RESULTS_DIR)/[expr {$stage eq "place" ? "4_place" : "final"}].def
read_layout $def_file SS
file mkdir $image_dir

set block [ord::get_db_block]
set die [$block getDieArea]
set die_area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
set width 1600

# Supply nets, pin markers and instance names are left out of every picture
set common_options {}
foreach option {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Names} {
    lappend common_options -display_option [list $option false]
}

proc save {name args} {
    set file [file join $::image_dir $name.png]
    file delete $file
    save_image -area $::die_area -width $::width {*}$::common_options {*}$args $file
    if {![file exists $file]} { error "no picture written for $name" }
}

proc um {value} { return [expr {$value / 1000.0}] }

# MACROS
# Each macro is highlighted and named, and its pin edge is marked on the side that its pins face
proc short_name {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_merge\[(\d+)\]\.u_merge\.u_(\w+)\.} $name -> subchannel unit]} { return "$unit sc$subchannel" }
    if {[regexp {^u_return\.u_(\w+)\.} $name -> unit]} { return $unit }
    return $name
}

proc mark_macros {} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set middle_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set middle_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        gui::highlight_inst [$inst getName] 1
        gui::add_label $middle_x $middle_y [short_name [$inst getName]] center white 11

        # Pins sit on the west edge of the master, so a mirrored macro has them on the east
        if {[$inst getOrient] in {MY R180}} {
            gui::add_label [um [$box xMax]] [um [$box yMax]] "pins |" {top right} cyan 10
        } else {
            gui::add_label [um [$box xMin]] [um [$box yMax]] "| pins" {top left} cyan 10
        }
    }
}

# DEVICE COLUMNS
# The floorplan stage records the column edges, which are drawn as rulers over the die height.
# A ruler always prints its length, so the picture's title says what the number is.
proc mark_columns {} {
    set record $::env(RESULTS_DIR)/floorplan.txt
    if {![file readable $record]} { error "cannot read $record" }
    set top [lindex $::die_area 3]
    set found 0
    foreach line [split [read [set channel [open $record]]] \n] {
        if {![regexp {^column (\d+) (\S+) (\S+)} $line -> device west east]} continue
        gui::add_label [expr {($west + $east) / 2}] [expr {$top - 4}] "device $device" center yellow 12
        if {$west > [lindex $::die_area 0] + 1} { gui::add_ruler $west 0 $west $top "" }
        incr found
    }
    close $channel
    if {$found == 0} { error "$record names no device columns" }
}

if {$stage eq "place"} {
    # PLACEMENT
    # Without layers the standard cells show as dim outlines under the macros
    gui::set_display_controls {Layers/*} visible false
    mark_macros
    mark_columns
    set height [format %.1f [lindex $die_area 3]]
    gui::add_label 4 2 "placement: device columns between the cyan rulers (die height $height um), macro pins on the side marked pins" {bottom left} white 14
    save place -display_option {Nets/Signal false} -display_option {Nets/Clock false}
    exit
}

# ROUTED BLOCK
# Fill is hidden, so that the wires of M4 to M7 show over the cells
set fill_option {-display_option {{Instances/Physical/Fill cell} false}}
mark_macros
gui::add_label 4 2 "routed block: all routing layers, fill hidden" {bottom left} white 14
save routed {*}$fill_option
gui::clear_highlights -1
gui::clear_labels

# CLOCK TREES
# Each tree is traced back from its register and macro clock pins through buffers, inverters and
# clock gates to the clock mux at its root
read_sdc $::env(SDC_FILE)

proc clock_inputs {inst} {
    set nets {}
    set is_gate [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} continue
        lappend nets [$iterm getNet]
    }
    return $nets
}

proc trace_tree {clock} {
    set pins [all_registers -edge_triggered -clock_pins -clock $clock]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {$clock in [lmap c [get_property $pin clocks] { get_name $c }]} { lappend pins $pin }
        }
    }
    set nets {}
    set cells {}
    foreach pin $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set inputs [clock_inputs $inst]
            if {[llength $inputs] != 1} break
            dict set cells [$inst getName] 1
            set net [lindex $inputs 0]
        }
    }
    return [list [llength $pins] [dict keys $nets] [dict keys $cells]]
}

set clock_options {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
lappend clock_options {*}$fill_option
gui::set_display_controls {Layers/*} visible false
foreach clock {clk_dfi clk_host clk_reg} {
    if {[get_clocks -quiet $clock] eq ""} { error "the constraints define no clock $clock" }
    lassign [trace_tree [get_clocks $clock]] sinks nets cells
    if {[llength $nets] < 2} { error "no clock tree found for $clock" }
    foreach net $nets { gui::highlight_net $net 0 }
    foreach cell $cells { gui::highlight_inst $cell 2 }
    set top [lindex $die_area 3]
    gui::add_label 4 [expr {$top - 4}] "$clock: [llength $cells] buffers and gates, [llength $nets] nets, $sinks clock pins" {top left} white 14
    save clock_$clock {*}$clock_options
    gui::clear_highlights -1
    gui::clear_labels
}
gui::set_display_controls {Layers/*} visible true

# CONGESTION
# The final placement is routed again globally with the layers and reserves of the routing stage,
# and the heat map gives the use of each gcell against its capacity. The detailed wires are dropped
# first, because the global router passes over nets that already carry wires.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1
global_route -allow_congestion -congestion_report_file [file join $image_dir congestion.rpt]
gui::set_heatmap Routing rebuild
mark_macros
gui::clear_highlights -1
gui::add_label 4 2 "global-route congestion: use of each gcell against its capacity, blue low to red high" {bottom left} white 14
save congestion -display_option {Nets/Signal false} -display_option {Nets/Clock false} {*}$fill_option \
    -display_option {{Heat Maps/Routing Congestion} true}
