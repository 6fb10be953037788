source flow/config.tcl
source flow/common.tcl
load_stage [expr {[info exists ::env(SPARES)] ? "2_spares" : "2_global_place"}]

set block [ord::get_db_block]

# clock domain of a clock pin: the clock port behind its net, through
# buffers, inverters and clock gates
proc clock_port {net} {
    global port_of_net
    set start $net
    while {![info exists port_of_net($net)]} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port_of_net($net) [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no clock port behind net [$start getName]"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    set port_of_net($start) $port_of_net($net)
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
}

# chains for each domain in proportion to its flops, chosen so that the
# longest and the shortest chain differ least; domains never share a chain
set domains [lsort [dict keys $flops]]
if {[llength $domains] > 2} {
    error "scan: more than two clock domains: $domains"
}
proc spread {counts chains} {
    set longest 0
    set shortest 1e9
    foreach count $counts share $chains {
        set longest [expr {max($longest, ceil(double($count) / $share))}]
        set shortest [expr {min($shortest, floor(double($count) / $share))}]
    }
    expr {($longest - $shortest) / $longest}
}
set counts [lmap domain $domains { llength [dict get $flops $domain] }]
if {[llength $domains] == 1} {
    set shares [list $scan_chains]
} else {
    set best ""
    for {set first 1} {$first < $scan_chains} {incr first} {
        set shares [list $first [expr {$scan_chains - $first}]]
        set balance [spread $counts $shares]
        if {$best eq "" || $balance < $best} {
            set best $balance
            set chosen $shares
        }
    }
    set shares $chosen
}

# gate behind each register's clock pin, or none for a register on the
# free tree
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set gates {}
foreach domain $domains {
    foreach inst [dict get $flops $domain] {
        set gate($inst) [clock_gate $inst]
        lappend gates $gate($inst)
    }
}
set gates [lsort -unique $gates]
foreach inst [array names gate] {
    set gate_rank($inst) [lsearch -sorted $gates $gate($inst)]
}

# a shift path from one gated branch of the tree to another needs hold
# buffers, so within each band of rows the registers of one gate follow
# each other; the order of the gates turns from band to band, so that a band
# often ends with the gate that the next one begins with
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
proc band_order {items direction} {
    global band gate_rank
    set keyed {}
    foreach item $items {
        lassign $item x y inst
        set row_band [expr {$y / $band}]
        set rank [expr {$row_band % 2 ? -$gate_rank($inst) : $gate_rank($inst)}]
        lappend keyed [list $row_band $rank $y $inst]
    }
    set keyed [lsort $direction -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lmap item [lsort $direction -integer -index 0 $keyed] { lindex $item 3 }
}

# each domain is cut into vertical strips of equal count, one chain each;
# a chain runs down the west half of its strip and back up the east half,
# so both ends lie near the north edge
proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y $inst
}
set chains {}
foreach domain $domains share $shares {
    set members [lsort -integer -index 0 [lmap inst [dict get $flops $domain] { location $inst }]]
    set total [llength $members]
    for {set strip 0} {$strip < $share} {incr strip} {
        set first [expr {$strip * $total / $share}]
        set last [expr {($strip + 1) * $total / $share - 1}]
        set column [lrange $members $first $last]
        set half [expr {[llength $column] / 2}]
        set down [band_order [lrange $column 0 [expr {$half - 1}]] -decreasing]
        set up [band_order [lrange $column $half end] -increasing]
        set middle [expr {[tcl::mathop::+ {*}[lmap item $column { lindex $item 0 }]] / [llength $column]}]
        lappend chains [list $middle $domain [concat $down $up]]
    }
}

# chains are numbered from west to east, as their pins are
set chains [lmap chain [lsort -integer -index 0 $chains] { lrange $chain 1 2 }]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# stitch: scan_in[i], the flops of chain i, then the buffer of scan_out[i],
# which synthesis left on a tie cell
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $results/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain domain members
    set net [port_net "scan_in\[$index\]"]
    foreach flop $members {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }

    set out [port_net "scan_out\[$index\]"]
    set driver ""
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $net
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
        lassign [[lindex $members end] getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out
    }
    puts $report [format "%2d %-12s %5d %s %s" $index $domain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr index
}
close $report

# tie cells that drove the scan outputs are left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
global_connect

set lengths [lmap chain $chains { llength [lindex $chain 1] }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan: %d chains, %s, lengths %d to %d (%.1f%% apart)" [llength $chains] \
    [join [lmap domain $domains share $shares count $counts { format "%s %d flops in %d" $domain $count $share }] ", "] \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]

check_constraints
save_stage 3_scan_chains
