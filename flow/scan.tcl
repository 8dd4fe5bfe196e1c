# SCAN SWAP AND STITCHING
# The kit's scan flop SDFH has only QN, like the DFFHQN that synthesis maps to, so the swap keeps
# the function and the chains invert from one flop to the next.

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
        set name [$inst getName]
        set nets [dict create]
        foreach pin {D CLK QN} { dict set nets $pin [net_of $inst $pin] }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
        }
        [$twin findITerm SE] connect $scan_enable
        incr count
    }
    puts "Scan: $count flops swapped"
}

# The clock domain of a register, found by walking its clock net back through gates and buffers
# to one of the three clock muxes
proc clock_domain {inst} {
    set net [net_of $inst CLK]
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {![info exists ::domain_of($key)]} { set ::domain_of($key) [trace_domain $net] }
    return $::domain_of($key)
}

proc trace_domain {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        set name [$source getName]
        if {[regexp {u_mux_(dfi|host|reg)\.u_mux$} $name -> domain]} { return $domain }
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [net_of $source CLK]
        } else {
            set net NULL
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
            }
        }
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# Flops of each domain are cut into vertical strips of equal count, one strip a chain, and each
# strip is walked in bands of rows that alternate direction. A synchronizer's first stage must not
# be fed by another flop, so it always opens its chain from the scan input pin.
proc stitch_chains {chain_count record_file {order band}} {
    set block [ord::get_db_block]
    set test_mode [port_net test_mode]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [clock_domain $inst]
        if {$domain eq ""} { error "no clock domain for [$inst getName]" }
        dict lappend flops $domain $inst
    }

    # Each domain starts with one chain, and each further chain goes to the domain whose chains are
    # longest, which gives the shortest longest chain
    set shares {}
    dict for {domain insts} $flops { dict set shares $domain 1 }
    for {set given [dict size $shares]} {$given < $chain_count} {incr given} {
        set best ""
        set best_length 0
        dict for {domain insts} $flops {
            set length [expr {double([llength $insts]) / [dict get $shares $domain]}]
            if {$length > $best_length} { set best $domain; set best_length $length }
        }
        dict incr shares $best
    }

    set dbu [$block getDefUnits]
    set band [expr {round(5.4 * $dbu)}]
    set chain 0
    set record [open $record_file w]
    dict for {domain insts} $flops {
        set ways [dict get $shares $domain]
        set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
        set per_chain [expr {double([llength $sorted]) / $ways}]
        for {set way 0} {$way < $ways} {incr way} {
            set strip [lrange $sorted [expr {round($way * $per_chain)}] [expr {round(($way + 1) * $per_chain) - 1}]]
            if {$order eq "leaf"} {
                set ordered [leaf_order $band $strip]
            } else {
                set ordered [lsort -command [list band_order $band] $strip]
            }
            set first {}
            set rest {}
            foreach entry $ordered {
                if {[regexp {u_sync_\w+\.stage1} [[lindex $entry 0] getName]]} { lappend first $entry } else { lappend rest $entry }
            }
            if {[llength $first] > 1} { error "two synchronizer first stages in one chain" }
            set previous [port_net "scan_in\[$chain\]"]
            foreach entry [concat $first $rest] {
                set inst [lindex $entry 0]
                [$inst findITerm SI] connect $previous
                if {[info exists ::scan_output([$inst getName])]} {
                    set previous $::scan_output([$inst getName])
                } else {
                    set previous [net_of $inst QN]
                }
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
                    [$inst findITerm QN] connect $previous
                }
            }
            if {$order eq "leaf"} {
                set gate [$block findInst "scan_out_gate_$chain"]
                if {$gate eq "NULL"} { error "chain $chain has no scan output gate" }
                [$gate findITerm A] connect $previous
            } else {
                connect_scan_out $chain $previous $test_mode
            }
            puts $record "chain $chain $domain [llength $ordered]"
            incr chain
        }
    }
    close $record
    puts "Scan: $chain chains, lengths by domain [dict map {domain insts} $flops { llength $insts }]"
}

proc band_order {band a b} {
    lassign $a - ax ay
    lassign $b - bx by
    set row_a [expr {$ay / $band}]
    set row_b [expr {$by / $band}]
    if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
    if {$row_a % 2} { return [expr {$bx - $ax}] }
    return [expr {$ax - $bx}]
}

# The scan output is gated by test_mode, so that in functional mode it stays low and carries no path
proc connect_scan_out {chain last_net test_mode} {
    set block [ord::get_db_block]
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 } }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $last_net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
}

# CHAIN ORDER BEHIND THE TREE
# The first stitch follows the first placement, and neighbours in a chain then hang on different
# clock leaves, so that each hop between leaves needs hold delay cells in front of its SI pin.
# Behind the tree each strip is walked one leaf net at a time, the leaves in bands of rows as before
# and the flops of a leaf from the nearest one onwards. The strips, their domains and lengths stay.
proc leaf_order {band strip} {
    set groups [dict create]
    foreach entry $strip {
        dict lappend groups [[net_of [lindex $entry 0] CLK] getName] $entry
    }
    set centres {}
    dict for {leaf entries} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $entries {
            set sum_x [expr {$sum_x + [lindex $entry 1]}]
            set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        set count [llength $entries]
        lappend centres [list $leaf [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
    set ordered {}
    set last_x ""
    set last_y ""
    foreach centre [lsort -command [list band_order $band] $centres] {
        set rest [dict get $groups [lindex $centre 0]]
        if {$last_x eq ""} { lassign [lindex $rest 0] - last_x last_y }
        while {[llength $rest]} {
            set best 0
            set best_distance ""
            set index 0
            foreach entry $rest {
                set distance [expr {abs([lindex $entry 1] - $last_x) + abs([lindex $entry 2] - $last_y)}]
                if {$best_distance eq "" || $distance < $best_distance} { set best $index; set best_distance $distance }
                incr index
            }
            set entry [lindex $rest $best]
            set rest [lreplace $rest $best $best]
            lappend ordered $entry
            lassign $entry - last_x last_y
        }
    }
    return $ordered
}

# The register whose scan data a net carries, through buffers
proc scan_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![string match BUF* $master]} { return "" }
        set net [net_of $inst A]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# A register whose output net the tree keeps untouched, such as a clock divider, passes its scan
# data on through the net that fed its old successor
proc restitch_chains {chain_count record_file} {
    array unset ::scan_output
    set block [ord::get_db_block]
    set orphans {}
    set fixed {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch]} {
            lappend fixed $inst
            $inst setDoNotTouch 0
        }
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set source [scan_source $net]
        if {$source ne "" && [[net_of $source QN] isDoNotTouch]} { set ::scan_output([$source getName]) $net }
        $iterm disconnect
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
                lappend orphans [$other getInst]
            }
        }
    }
    set removed 0
    foreach buffer [lsort -unique $orphans] {
        set out [[$buffer findITerm Y] getNet]
        if {$out ne "NULL" && [llength [$out getITerms]] > 1} continue
        if {$out ne "NULL" && [$out getName] in [lmap {name net} [array get ::scan_output] { $net getName }]} continue
        odb::dbInst_destroy $buffer
        if {$out ne "NULL" && [llength [$out getBTerms]] == 0} { odb::dbNet_destroy $out }
        incr removed
    }
    stitch_chains $chain_count $record_file leaf
    foreach inst $fixed { $inst setDoNotTouch 1 }
    foreach {name net} [array get ::scan_output] { puts "Scan: $name passes its scan data on through [$net getName]" }
    puts "Scan: chains stitched again by clock leaf, $removed scan buffers removed"
}
