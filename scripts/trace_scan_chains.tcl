lassign $argv netlist output

set file [open $netlist]
set text [read $file]
close $file

# driver of every net, with the output pin that drives it
set chains 0
set scan_flops 0
foreach statement [split $text ";"] {
    if {[regexp {^\s*output\s+\[(\d+):0\]\s+scan_out\s*$} $statement -> top]} {
        set chains [expr {$top + 1}]
        continue
    }
    if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> target source]} {
        set driver($target) [list assign $target [list A $source]]
        continue
    }
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell instance connections]} {
        continue
    }
    if {[string match SDF* $cell]} {
        incr scan_flops
    }
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
        dict set pins $pin $net
    }
    foreach pin {Y QN Q} {
        if {[dict exists $pins $pin]} {
            set driver([dict get $pins $pin]) [list $cell $instance $pins $pin]
        }
    }
}
if {$chains == 0} {
    puts stderr "trace: no scan_out port in $netlist"
    exit 1
}

# walk each chain back from its output to a scan input, counting flops and
# inverting stages on the way
set report [open $output w]
set failed 0
set chained 0
for {set index 0} {$index < $chains} {incr index} {
    set net "scan_out\[$index\]"
    set flops 0
    set inversions 0
    set source ""
    set steps 0
    while {$source eq ""} {
        if {[regexp {^scan_in\[\d+\]$} $net]} {
            set source $net
            break
        }
        if {![info exists driver($net)] || [incr steps] > 100000} {
            puts stderr "trace: chain $index stops at net $net"
            set failed 1
            break
        }
        lassign $driver($net) cell instance pins output_pin
        if {[string match SDF* $cell]} {
            incr flops
            if {$output_pin eq "QN"} {
                incr inversions
            }
            set net [dict get $pins SI]
        } elseif {[string match INV* $cell]} {
            incr inversions
            set net [dict get $pins A]
        } elseif {[string match BUF* $cell] || [string match HB* $cell] || $cell eq "assign"} {
            set net [dict get $pins A]
        } else {
            puts stderr "trace: chain $index passes through $cell $instance"
            set failed 1
            break
        }
    }
    if {$source eq ""} continue
    puts $report "$index $flops $inversions"
    incr chained $flops
    puts [format "chain %2d: %4d flops, %4d inverting stages, from %s" $index $flops $inversions $source]
}
close $report
puts "scan flops: $scan_flops, on the chains: $chained"
exit $failed
