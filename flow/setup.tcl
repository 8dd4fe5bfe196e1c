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
# its setup side from the one nearest the mean at SS. Delays with a reference pin therefore take the
# FF register for -min and the SS one for -max. Once the layout is extracted, the registers are those
# that OpenROAD's timer picked for sign-off's corners, listed in PORT_REFERENCES as "mode corner
# clock pin", because this timer's own arrivals differ from sign-off's by more than the registers
# nearest the mean differ from each other. Before that each scene ranks its own arrivals as sign-off
# does, without the SRAMs, which sign-off leaves out. Before the tree there are no arrivals, and the
# delays pass unchanged.
proc listed_reference {clock scene} {
    set corner [dict get {ff FF ss SS} $scene]
    set file [open $::env(PORT_REFERENCES)]
    set found {}
    foreach line [split [read $file] \n] {
        if {[llength $line] == 4 && [lindex $line 1] eq $corner && [lindex $line 2] eq $clock} { set found [lindex $line 3] }
    }
    close $file
    if {$found eq ""} { error "$::env(PORT_REFERENCES) names no register of $clock at $corner" }
    return [get_pins $found]
}

proc nearest_sink {clock scene} {
    if {[info exists ::nearest_sink($clock,$scene)]} { return $::nearest_sink($clock,$scene) }
    if {[info exists ::env(PORT_REFERENCES)]} {
        set ::nearest_sink($clock,$scene) [listed_reference $clock $scene]
        return $::nearest_sink($clock,$scene)
    }
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks $scene]} { error "no arrivals of $clock at $scene" }
    set pins [dict filter [dict get $sinks $scene] script {pin time} {
        expr {[get_property [get_cells -of_objects $pin] ref_name] ni $::macro_masters}
    }]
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

# HOLD MARGIN
# The router's timer reads clock arrivals 0.5 to 2.3 ps off sign-off's, unevenly from clock to
# clock. With sign-off's reference registers it still read hold on the layout of r31 up to 2.1 ps
# better than sign-off at register ends and 1.5 ps at clk_dfi inputs. Every hold uncertainty is
# therefore 3 ps larger in the flow than sign-off times, so that no hold end reads better here. The
# missing pessimism removal on port paths only adds to the margin at the inputs.
set hold_margin 3.0

proc clock_uncertainty {args} {
    if {"-setup" in $args} { return [::sdc_set_clock_uncertainty {*}$args] }
    if {"-hold" ni $args} {
        ::sdc_set_clock_uncertainty -setup {*}$args
        set args [linsert $args 0 -hold]
    }
    for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        if {$word in {-from -to -rise_from -rise_to -fall_from -fall_to}} { incr at; continue }
        if {[string is double -strict $word]} {
            lset args $at [expr {$word + $::hold_margin}]
            break
        }
    }
    ::sdc_set_clock_uncertainty {*}$args
}

if {[info commands ::sdc_set_clock_uncertainty] eq ""} {
    rename ::set_clock_uncertainty ::sdc_set_clock_uncertainty
    proc ::set_clock_uncertainty {args} { clock_uncertainty {*}$args }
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

# Every hold end under 30 ps at FF, for the comparison with sign-off
proc write_hold_ends {mode} {
    set out [open $::env(RESULTS_DIR)/final_hold_ends_$mode.txt w]
    foreach path [find_timing_paths -path_delay min -scene ff -group_path_count 1000000 -endpoint_path_count 1 -slack_max 30] {
        puts $out [format "%.2f %s %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
    }
    close $out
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
