source [file join [file dirname [info script]] read_layout.tcl]

proc give_up {message} {
    puts "port_references FAIL: $message"
    exit 1
}

# INPUTS
# One corner a session, with the extracted parasitics read before the constraints and the tree
# declared built, as sign-off times the layout
if {[catch {
    set def_file [require_env DEF]
    set corner [require_env CORNER]
    set sdc_file [require_env SDC]
    set spef_file [require_env SPEF]
    set out_file [require_env OUT]
    if {![file readable $spef_file]} { error "cannot read $spef_file" }
    read_layout $def_file $corner
    if {![layout_is_routed]} { error "[file tail $def_file] is not routed" }
    read_parasitics $spef_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
} message]} {
    give_up "cannot run: $message"
}

# REFERENCE REGISTERS
# The constraints as the timer holds them, one register per clock for every port delay
set sdc_copy $out_file.sdc
write_sdc -no_timestamp $sdc_copy
set name {(?:\{([^\}]+)\}|([^ \]]+))}
set picks {}
set file [open $sdc_copy]
foreach line [split [read $file] \n] {
    if {![regexp "^set_(?:input|output)_delay .*-clock \\\[get_clocks $name\\\].*-reference_pin \\\[get_pins $name\\\]" \
              $line -> clock bare_clock pin bare_pin]} continue
    dict set picks $clock$bare_clock $pin$bare_pin 1
}
close $file
file delete $sdc_copy
if {![dict size $picks]} { give_up "no port delay has a reference pin in [file tail $sdc_file]" }

set out [open $out_file w]
dict for {clock pins} $picks {
    if {[dict size $pins] != 1} { give_up "$clock refers to [dict size $pins] registers: [dict keys $pins]" }
    puts $out "$corner $clock [dict keys $pins]"
}
close $out
puts "port_references: [file tail $sdc_file] at $corner, [dict size $picks] clocks, written to [file tail $out_file]"
