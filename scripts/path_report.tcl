source [file join [file dirname [info script]] read_layout.tcl]

set path_count 5
set stage_count 3

proc give_up {message} {
    puts "path_report FAIL: $message"
    exit 1
}

# INPUTS
# The routed layout is timed only with its extracted parasitics of the corner. The port delays of
# the constraints refer to the mean clock arrival, so the tree is declared built and the SPEF is
# read before the constraints, as in the final stage.
if {[catch {
    set def_file [require_env DEF]
    set corner [require_env CORNER]
    set mode [require_env MODE]
    set sdc_file [require_env SDC]
    set spef_file [require_env SPEF]
    if {![file readable $spef_file]} { error "cannot read $spef_file" }
    read_layout $def_file $corner
    if {![layout_is_routed]} { error "[file tail $def_file] is not routed" }
    set parasitics [read_parasitics $spef_file]
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
} message]} {
    give_up "cannot run: $message"
}

puts "path_report: corner $corner, mode $mode, [file tail $def_file], parasitics $parasitics"

# WORST PATHS
# The stages of a path are read from its full report, from the launch clock pin to the data
# arrival, so that the clock-to-output delay and the wires count as stages of their own
proc costly_stages {side end} {
    # The report runs in the scope of with_output_to_variable, so its words are substituted here
    with_output_to_variable text [list report_checks -path_delay $side -to $end -format full -digits 1]
    set steps {}
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} break
        if {![regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay pin cell]} continue
        if {$delay == 0} continue
        if {$cell in {in out}} {
            set name "port $pin"
        } elseif {[get_property [get_pins -quiet $pin] direction] eq "input"} {
            set name "wire to $pin"
        } else {
            set name "$pin ($cell)"
        }
        lappend steps [list $delay $name]
    }
    return [lrange [lsort -real -decreasing -index 0 $steps] 0 [expr {$::stage_count - 1}]]
}

# The path objects are read out before any report, which runs a new search and frees them
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack]
    if {$paths eq ""} { give_up "no $check path in mode $mode" }
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { give_up "no $check slack on a path" }
        lappend found [list $slack [get_property $path startpoint] [get_property $path endpoint] \
            [get_name [get_property $path endpoint_clock]]]
    }

    puts ""
    puts [format "%-5s %10s  %-10s %s" $check slack_ps clock "start -> end"]
    set rank 0
    foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$path_count - 1}]] {
        lassign $entry slack start end clock
        puts [format "%-5d %10.1f  %-10s %s -> %s" [incr rank] $slack $clock [get_full_name $start] [get_full_name $end]]
        set stages [costly_stages $side $end]
        if {$stages eq ""} { give_up "path to [get_full_name $end] has no stages" }
        foreach stage $stages {
            lassign $stage delay name
            puts [format "%17s %6.1f ps  %s" "" $delay $name]
        }
    }
}
puts ""
puts "path_report PASS: corner $corner, mode $mode"
