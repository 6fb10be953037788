source flow/config.tcl
source flow/common.tcl
load_stage $::env(STAGE)

global_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set core [$block getCoreArea]

# pin channels from the memories: each memory's pins lie on one long edge,
# the west edge as drawn and the east edge when mirrored, and its channel
# runs from that edge to the next macro or the channel width
set memories [row_memories]
set channels {}
foreach memory $memories {
    set box [$memory getBBox]
    if {[$memory getOrient] in {MY R180}} {
        set low [$box xMax]
        set high [expr {$low + round($channel_width * $dbu)}]
    } else {
        set high [$box xMin]
        set low [expr {$high - round($channel_width * $dbu)}]
    }
    foreach other $memories {
        set next [$other getBBox]
        if {[$next yMin] >= [$box yMax] || [$next yMax] <= [$box yMin]} continue
        if {[$next xMin] >= $low && [$next xMin] < $high && [$next xMin] >= [$box xMax]} {
            set high [$next xMin]
        }
        if {[$next xMax] <= $high && [$next xMax] > $low && [$next xMax] <= [$box xMin]} {
            set low [$next xMax]
        }
    }
    lappend channels [list $low $high]
}
set merged {}
foreach channel [lsort -integer -index 0 $channels] {
    lassign $channel low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
        lappend merged $channel
    }
}
set channels $merged

# mouths: the channel's ends toward the strip between the macro rows
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach memory $memories {
    set box [$memory getBBox]
    if {[$box yMin] == [$core yMin]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set depth [expr {round(4.0 * $dbu)}]

proc cells {coordinates low high} {
    set found {}
    for {set index 0} {$index < [llength $coordinates] - 1} {incr index} {
        if {[lindex $coordinates [expr {$index + 1}]] > $low && [lindex $coordinates $index] < $high} {
            lappend found $index
        }
    }
    return $found
}

proc usage {layer x0 y0 x1 y1} {
    set used 0
    set capacity 0
    set worst 0.0
    set full 0
    foreach x [cells $::grid_x $x0 $x1] {
        foreach y [cells $::grid_y $y0 $y1] {
            set cell_capacity [$::grid getCapacity $layer $x $y]
            set cell_usage [$::grid getUsage $layer $x $y]
            set used [expr {$used + $cell_usage}]
            set capacity [expr {$capacity + $cell_capacity}]
            if {$cell_capacity > 0} {
                set worst [expr {max($worst, double($cell_usage) / $cell_capacity)}]
                if {$cell_usage > $cell_capacity} {
                    incr full
                }
            }
        }
    }
    list $used $capacity $worst $full
}

puts "channel congestion: $::env(RESULTS)/$::env(STAGE).odb, [llength $channels] channels, [join [lmap channel $channels { format %.1f-%.1f [expr {[lindex $channel 0] / double($dbu)}] [expr {[lindex $channel 1] / double($dbu)}] }] {, }] um"
foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach zone {pins mouths} {
        set used 0
        set capacity 0
        set worst 0.0
        set full 0
        foreach channel $channels {
            lassign $channel low high
            if {$zone eq "pins"} {
                set boxes [list [list $low [$core yMin] $high $south_top] [list $low $north_bottom $high [$core yMax]]]
            } else {
                set boxes [list [list $low $south_top $high [expr {$south_top + $depth}]] \
                    [list $low [expr {$north_bottom - $depth}] $high $north_bottom]]
            }
            foreach box $boxes {
                lassign [usage $layer {*}$box] box_used box_capacity box_worst box_full
                set used [expr {$used + $box_used}]
                set capacity [expr {$capacity + $box_capacity}]
                incr full $box_full
                set worst [expr {max($worst, $box_worst)}]
            }
        }
        puts [format "channel congestion: %-2s %-6s used %7.0f of %7.0f (%5.1f%%), worst gcell %5.1f%%, %5d gcells over" \
            $layer_name $zone $used $capacity [expr {$capacity ? 100.0 * $used / $capacity : 0.0}] [expr {100 * $worst}] $full]
    }
}
