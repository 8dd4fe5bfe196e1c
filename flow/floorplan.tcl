source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design salatiga_rse
read_sdc $::env(SDC_FILE)
wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# AREA
# Cell area counts each register at the size of its scan twin, which replaces it before placement
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 22} {
    error "expected 22 macros in the netlist, found [llength $macros]"
}

# OUTLINE
# The outline was fixed at RTL freeze and no longer follows the netlist. Cell area is only reported
# against it, so that a denser netlist shows in the log instead of growing the die.
set margin 2.16
set core_rows 474
set core_sites 4820
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_x [expr {($die_width - $core_width) / 2.0}]
set core_x [expr {round($core_x / $site_width) * $site_width}]
set core_y $margin
set core_area [expr {$core_width * $core_height}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, core %.2f x %.2f um, synthesized utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc snap {value pitch origin} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

proc size_um {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# A pin channel holds about five hold buffers for each input pin of the macro at half density,
# beside the pins on its west edge, plus one micron for the pins' escape on M4.
proc channel_width {inst} {
    set inputs 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { incr inputs }
    }
    lassign [size_um $inst] width height
    set buffer_area 0.08748
    expr {max(3.0, ceil(($inputs * 5 * $buffer_area / 0.5) / $height + 1.0))}
}

set halo 1.08
set data_macros {}
set mask_macros {}
set mark_macros {}
set log_macros {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 {
            set merge {(?:u_merge(\d)|g_merge\[(\d)\]\.u_merge)\.}
            if {[regexp "${merge}.*u_data(\\d)\\." $name -> first second device]} {
                dict set data_macros $first$second $device $inst
            } elseif {[regexp $merge $name -> first second]} {
                dict set mask_macros $first$second $inst
            } else {
                error "register file $name is neither merge data nor mask"
            }
        }
        fakeram7_256x32 { lappend mark_macros $inst }
        fakeram_256x64 { lappend log_macros $inst }
    }
}
if {[dict size $data_macros] != 2 || [dict size $mask_macros] != 2 || [llength $mark_macros] != 2 || [llength $log_macros] != 2} {
    error "macro roles not found: data [dict size $data_macros], mask [dict size $mask_macros], marks [llength $mark_macros], logs [llength $log_macros]"
}
set mark_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $mark_macros]
set log_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $log_macros]

# Single-port block on the west edge, logs outside and marks inside, mirrored so that the pins face east
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set core_mid_y [expr {$core_y + $core_height / 2.0}]
lassign [size_um [lindex $log_macros 0]] log_width log_height
lassign [size_um [lindex $mark_macros 0]] mark_width mark_height
set log_channel [channel_width [lindex $log_macros 0]]
set mark_channel [channel_width [lindex $mark_macros 0]]
set log_x [snap [expr {$core_x + $halo}] $site_width $core_x]
set mark_x [snap [expr {$log_x + $log_width + $log_channel + $halo}] $site_width $core_x]
set block_east [expr {$mark_x + $mark_width + $mark_channel}]
set sc1_y [snap [expr {$core_mid_y + $halo}] $row_height $core_y]
set sc0_y [snap [expr {$core_mid_y - $halo - $log_height}] $row_height $core_y]
set placements {}
foreach sc {0 1} y [list $sc0_y $sc1_y] {
    lappend placements [list [lindex $log_macros $sc] $log_x $y MY $log_channel]
    lappend placements [list [lindex $mark_macros $sc] $mark_x $y MY $mark_channel]
}

# Device columns west to east, the check devices at the centre. Each column holds the data macros
# of its device for both subchannels, sc0 below sc1, pins facing west into their own channel.
set column_order {0 1 2 3 8 9 4 5 6 7}
set column_width [expr {($core_right - $block_east) / 10.0}]
lassign [size_um [dict get $data_macros 0 0]] data_width data_height
set data_channel [channel_width [dict get $data_macros 0 0]]
set data_sc1_y [snap [expr {$core_mid_y + $halo}] $row_height $core_y]
set data_sc0_y [snap [expr {$core_mid_y - $halo - $data_height}] $row_height $core_y]
set column_edges {}
for {set column 0} {$column < 10} {incr column} {
    set west [expr {$block_east + $column * $column_width}]
    set device [lindex $column_order $column]
    dict set column_edges $device [list $west [expr {$west + $column_width}]]
    set x [snap [expr {$west + ($column_width - $data_width + $data_channel) / 2.0}] $site_width $core_x]
    foreach sc {0 1} y [list $data_sc0_y $data_sc1_y] {
        if {$device < 8} {
            lappend placements [list [dict get $data_macros $sc $device] $x $y R0 $data_channel]
        } elseif {$device - 8 == $sc} {
            lappend placements [list [dict get $mask_macros $sc] $x $y R0 $data_channel]
        }
    }
}
if {$column_width < $data_width + $data_channel + 2 * $halo} {
    error [format "device column of %.2f um is too narrow for a macro and its channel" $column_width]
}

# Pin channels are soft blockages, so global placement leaves them to the hold buffers of repair
foreach placement $placements {
    lassign $placement inst x y orient channel
    # Without -exact the macro is moved onto the routing tracks, so its pins get access points
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
    lassign [size_um $inst] width height
    if {$orient eq "MY"} {
        set box [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + $height}]]
    } else {
        set box [list [expr {$x - $channel}] $y $x [expr {$y + $height}]]
    }
    set dbu_box [lmap value $box { expr {round($value * $dbu)} }]
    set blockage [odb::dbBlockage_create $block {*}$dbu_box]
    $blockage setSoft
    puts [format "Macro %s %s at %.3f %.3f, channel %.1f um" [$inst getName] $orient $x $y $channel]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# RECORD
set record [open $::env(RESULTS_DIR)/floorplan.txt w]
puts $record [format "die_um %.3f %.3f" $die_width $die_height]
puts $record [format "core_um %.3f %.3f %.3f %.3f" $core_x $core_y $core_right $core_top]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "halo_um %.2f" $halo]
dict for {device edges} $column_edges { puts $record "column $device $edges" }
puts $record "west_block $sc0_y [expr {$sc1_y + $log_height}]"
close $record

# PINS
source [file join [file dirname [info script]] pins.tcl]

write_stage 2_floorplan
