source [file join [file dirname [info script]] read_layout.tcl]

proc give_up {message} {
    puts "area_report FAIL: $message"
    exit 1
}

if {[catch {
    set def_file [require_env DEF]
    read_layout $def_file SS
} message]} {
    give_up "cannot run: $message"
}

# AREAS
# Taps count as cells, as in the sizing of the outline, and fill and decaps do not
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
if {$core_area <= 0} { give_up "[file tail $def_file] has no core area" }

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set slvt_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
}
if {$cells == 0} { give_up "[file tail $def_file] places no standard cells" }

set stage [expr {[layout_is_routed] ? "routed" : "placed"}]
set free_area [expr {$core_area - $macro_area}]
puts "area_report: [file tail $def_file] ($stage)"
puts [format "%-28s %10.1f um2" "core" $core_area]
puts [format "%-28s %10.1f um2" "standard cells and taps" $cell_area]
puts [format "%-28s %10.1f um2" "macros" $macro_area]
puts [format "%-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "%-28s %10.1f %%" "density beside the macros" [expr {100.0 * $cell_area / $free_area}]]
puts [format "%-28s %10d" "logic cells" $cells]
puts [format "%-28s %10d (%.1f %% of cells, %.1f %% of their area)" "SLVT cells" $slvt \
    [expr {100.0 * $slvt / $cells}] [expr {100.0 * $slvt_area / ($cell_area > 0 ? $cell_area : 1)}]]
puts "area_report PASS: [file tail $def_file]"
