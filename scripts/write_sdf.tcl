# LIBRARIES
# The macros have a typical view only, so both corners read the same one
set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
if {$corner ni {SS FF}} { error "corner $corner is not SS or FF" }

foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        # FF has a second, later SIMPLE view of RVT; the first matches the SS release
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
}
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# NETLIST AND PARASITICS
read_verilog $results/final.v
link_design salatiga_rse
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/final_$corner.spef

write_sdf -divider . -digits 4 -no_timestamp $out_dir/final_$corner.sdf

# SAMPLE CLOCK PINS
# Earliest and latest register of each tree, every SRAM clock pin and the registers of the worst
# crossing paths, with the timer's arrival, for the testbench to watch
set out [open $out_dir/sample_pins_$corner.txt w]
proc sample {out clock pin kind} {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set port [lindex [split [get_full_name $pin] /] end]
    puts $out [format "%-9s %-11s %-6s %8.1f %s %s" $clock $kind [gating $pin] \
        [get_property $pin arrival_max_rise] $name $port]
}

# A pin behind a clock gate may skip edges, so the testbench checks only that its edges are aligned
proc gating {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} { return free }
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match ICG* $master]} { return gated }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return free }
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    return free
}

foreach clock {clk_dfi clk_host clk_reg} {
    set flops {}
    set macros {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
        set cell [get_cells -of_objects $pin]
        if {[string match {u_clkgen.div_*} [get_full_name $cell]]} continue
        set entry [list [get_property $pin arrival_max_rise] $pin]
        if {![string match fake* [get_property $cell ref_name]]} { lappend flops $entry }
    }

    # A two-port SRAM has a read and a write clock, and only one counts as a register clock pin
    foreach cell [get_cells -filter "ref_name =~ fake*" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
            lappend macros [list [get_property $pin arrival_max_rise] $pin]
        }
    }
    set group [lsort -real -index 0 $flops]
    sample $out $clock [lindex $group 0 1] flop_early
    sample $out $clock [lindex $group end 1] flop_late
    foreach entry [lsort -real -index 0 $macros] {
        sample $out $clock [lindex $entry 1] macro
    }

    # The extremes outside clock gates, which must see every edge
    set flops [lsort -real -index 0 $flops]
    foreach order {increasing decreasing} kind {free_early free_late} {
        foreach entry [lsort -real -index 0 -$order $flops] {
            if {[gating [lindex $entry 1]] eq "free"} {
                sample $out $clock [lindex $entry 1] $kind
                break
            }
        }
    }
}
sample $out divider [get_pins {u_clkgen.div_host_q$_DFF_P_/CLK}] divider

# Clock gates end crossing paths at their enable, ahead of the tree, so the first path between two
# registers is taken
proc clock_pin {pin} {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} { return "" }
    return [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
}

foreach launch {clk_dfi clk_host clk_reg} {
    foreach capture {clk_dfi clk_host clk_reg} {
        if {$launch eq $capture} continue
        foreach side {max min} {
            foreach path [find_timing_paths -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 50] {
                set start_clock [clock_pin [get_property $path startpoint]]
                set end_clock [clock_pin [get_property $path endpoint]]
                if {[llength $start_clock] != 1 || [llength $end_clock] != 1} continue
                sample $out $launch $start_clock cross_from
                sample $out $capture $end_clock cross_to
                break
            }
        }
    }
}
close $out
