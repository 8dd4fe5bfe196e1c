source [file join [file dirname [info script]] read_layout.tcl]

proc give_up {message} {
    puts "clock_pin_slew FAIL: $message"
    exit 1
}

# INPUTS
# The clock-pin slew limit of the specification holds at the typical corner, where a tree that
# meets its aim at SS can still miss it on a long leaf wire, since wire delay scales less than
# cell delay between the corners
if {[catch {
    set def_file [require_env DEF]
    set spef_file [require_env SPEF]
    set sdc_file [require_env SDC]
    set out_file [require_env OUT]
    set limit [require_env LIMIT_PS]
    if {![file readable $spef_file]} { error "cannot read $spef_file" }
    read_layout $def_file TT
    if {![layout_is_routed]} { error "[file tail $def_file] is not routed" }
    puts "clock_pin_slew: [read_parasitics $spef_file]"
    set ::clock_tree_built 1
    read_sdc $sdc_file
    foreach clock [all_clocks] { set_propagated_clock $clock }
    puts "clock_pin_slew: constraints read"
} message]} {
    give_up "cannot run: $message"
}

# SLEW AT EVERY REGISTER CLOCK PIN
set macros {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64}
set slews {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} { give_up "no slew at [get_full_name $pin]" }
    lappend slews [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
}
if {![llength $slews]} { give_up "no register clock pins" }
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach row $slews {
    if {[lindex $row 0] > $limit} { incr over }
}

set out [open $out_file w]
puts $out [format "clock_pin_slew corner TT limit_ps %.1f pins %d worst_ps %.1f over %d" $limit [llength $slews] \
    [lindex $slews 0 0] $over]
foreach row [lrange $slews 0 19] {
    puts $out [format "pin %.1f %s net %s" {*}$row]
}
close $out
puts [format "clock_pin_slew: worst %.1f ps at TT over %d pins, %d over %.1f ps" [lindex $slews 0 0] [llength $slews] $over $limit]
