lassign $argv layout order_file
set file [open $layout]

# die and units
set dbu ""
set die ""
while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    }
    if {[regexp {^PINS\s+\d+} $line]} break
}
if {$dbu eq "" || $die eq ""} {
    error "no units, die area or pins in $layout"
}

# signal pins: layer and shape, placed by point and orientation
set section ""
while {[gets $file line] >= 0 && ![regexp {^END PINS} $line]} {
    append section $line \n
}
close $file
lassign $die die_left die_bottom die_right die_top
set pins {}
foreach entry [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} continue
    set name [string map {\\ {}} $name]
    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer a b c d]
        || ![regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> x y orientation]} {
        error "pin $name has no layer or placement"
    }
    if {![regexp {\+\s*DIRECTION\s+(INPUT|OUTPUT|INOUT)} $entry -> direction]} {
        error "pin $name has no direction"
    }
    switch $orientation {
        N { set box [list $a $b $c $d] }
        S { set box [list [expr {-$c}] [expr {-$d}] [expr {-$a}] [expr {-$b}]] }
        W { set box [list [expr {-$d}] $a [expr {-$b}] $c] }
        E { set box [list $b [expr {-$c}] $d [expr {-$a}]] }
        default { error "pin $name has orientation $orientation" }
    }
    lassign $box a b c d
    set left [expr {$x + $a}]
    set bottom [expr {$y + $b}]
    set right [expr {$x + $c}]
    set top [expr {$y + $d}]
    if {$left == $die_left} {
        set edge west
        set along $y
    } elseif {$right == $die_right} {
        set edge east
        set along $y
    } elseif {$bottom == $die_bottom} {
        set edge south
        set along $x
    } elseif {$top == $die_top} {
        set edge north
        set along $x
    } else {
        error "pin $name lies on no edge of the die"
    }
    lappend pins [list $edge $along $name [string tolower $direction] $layer $x $y]
}
if {![llength $pins]} {
    error "no signal pins in $layout"
}

# west and east edges run from south to north, south and north edges from
# west to east
set out [open $order_file w]
puts $out "# edge index pin direction layer x_um y_um"
foreach edge {west east south north} {
    set index 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name direction layer x y
        puts $out [format "%-5s %3d %-18s %-6s %-3s %9.3f %9.3f" $edge $index $name $direction $layer \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr index
    }
}
close $out
puts "pin order: [llength $pins] signal pins of $layout written to $order_file"
