source [file join [file dirname [info script]] read_layout.tcl]

proc give_up {message} {
    puts "area_units FAIL: $message"
    exit 1
}

# UNITS
# The first pattern that matches a name gives its unit. Registers, clock gates and macros keep their
# hierarchical names in a flat netlist, while gates with made-up names are placed by their loads.
set unit_patterns {
    {g_merge\[0\].u_merge.*} merge0
    {g_merge\[1\].u_merge.*} merge1
    u_dfi0.u_cmd_queue.* dfi0.cmd_queue
    u_dfi0.u_gearbox.* dfi0.gearbox
    u_dfi0.u_arbiter.* dfi0.arbiter
    u_dfi0.u_bank_state.* dfi0.bank_state
    u_dfi0.u_refresh.* dfi0.refresh
    u_dfi0.* dfi0.channel
    u_dfi1.u_cmd_queue.* dfi1.cmd_queue
    u_dfi1.u_gearbox.* dfi1.gearbox
    u_dfi1.u_arbiter.* dfi1.arbiter
    u_dfi1.u_bank_state.* dfi1.bank_state
    u_dfi1.u_refresh.* dfi1.refresh
    u_dfi1.* dfi1.channel
    u_correct.* correct
    u_return.u_marks* marks
    u_return.u_log* log
    u_return.* return
    u_write_stage.* write_stage
    u_host_port.* host_port
    u_scrub.* scrub
    u_clkgen.* clkgen
    u_reg_port.* reg_port
    u_dfi_regs.* dfi_regs
    u_host_regs.* host_regs
}

proc unit_by_name {name} {
    foreach {pattern unit} $::unit_patterns {
        if {[string match $pattern $name]} { return $unit }
    }
    return ""
}

if {[catch {
    set netlist [require_env NETLIST]
    set out_file [require_env OUT]
    if {![file readable $netlist]} { error "cannot read $netlist" }
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} { read_lef $platform_dir/lef/$macro.lef }
    read_verilog $netlist
    link_design $::env(DESIGN)
} message]} {
    give_up "cannot run: $message"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# NAMED CELLS
set pending {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set unit [unit_by_name $name]
    set unit_of($inst) $unit
    if {$unit ne ""} { lappend pending [list $inst $unit] }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend pending [list [$iterm getInst] ports] }
    }
}

# FAN-IN CONES
# Each unnamed gate collects the units of every named cell and output port that it feeds through
# other unnamed gates. A gate with more than one such unit is shared.
while {[llength $pending]} {
    set next {}
    foreach entry $pending {
        lassign $entry inst unit
        if {$unit_of($inst) ne ""} {
            if {$unit eq "ports"} continue
        } else {
            if {[info exists reached($inst,$unit)]} continue
            set reached($inst,$unit) 1
            lappend units_of($inst) $unit
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {$unit_of($source) eq ""} { lappend next [list $source $unit] }
            }
        }
    }
    set pending $next
}

# RECORD
set out [open $out_file w]
puts $out "# unit\tway\tkind\tmaster\tarea_um2\tname"
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^(DFF|SDF)} $master_name]} {
        set kind register
    } else {
        set kind cell
    }
    if {$unit_of($inst) ne ""} {
        set unit $unit_of($inst)
        set way name
    } elseif {![info exists units_of($inst)]} {
        set unit none
        set way none
    } elseif {[llength $units_of($inst)] == 1} {
        set unit [lindex $units_of($inst) 0]
        set way cone
    } else {
        set unit [join [lsort $units_of($inst)] +]
        set way shared
    }
    puts $out [format "%s\t%s\t%s\t%s\t%.5f\t%s" $unit $way $kind $master_name $area [string map {\\ {}} [$inst getName]]]
    incr cells
}
close $out
if {$cells == 0} { give_up "$netlist holds no cells" }
puts "area_units PASS: $cells cells of [file tail $netlist]"
