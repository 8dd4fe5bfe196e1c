# The abstract must read back with the layout's size, every signal pin and both supplies on M8 and M9
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)

proc fail {message} {
    puts "check_abstract FAIL: $message"
    exit 1
}

set master [[ord::get_db] findMaster salatiga_rse]
if {$master eq "NULL"} { fail "no macro salatiga_rse in $::env(LEF)" }

# DEF PINS
set pins {}
set die {}
set in_pins 0
set def [open $::env(DEF) r]
while {[gets $def line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} { set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] }
    if {[string match "PINS *" $line]} { set in_pins 1 }
    if {[string match "END PINS*" $line]} break
    if {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} { lappend pins [string map {\\ ""} $name] }
}
close $def
if {$pins eq ""} { fail "no pins in $::env(DEF)" }

set size [list [$master getWidth] [$master getHeight]]
if {$size ne $die} { fail "size $size, the layout's die is $die" }

set found {}
foreach mterm [$master getMTerms] { dict set found [$mterm getName] $mterm }
set missing [lmap name $pins { expr {[dict exists $found $name] ? [continue] : $name} }]
if {$missing ne ""} { fail "[llength $missing] pins missing, first [lindex $missing 0]" }

foreach supply {VDD VSS} {
    set layers {}
    foreach mpin [[dict get $found $supply] getMPins] {
        foreach box [$mpin getGeometry] { dict set layers [[$box getTechLayer] getName] 1 }
    }
    foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} { fail "$supply has no pin on $layer" }
    }
}
puts "check_abstract PASS: [llength $pins] pins, size $size, VDD and VSS on M8 and M9"
