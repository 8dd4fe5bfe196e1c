# INPUTS
set placed_def build/salatiga_rse/4_place.def
if {[info exists env(PLACED_DEF)]} { set placed_def $env(PLACED_DEF) }
set flow_dir flow
if {[info exists env(FLOW_DIR)]} { set flow_dir $env(FLOW_DIR) }

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}

# A miss that signoff/pending lists under its own key is printed, not failed
set listed {}
if {[file readable signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
        if {[string index $line 0] ne "#" && [regexp {^(\S+)} $line -> key]} { lappend listed $key }
    }
    close $pending
}
proc fail_unless_listed {key text} {
    if {$key in $::listed} {
        puts "LISTED $text (open item $key)"
    } else {
        fail $text
    }
}

set platform_dir $env(FLOW_HOME)/platforms/asap7
if {[catch {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} { read_lef $platform_dir/lef/$macro.lef }
    if {![file readable $placed_def]} { error "cannot read $placed_def" }
    read_def $placed_def
    set place_script [open $flow_dir/place.tcl]
    set place_text [read $place_script]
    close $place_script
} message]} {
    puts "FAIL input: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }

# UTILIZATION
set core_box {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_box [expr {$core_box eq "" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] :
        [list [expr {min([lindex $core_box 0], [$box xMin])}] [expr {min([lindex $core_box 1], [$box yMin])}] \
              [expr {max([lindex $core_box 2], [$box xMax])}] [expr {max([lindex $core_box 3], [$box yMax])}]]}]
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - 66.0) <= 2.0} {
    pass [format "utilization %.1f%%" $utilization]
} else {
    fail_unless_listed floorplan_utilization [format "utilization %.1f%%, target 66 +- 2" $utilization]
}

set die [$block getDieArea]
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
if {abs($die_width / $die_height - 2.0) < 0.01} {
    pass [format "die %.2f x %.2f um, 2:1" $die_width $die_height]
} else {
    fail [format "die %.2f x %.2f um is not 2:1" $die_width $die_height]
}

# MACROS: ORIENTATION, TRACKS AND KEEP-OUTS
# The macros stand where the placer put them on the routing tracks, so every signal pin must lie on a
# track of its layer, or the router finds no access point for it.
proc track_set {layer} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} { return {} }
    set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set found {}
    foreach coordinate $coordinates { dict set found $coordinate 1 }
    return $found
}
proc off_track_pins {inst} {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set stray 0
    set checked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL"} continue
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$orient in {MY R180}} { set x [expr {$width - $x}] }
                if {$orient in {MX R180}} { set y [expr {$height - $y}] }
                set name [$layer getName]
                if {![info exists ::tracks($name)]} { set ::tracks($name) [track_set $layer] }
                set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box yMin] + $y : [$box xMin] + $x}]
                incr checked
                if {![dict exists $::tracks($name) $across]} { incr stray }
            }
        }
    }
    list $stray $checked
}
if {[llength $macros] != 22} { fail "[llength $macros] macros, expected 22" }
set halo [expr {round(1.0 * $dbu)}]
set bad_orient 0
set off_grid 0
set crowded 0
set unblocked 0
set soft_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft_boxes [$blockage getBBox] }
}
set keep_boxes {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { incr bad_orient; puts "  [$inst getName] orientation $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr off_grid; puts "  [$inst getName] is not fixed" }
    lassign [off_track_pins $inst] stray checked
    if {!$checked} { incr off_grid; puts "  [$inst getName]: no signal pin shapes read" }
    if {$stray} { incr off_grid; puts "  [$inst getName]: $stray pin shapes off the routing tracks" }
    set box [$inst getBBox]
    lappend keep_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]

    # The pin side is west in R0 and MX, east in MY and R180
    set pin_x [expr {$orient in {R0 MX} ? [$box xMin] : [$box xMax]}]
    set found 0
    foreach soft $soft_boxes {
        if {([$soft xMax] == $pin_x || [$soft xMin] == $pin_x) && [$soft yMin] <= [$box yMin] && [$soft yMax] >= [$box yMax]} { set found 1 }
    }
    if {!$found} { incr unblocked; puts "  [$inst getName]: no soft blockage in its pin channel" }
}
set intruders {}
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cbox [$cell getBBox]
    foreach keep $keep_boxes {
        lassign $keep name x0 y0 x1 y1
        if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} { dict incr intruders $name }
    }
}
dict for {name count} $intruders { puts "  $name: $count cells inside its 1 um keep-out"; incr crowded }
if {!$bad_orient} { pass "macro orientations" } else { fail "$bad_orient macros in an illegal orientation" }
if {!$off_grid} { pass "macros fixed, signal pins on their tracks" } else { fail "$off_grid macros off the tracks or not fixed" }
if {!$crowded} { pass "macro keep-outs clear" } else { fail "$crowded macros with cells in their keep-out" }
if {!$unblocked} { pass "pin channels blocked for global placement" } else { fail "$unblocked macros without a channel blockage" }

# Single-port macros on the west edge with pins facing the core
set west_limit [expr {$core_x0 + round(0.15 * ($core_x1 - $core_x0))}]
set west_bad 0
foreach inst $macros {
    if {[[$inst getMaster] getName] ni {fakeram7_256x32 fakeram_256x64}} continue
    if {[[$inst getBBox] xMax] > $west_limit || [$inst getOrient] ni {MY R180}} { incr west_bad }
}
if {!$west_bad} { pass "single-port macros on the west edge, pins east" } else { fail "$west_bad single-port macros not on the west edge facing east" }

# PINS
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] <= [$die yMin]} { return bottom }
            if {[$box yMax] >= [$die yMax]} { return top }
            if {[$box xMin] <= [$die xMin]} { return left }
            if {[$box xMax] >= [$die xMax]} { return right }
        }
    }
    return none
}
proc pin_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
proc pin_layer {bterm} {
    [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

set wrong_side 0
set device_x {}
set top_layers {M1 M2 M3 M4 M5 M6 M7}
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    if {[pin_layer $bterm] ni $top_layers} { incr high_pins }
    switch -regexp -matchvar match -- $name {
        {^dfi[01]_(?:wrdata|rddata)\[(\d+)\]$} { set want bottom; dict lappend device_x south:[expr {([lindex $match 1] % 40) / 4}] [pin_x $bterm] }
        {^host_req_(?:data)\[(\d+)\]$} { set want top; dict lappend device_x north:[expr {([lindex $match 1] / 8) % 8}] [pin_x $bterm] }
        {^host_req_be\[(\d+)\]$} { set want top; dict lappend device_x north:[expr {[lindex $match 1] % 8}] [pin_x $bterm] }
        {^(dfi|clk_dfi)} { set want bottom }
        {^(host_|slot|phase_host)} { set want top }
        {^(reg_|phase_reg|rst_)} { set want left }
        {^(scan_|test_mode)} { set want right }
        default { set want none }
    }
    if {$side ne $want} { incr wrong_side; puts "  $name on $side, expected $want" }
}
if {!$wrong_side} { pass "pin sides per interface" } else { fail "$wrong_side pins on the wrong side" }
if {!$high_pins} { pass "pins on M7 or below" } else { fail "$high_pins pins above M7" }

# Data pins of each device lie in device order, the check devices at the centre
set order {0 1 2 3 8 9 4 5 6 7}
foreach edge {south north} {
    set previous -1
    set ordered 1
    foreach device $order {
        if {![dict exists $device_x $edge:$device]} continue
        set xs [lsort -integer [dict get $device_x $edge:$device]]
        if {[lindex $xs 0] < $previous} { set ordered 0; puts "  $edge device $device overlaps the one before" }
        set previous [lindex $xs end]
    }
    if {$ordered} { pass "$edge data pins in device order" } else { fail "$edge data pins out of device order" }
}

# ROUTING LAYERS
if {[regexp {set_routing_layers\s+-signal\s+M(\d)-M(\d)} $place_text -> low high] && $high <= 7} {
    pass "signal layers M$low to M$high"
} else {
    fail "flow sets no signal layers up to M7 at most"
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > 7} { incr high_wires }
    }
}
if {!$high_wires} { pass "no signal wire above M7" } else { fail "$high_wires signal wire shapes above M7" }

# SCAN CHAINS
# Scan data may pass buffers and inverters that repair has put in
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        if {[$term getIoType] eq "INPUT"} { incr inputs } elseif {[$term getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock] && ![string match *DFF* [[$inst getMaster] getName]]}
}

proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst; continue }
            if {[is_repeater $inst]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
                }
            }
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {![info exists ::domain_of($key)]} { set ::domain_of($key) [trace_domain $net] }
    return $::domain_of($key)
}

proc trace_domain {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        if {[regexp {u_mux_(dfi|host|reg)\.u_mux$} [$source getName] -> domain]} { return $domain }
        if {[string match ICG* [[$source getMaster] getName]]} {
            set net [[$source findITerm CLK] getNet]
            continue
        }
        set net NULL
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
    }
    return ""
}

set flop_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { incr flop_count }
    if {[string match DFF* $name]} { fail "register [$inst getName] has no scan" }
}
set lengths {}
set chained 0
set chain_faults 0
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$chain\] missing"; continue }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set seen {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] > 1} { fail "chain $chain forks at [$net getName]"; break }
        if {![llength $loads]} break
        set next [lindex $loads 0]
        if {[dict exists $seen [$next getName]]} { fail "chain $chain loops"; break }
        dict set seen [$next getName] 1
        if {$length > 0 && [regexp {u_sync_\w+\.stage1} [$next getName]]} {
            fail "chain $chain feeds the synchronizer first stage [$next getName] from a flop"
        }
        dict set domains [clock_domain $next] 1
        incr length
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set reaches 0
    if {$out ne "NULL" && [$out getNet] ne "NULL" && $net ne "NULL"} {
        set driver [driver_of [$out getNet]]
        for {set depth 0} {$depth < 16 && $driver ne "NULL"} {incr depth} {
            set gate [$driver getInst]
            foreach pin [$gate getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] eq $net} { set reaches 1 }
            }
            if {$reaches || !([is_repeater $gate] || [string match AND* [[$gate getMaster] getName]])} break
            set driver NULL
            foreach pin [$gate getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [driver_of [$pin getNet]] ne "NULL" && [[$pin getMTerm] getName] eq "A"} { set driver [driver_of [$pin getNet]] }
            }
        }
    }
    if {!$reaches} { incr chain_faults; puts "  chain $chain does not reach scan_out\[$chain\]" }
    if {[dict size $domains] != 1 || [dict exists $domains ""]} { incr chain_faults; puts "  chain $chain spans domains [dict keys $domains]" }
    lappend lengths [list $chain [lindex [dict keys $domains] 0] $length]
    incr chained $length
}
if {$chained == $flop_count && $flop_count > 0} {
    pass "$chained scan flops in 16 chains"
} else {
    fail "$chained of $flop_count scan flops in chains"
}
if {!$chain_faults} { pass "each chain in one domain and ends at its scan output" } else { fail "$chain_faults chain faults" }

# Chains stay inside a domain, so the shortest possible longest chain gives each further chain to
# the domain whose chains are longest. Inside one domain lengths differ by one at most.
set by_domain {}
foreach entry $lengths { dict lappend by_domain [lindex $entry 1] [lindex $entry 2] }
set shares [dict map {domain values} $by_domain { expr 1 }]
for {set given [dict size $shares]} {$given < 16} {incr given} {
    set best ""
    set best_length 0
    dict for {domain values} $by_domain {
        set length [expr {double([tcl::mathop::+ {*}$values]) / [dict get $shares $domain]}]
        if {$length > $best_length} { set best $domain; set best_length $length }
    }
    dict incr shares $best
}
set bound [tcl::mathfunc::max {*}[dict values [dict map {domain values} $by_domain {
    expr {int(ceil(double([tcl::mathop::+ {*}$values]) / [dict get $shares $domain]))}
}]]]
set longest [tcl::mathfunc::max {*}[lmap entry $lengths { lindex $entry 2 }]]
set spread 0
dict for {domain values} $by_domain {
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    puts "  domain $domain: chains $values"
}
if {$longest <= $bound && $spread <= 1} {
    pass "chains balanced, longest $longest, least possible $bound"
} else {
    fail "chains unbalanced, longest $longest against a least possible $bound, spread $spread inside a domain"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: all passed"
