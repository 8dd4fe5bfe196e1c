source [file join [file dirname [info script]] read_layout.tcl]

proc give_up {message} {
    puts "crossing_report FAIL: $message"
    exit 1
}

# INPUTS
# A routed layout is timed only with extracted parasitics. Until routing exists the placed layout is
# timed with estimated wires, and the report says so.
if {[catch {
    set def_file [require_env DEF]
    set corner [require_env CORNER]
    set sdc_file [require_env SDC]
    set spef_file [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]
    read_layout $def_file $corner
    read_sdc $sdc_file
    set routed [layout_is_routed]
    if {$routed && $spef_file eq ""} { error "[file tail $def_file] is routed, but no SPEF is given for $corner" }
    set parasitics [read_parasitics $spef_file]
    set tree_built [expr {[widest_clock_net] <= 100}]
    if {$tree_built} { set_propagated_clock [all_clocks] }
} message]} {
    give_up "cannot run: $message"
}

set stage [expr {$routed ? "routed" : "placed, not routed yet"}]
set clocking [expr {$tree_built ? "propagated clocks" : "ideal clocks, no clock tree yet"}]

# RULES OF THE PAIRS
# Launch, capture, the setup window that the multicycle gives, the multicycle and the RTL enable behind it
set rules {
    clk_host clk_dfi 1818 {setup 2, hold 1, -end, in clk_dfi}     {capture with phase_host}
    clk_dfi  clk_host -   {none}                                   {launch only when phase_host is 0}
    clk_reg  clk_dfi 3636 {setup 4, hold 3, -end, in clk_dfi}     {capture with phase_reg}
    clk_dfi  clk_reg  -   {none}                                   {launch only with launch_reg}
    clk_reg  clk_host 3636 {setup 2, hold 1, -end, in clk_host}   {capture with phase_reg_host}
    clk_host clk_reg 3636 {setup 2, hold 1, -start, in clk_host}  {launch only in phase_reg_host cycles}
}

# The section is printed and, with REPORT set, also written there
set report_lines {}
proc say {line} {
    puts $line
    lappend ::report_lines $line
}

# Launch and capture edges of the worst path, from the timer's own report. with_output_to_variable
# runs its body and sets the variable at the global level, so both are passed through globals.
proc check_window {side ends} {
    set ::window_command [list report_checks -path_delay $side {*}$ends -group_path_count 1 -format full -digits 1]
    with_output_to_variable ::window_text { {*}$::window_command }
    set edges {}
    foreach line [split $::window_text \n] {
        if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock\s+\S+\s+\((rise|fall) edge\)} $line -> time]} { lappend edges $time }
    }
    if {[llength $edges] < 2} { give_up "no clock edges in the $side report for $ends" }
    lassign $edges launch_time capture_time
    return [expr {$capture_time - $launch_time}]
}

# WORST SLACK OF EACH PAIR
set clocks {clk_dfi clk_host clk_reg}
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} { give_up "the constraints define no clock $clock" }
}
if {[info commands crossing_registers] eq ""} { give_up "the constraints define no crossing_registers" }

# Each pair is reported over all its paths, and a pair with a multicycle also over the paths of the
# registers that carry it, whose setup window must be the multicycle's
set failures 0
set format "%-4s %-10s %-10s %-8s %9s %10s %9s %10s  %s"
say "crossing_report: corner $corner, [file tail $def_file] ($stage), parasitics $parasitics, $clocking"
say [format $format corner from to paths setup_ps window_ps hold_ps window_ps result]
foreach {launch capture multicycle_window multicycle enable} $rules {
    set scopes [list all [list -from [get_clocks $launch] -to [get_clocks $capture]]]
    if {$multicycle_window ne "-"} {
        if {[string match *-start* $multicycle]} {
            set registers [crossing_registers $launch]
            set ends [list -from $registers -to [get_clocks $capture]]
        } else {
            set registers [crossing_registers $capture]
            set ends [list -from [get_clocks $launch] -to $registers]
        }
        if {$registers eq ""} { give_up "no crossing registers for $launch to $capture" }
        lappend scopes enabled $ends
    }
    foreach {scope ends} $scopes {
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side {*}$ends -group_path_count 1]
            if {$paths eq ""} { give_up "no $side path from $launch to $capture ($scope)" }
            set slack [get_property [lindex $paths 0] slack]
            if {![string is double -strict $slack] || abs($slack) > 1e6} { give_up "no slack from $launch to $capture ($scope)" }
            lappend slacks $slack
        }
        lassign $slacks setup hold
        set setup_window [check_window max $ends]
        set hold_window [check_window min $ends]
        set result ok
        if {$setup < 0 || $hold < 0} {
            set result MISS
            incr failures
        }
        if {$scope eq "enabled" && abs($setup_window - $multicycle_window) > 0.5} {
            set result "MISS, multicycle of $multicycle_window ps not applied"
            incr failures
        }
        say [format $format $corner $launch $capture $scope [format %.1f $setup] [format %.1f $setup_window] \
            [format %.1f $hold] [format %.1f $hold_window] $result]
    }
}

say ""
set format "%-10s %-10s  %-38s %s"
say [format $format from to "multicycle of the constraints" "RTL enable"]
foreach {launch capture multicycle_window multicycle enable} $rules {
    say [format $format $launch $capture $multicycle $enable]
}
say ""

set verdict [expr {$failures > 0 ? "FAIL: $failures misses," : "PASS:"}]
say "crossing_report $verdict corner $corner ($stage)"
if {[info exists env(REPORT)] && $env(REPORT) ne ""} {
    set out [open $env(REPORT) w]
    puts $out [join $report_lines \n]
    close $out
}
if {$failures > 0} { exit 1 }
