lassign $argv netlist limit
if {![string is double -strict $limit]} {
    puts "FAIL vt: usage: check_vt.tcl NETLIST PERCENT"
    exit 1
}

if {[catch {open $netlist} file]} {
    puts "FAIL vt: cannot read $netlist"
    exit 1
}
set text [read $file]
close $file

# instances by the flavour suffix of their cell; tap, fill and decap cells
# are left out because they carry no logic
set count(L) 0
set count(R) 0
set count(SL) 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\w+)_ASAP7_75t_(SL|L|R)\s} $line -> base flavour]} {
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
            incr count($flavour)
        }
    }
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {$cells == 0} {
    puts "FAIL vt: no standard cells in $netlist"
    exit 1
}

foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts [format "vt: %-4s %6d cells %5.1f%%" $name $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit} {
    puts [format "FAIL vt: SLVT is %.1f%% of %d cells, above %s%%" $share $cells $limit]
    exit 1
}
puts [format "vt: SLVT is %.1f%% of %d cells, within %s%%" $share $cells $limit]
