# STAGE BY STEPS
# Runs a stage script one top-level command at a time and records, after each command, the
# instances that it added or removed and those whose master it changed. The stage writes its
# results to RESULTS_DIR as usual, which must therefore be a scratch folder. The loop keeps its
# variables in a proc, because the stage scripts set globals of their own.

proc instance_masters {} {
    set masters [dict create]
    if {[catch {ord::get_db_block} block] || $block eq "NULL"} { return $masters }
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDefUnits]
    format %.5f [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc record_changes {out label before after} {
    set lines {}
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            lappend lines "add $name $master [master_area $master]"
        } elseif {[dict get $before $name] ne $master} {
            set old [dict get $before $name]
            lappend lines "resize $name $old [master_area $old] $master [master_area $master]"
        }
    }
    dict for {name master} $before {
        if {![dict exists $after $name]} { lappend lines "remove $name $master [master_area $master]" }
    }
    if {![llength $lines]} return
    puts $out "step $label"
    puts $out [join $lines \n]
    flush $out
}

proc run_by_steps {script record_file} {
    set channel [open $script]
    set text [read $channel]
    close $channel
    set out [open $record_file w]

    set masters [instance_masters]
    set command ""
    set line_number 0
    foreach line [split $text \n] {
        incr line_number
        if {$command eq ""} { set first_line $line_number }
        append command $line \n
        if {![info complete $command]} continue
        set trimmed [string trim $command]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            set command ""
            continue
        }
        uplevel #0 $command
        set command ""
        set now [instance_masters]
        # The stage's own read of the last database is the base, not a change
        if {[dict size $masters]} {
            record_changes $out "[file tail $script]:$first_line [string range [regsub -all {\s+} $trimmed { }] 0 79]" $masters $now
        }
        set masters $now
    }
    puts $out "end [file tail $script]"
    close $out
}

# The stage sources its neighbours by its own path
set stage_script [file normalize $::env(STAGE_SCRIPT)]
info script $stage_script
run_by_steps $stage_script $::env(STEP_RECORD)
