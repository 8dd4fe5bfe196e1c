# LIBRARIES AND LAYOUT
# The macros have a typical view only, so every corner reads the same one; the constraints derate it.
proc read_layout {def_file corner} {
    if {$corner ni {SS TT FF}} { error "corner $corner is not SS, TT or FF" }
    if {![file readable $def_file]} { error "cannot read $def_file" }
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    set macros {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64}

    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro $macros { read_lef $platform_dir/lef/$macro.lef }

    # SEQ_LIB_DIR may hold run-time copies of the register libraries
    set seq_dir $platform_dir/lib/NLDM
    if {[info exists ::env(SEQ_LIB_DIR)]} { set seq_dir $::env(SEQ_LIB_DIR) }
    foreach vt {RVT LVT SLVT} {
        read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {INVBUF SIMPLE AO OA} {
            # FF has a second, later SIMPLE view of RVT; the first matches the SS release
            set found [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]]
            read_liberty [lindex $found 0]
        }
    }
    foreach macro $macros { read_liberty $platform_dir/lib/NLDM/$macro.lib }

    read_def $def_file
}

# A layout is routed once its signal nets carry wires
proc layout_is_routed {} {
    set wired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$net getWire] ne "NULL"} { incr wired }
    }
    return [expr {$wired > 0}]
}

# PARASITICS
# Without SPEF the wires are estimated from placement, clock nets on M5 as in the flow
proc read_parasitics {spef_file} {
    if {$spef_file ne ""} {
        if {![file readable $spef_file]} { error "cannot read $spef_file" }
        read_spef $spef_file
        return "extracted, [file tail $spef_file]"
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "estimated from placement"
}

# CLOCK TREE
# Before the tree is built a root net drives thousands of clock pins. The tree builder's clusters
# stay far below 100, so a wider clock net means that there is no tree.
proc widest_clock_net {} {
    set fanout {}
    foreach pin [all_registers -clock_pins] {
        dict incr fanout [get_full_name [get_nets -of_objects $pin]]
    }
    if {[dict size $fanout] == 0} { error "no register clock pins" }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $fanout] 1]
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}
