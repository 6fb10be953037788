source flow/config.tcl
source flow/common.tcl

# functional ECO of release 1.1 on the routed layout of release 1.0: the
# changed cones of the patch get their new gates in free sites, the gates
# that lose every load go, and only the touched nets are wired again. no
# cell of release 1.0 moves.
set start $::env(START)
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $start/6_eco.odb
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
    read_spef -corner $corner $start/6_eco.spef
}
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PATCH)

# names from the netlist escape their brackets in the database
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "functional ECO: no instance $name in the layout"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    expr {[llength [$net getITerms]] - ([driver_of $net] ne "NULL") + [llength [$net getBTerms]]}
}

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

proc min_slack {object} {
    set slack [get_property $object slack_min]
    expr {$slack eq "" ? 1e9 : $slack}
}

proc max_slack {object} {
    set slack [get_property $object slack_max]
    expr {$slack eq "" ? 1e9 : $slack}
}

# release 1.0 as it stands
set before {}
set status {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    dict set status [$inst getName] [$inst getPlacementStatus]
}
set endpoint_pins {}
foreach endpoint $eco_patch_endpoints {
    lassign $endpoint name pin
    lappend endpoint_pins "[[find_instance $name] getName]/$pin"
}

proc report_endpoints {title} {
    puts "$title:"
    foreach name $::endpoint_pins {
        set pin [get_pins $name]
        puts [format "  %-60s setup %7.1f hold %6.1f" $name [max_slack $pin] [min_slack $pin]]
    }
}

report_endpoints "release 1.0 at the changed endpoints"

remove_fillers
global_route -start_incremental

# signals of the patch: its own nets, and the layout's ports and pins
set ::touched {}
set patch_nets {}
for {set index 0} {$index < $eco_patch_nets} {incr index} {
    set net [odb::dbNet_create $block eco_net_$index]
    lappend patch_nets $net
    touch $net
}

proc signal {reference} {
    lassign $reference kind name pin
    switch $kind {
        new { return [lindex $::patch_nets $name] }
        port {
            set term [$::block findBTerm $name]
            if {$term eq "NULL"} { error "functional ECO: no port $name" }
            return [$term getNet]
        }
        pin {
            set iterm [[find_instance $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "functional ECO: no signal on $name/$pin"
            }
            return [$iterm getNet]
        }
    }
    error "functional ECO: unknown reference $reference"
}

# new gates, placed at the middle of the pins they reach in the layout
set added {}
foreach cell $eco_patch_cells {
    lassign $cell name master_name connections source
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional ECO: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $connections {
        set net [signal $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $inst
}

# the changed endpoints leave their old cones for the new ones
set expected [lsort [lmap name $eco_expected_removed { [find_instance $name] getName }]]
set old_nets {}
foreach endpoint $eco_patch_endpoints {
    lassign $endpoint name pin reference
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    touch $old
    lappend old_nets [$old getName]
    $iterm disconnect
    $iterm connect [signal $reference]
}

# the old cones are queried from the endpoints' old nets, driver by driver,
# and every gate left without a load goes with its output nets
proc driver_name {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}
}

set removed {}
set work [lmap net $old_nets { driver_name $net }]
while {[llength $work]} {
    set work [lassign $work name]
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } else {
            lappend inputs [$net getName]
        }
    }
    set live 0
    foreach net $outputs {
        if {[load_count $net] > 0} { set live 1 }
    }
    if {$live} continue
    lappend removed $name
    foreach net $outputs {
        dict unset ::touched [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        touch [$block findNet $net]
        lappend work [driver_name $net]
    }
}
set removed [lsort -unique $removed]
puts "functional ECO: [llength $added] cells added, [llength $removed] cells left without a load removed"
puts "  removed: [join $removed { }]"
if {$removed ne $expected} {
    error "functional ECO: the layout query removed {$removed}, the patch expected {$expected}"
}

# the new cells go to free sites near their place, with every release 1.0
# cell locked; cells whose pins are all new take the middle of the others
proc pin_middle {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            lassign [$other getAvgXY] found other_x other_y
            if {!$found} continue
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
        }
        foreach term [$net getBTerms] {
            set box [$term getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$x / $count}] [expr {$y / $count}]
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
    }
}
set unplaced $added
for {set round 0} {$round < 4 && [llength $unplaced]} {incr round} {
    set left {}
    foreach inst $unplaced {
        set middle [pin_middle $inst]
        if {$middle eq {}} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$middle
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} {
    error "functional ECO: no place found for [lmap inst $unplaced { $inst getName }]"
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}
check_placement -verbose

# hold at the changed endpoints, on the global routes: delay buffers in
# front of an endpoint under the margin, with the estimate's shortfall
# against the extracted wires in hand
set eco_estimate_gap 11
proc hold_buffers {margin} {
    set buffers {}
    foreach pin_name $::endpoint_pins {
        set pin [get_pins $pin_name]
        set iterm [$::block findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
        set count 0
        while {[min_slack $pin] < $margin} {
            if {[max_slack $pin] < $::eco_setup_reserve || $count == $::eco_buffer_limit} {
                error [format "functional ECO: %s stays at %.1f ps hold with setup at %.1f ps after %d buffers" \
                    $pin_name [min_slack $pin] [max_slack $pin] $count]
            }
            set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $::eco_buffer -location $location \
                -buffer_name function_eco -net_name function_eco]
            lappend buffers $buffer
            incr count
        }
    }
    return $buffers
}

global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
foreach inst $added {
    $inst setPlacementStatus PLACED
}
set hold_added [hold_buffers [expr {$eco_hold_margin + $eco_estimate_gap}]]
puts "functional ECO: [llength $hold_added] hold buffers at the changed endpoints on the global routes"
if {[llength $hold_added]} {
    set buffer_names [lmap buffer $hold_added { $buffer getName }]
    foreach inst [$block getInsts] {
        if {[$inst getName] in $buffer_names} {
            $inst setPlacementStatus PLACED
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name]} {
            $inst setPlacementStatus [dict get $status $name]
        } else {
            $inst setPlacementStatus PLACED
        }
    }
}
set added [concat $added $hold_added]

# no release 1.0 cell moved
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "functional ECO: release 1.0 cells moved: [join [lrange $moved 0 9] { }]"
}

# the touched nets lose their wires, and the router wires them again
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "functional ECO: [llength $added] cells added, [llength $removed] removed, [dict size $::touched] nets to wire again"

global_route -end_incremental
detailed_route -output_drc $results/functional_eco_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/8_functional_eco.odb
write_def $results/8_functional_eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/8_functional_eco.v
check_low_wiring $results/8_functional_eco.def

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_functional_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/8_functional_eco.spef
}
report_endpoints "extracted, at the changed endpoints"
set short 0
foreach name $endpoint_pins {
    if {[min_slack [get_pins $name]] < 0} { incr short }
}
read_constraints
puts "extracted:"
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
if {$short} {
    error "functional ECO: $short changed endpoints miss hold on the extracted wires"
}
