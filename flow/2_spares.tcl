source flow/config.tcl
source flow/common.tcl
load_stage 2_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# logic cells and register slave flops as globally placed
set cells [open $results/spare_cells.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match TIE* [$master getName]]} continue
    lassign [centre $inst] x y
    puts $cells [format "cell %.3f %.3f" $x $y]
    if {[string match u_registers.* [$inst getName]] && [string match SDF* [$master getName]]} {
        puts $cells [format "slave %.3f %.3f" $x $y]
    }
}

# buffers that repair adds after this stage, such as those of the scan
# enable's tree along the core edge, can stand where no cell stands yet, so
# a layout may ask for the whole free core to be covered, on a 4 um grid
if {[info exists spare_cover_core] && $spare_cover_core} {
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
    set points 0
    for {set x [expr {[$core xMin] / double($dbu) + 2.0}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + 4.0}]} {
        for {set y [expr {[$core yMin] / double($dbu) + 2.0}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + 4.0}]} {
            set free 1
            foreach box $macros {
                if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                puts $cells [format "cell %.3f %.3f" $x $y]
                incr points
            }
        }
    }
    puts "spares: $points points of the free core to cover"
}
close $cells
puts [exec python3 flow/spare_groups.py $results/spare_cells.txt $spare_reach $results/spare_groups.txt]

proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "spares: port $name has no net"
    }
    return $net
}

set clock_net(clk) [port_net clk]
set clock_net(s_axi_aclk) [port_net s_axi_aclk]
set scan_enable [port_net scan_en]

# ties of a group, each serving up to spare_tie_fanout inputs
proc tie_net {group} {
    global block tie_inputs tie_count tie_location spare_tie spare_tie_fanout
    if {![info exists tie_count($group)] || $tie_inputs($group) >= $spare_tie_fanout} {
        set index [expr {[info exists tie_count($group)] ? $tie_count($group) : 0}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] spare${group}_tie$index]
        $tie setLocation {*}$tie_location($group)
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block spare${group}_low$index]
        [$tie findITerm L] connect $net
        $tie setDoNotTouch 1
        set tie_count($group) [expr {$index + 1}]
        set tie_inputs($group) 0
    }
    incr tie_inputs($group)
    return [$block findNet spare${group}_low[expr {$tie_count($group) - 1}]]
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# group members side by side at the group's point, for the legalizer
set added {}
set area 0
set groups [open $results/spare_groups.txt]
while {[gets $groups line] >= 0} {
    lassign $line group x y serves_slave
    set members {}
    foreach gate $spare_gates {
        lappend members $gate$spare_gate_suffix gate
    }
    for {set flop 0} {$flop < $spare_flops} {incr flop} {
        lappend members $spare_flop clk
    }
    if {$serves_slave} {
        foreach gate $spare_slave_gates {
            lappend members $gate$spare_gate_suffix gate
        }
        for {set buffer 0} {$buffer < $spare_slave_hold_buffers} {incr buffer} {
            lappend members HB4xp67$spare_gate_suffix gate
        }
        for {set flop 0} {$flop < $spare_slave_flops} {incr flop} {
            lappend members $spare_flop s_axi_aclk
        }
    }

    set width 0
    foreach {master_name kind} $members {
        incr width [[[ord::get_db] findMaster $master_name] getWidth]
    }
    set next [expr {round($x * $dbu - $width / 2)}]
    set row [expr {round($y * $dbu)}]
    set tie_location($group) [list $next $row]

    set index 0
    foreach {master_name kind} $members {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        regsub {_ASAP7_75t_.*} $master_name {} short
        set inst [odb::dbInst_create $block $master spare${group}_${index}_$short]
        $inst setLocation $next $row
        $inst setPlacementStatus PLACED
        incr next [$master getWidth]
        if {$kind eq "gate"} {
            foreach pin [input_pins $inst] {
                [$inst findITerm $pin] connect [tie_net $group]
            }
            $inst setDoNotTouch 1
        } else {
            [$inst findITerm CLK] connect $clock_net($kind)
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm D] connect [tie_net $group]
        }
        lappend added $inst
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        incr index
    }
}
close $groups
global_connect
foreach net [$block getNets] {
    if {[string match spare*_low* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# census of what was added
set kinds {}
foreach inst $added {
    dict incr kinds [[$inst getMaster] getName]
}
set ties [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare*_tie*]]
set total [llength [$block getInsts]]
puts [format "spares: %d cells and %d ties, %.1f um2, %.2f%% of %d instances" [llength $added] $ties \
    [expr {double($area) / $dbu / $dbu}] [expr {100.0 * [llength $added] / $total}] $total]
dict for {master count} $kinds {
    puts [format "spares: %4d %s" $count $master]
}

check_constraints
save_stage 2_spares
