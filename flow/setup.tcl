# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}

foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# The small cells have poor pin access, and DFFHQx4 has no scan twin
set_dont_use {*DFFHQx4* *DFFL* *DHL* *DLL* *ICG* *xp*_ASAP7* *x1p*_ASAP7*}

# The layout of AO211x2 carries markers of the deck's rule GATE.ACTIVE.S.4 inside the cell, one in
# each of the three that setup repair placed in the layout of r31 (run r33)
set_dont_use {*AO211x2_ASAP7*}

proc read_stage {name} {
    read_db $::env(RESULTS_DIR)/$name.odb
}

proc read_constraints {} {
    array unset ::nearest_sink
    read_sdc $::env(SDC_FILE)
    wire_values
}

# PORT REFERENCES
# The constraints time each port from the register nearest the clock's mean arrival. Sign-off
# times one corner a session, so its hold side counts from the register nearest the mean at FF and
# its setup side from the one nearest the mean at SS. With both corners in one session the helper
# takes a single register for both, which read some port hold paths up to 2 ps better than
# sign-off. Delays with a reference pin therefore take the FF register for -min and the SS one for
# -max. Before the tree there are no arrivals, and the delays pass unchanged.
proc nearest_sink {clock scene} {
    if {[info exists ::nearest_sink($clock,$scene)]} { return $::nearest_sink($clock,$scene) }
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks $scene]} { error "no arrivals of $clock at $scene" }
    set pins [dict get $sinks $scene]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    set ::nearest_sink($clock,$scene) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    return $::nearest_sink($clock,$scene)
}

proc port_delay {command args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
        set clock [lindex $args [lsearch -exact $args -clock]+1]
        if {"-min" in $args} {
            lset args $at+1 [nearest_sink $clock ff]
        } elseif {"-max" in $args} {
            lset args $at+1 [nearest_sink $clock ss]
        }
    }
    $command {*}$args
}

foreach command {set_input_delay set_output_delay} {
    if {[info commands ::sdc_$command] eq ""} {
        rename ::$command ::sdc_$command
        proc ::$command {args} "port_delay ::sdc_$command {*}\$args"
    }
}

proc read_mode_constraints {mode file} {
    array unset ::nearest_sink
    read_sdc -mode $mode $file
}

# WIRES
# Clock nets are estimated on M5, where the tree will run, instead of the platform's mean value
proc wire_values {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc write_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

# Worst slack and total negative slack of each clock, setup and hold
proc report_clock_slack {file} {
    set out [open $file w]
    puts $out [format "%-10s %-6s %10s %12s %8s" clock check wns_ps tns_ps failing]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach {side check} {max setup min hold} {
            with_output_to_variable text {
                report_checks -path_delay $side -to [get_clocks $clock] -format end -group_path_count 1000000 -digits 3
            }
            set worst ""
            set total 0.0
            set failing 0
            foreach line [split $text \n] {
                if {![regexp {^\S+.*\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required actual slack]} continue
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
            }
            if {$worst eq ""} { set worst - }
            puts $out [format "%-10s %-6s %10s %12.1f %8d" $clock $check $worst $total $failing]
        }
    }
    close $out
}
