source flow/config.tcl
source flow/common.tcl

# metal-only ECO of release 1.2 on the routed spare base: the change's
# registers and gates take free spare cells, the changed endpoints take the
# new signals, and only the nets whose pins change are wired again. no cell
# is added, removed, moved or resized, and fill stays where it is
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
read_constraints
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PATCH)

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [escaped $name]]
    }
    if {$inst eq "NULL"} {
        error "metal ECO: no instance $name in the layout"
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

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc report_endpoints {title pins} {
    puts "$title:"
    foreach name $pins {
        set pin [get_pins $name]
        puts [format "  %-60s setup %7.1f hold %6.1f" $name [max_slack $pin] [min_slack $pin]]
    }
}

# the spare base as it stands: every cell's master and place, by id
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# free spares: gates with an open output, flops with D on a tie
set free {}
foreach inst [$block getInsts] {
    if {![string match spare* [$inst getName]] || [string match spare*_tie* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isSequential]} {
        set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
        dict lappend free "[$master getName] $clock" $inst
    } else {
        dict lappend free [$master getName] $inst
    }
}
set spare_ties {}
foreach inst [$block getInsts] {
    if {[string match spare*_tie* [$inst getName]]} {
        lappend spare_ties $inst
    }
}

proc take_spare {kind anchor what} {
    set best ""
    if {[dict exists $::free $kind]} {
        foreach inst [dict get $::free $kind] {
            set far [distance $anchor [centre $inst]]
            if {$best eq "" || $far < $best_distance} {
                set best $inst
                set best_distance $far
            }
        }
    }
    if {$best eq "" || $best_distance > $::metal_reach} {
        error [format "metal ECO: no free spare %s within %.0f um of %s" $kind $::metal_reach $what]
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    lappend ::taken $best
    return $best
}

proc nearest_tie {point} {
    set best ""
    foreach tie $::spare_ties {
        set far [distance $point [centre $tie]]
        if {$best eq "" || $far < $best_distance} {
            set best $tie
            set best_distance $far
        }
    }
    return [[$best findITerm L] getNet]
}

# places of what the patch names: layout pins and ports, and the anchors
# of its new gates and registers, each the mean of its neighbours
proc reference_point {reference} {
    lassign $reference kind name pin
    switch $kind {
        port {
            set box [[$::block findBTerm $name] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
        }
        pin {
            if {[dict exists $::register_anchor $name]} {
                return [dict get $::register_anchor $name]
            }
            return [centre [find_instance $name]]
        }
        new {
            return [dict get $::net_anchor $name]
        }
    }
}

set register_anchor {}
set net_anchor {}
set box [$block getDieArea]
set middle [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
foreach register $metal_registers {
    dict set register_anchor [lindex $register 0] $middle
}
for {set index 0} {$index < $metal_nets} {incr index} {
    dict set net_anchor $index $middle
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# a new gate sits among the pins that it reads and drives, and so does a
# register; the anchors settle in a few rounds
for {set round 0} {$round < 20} {incr round} {
    set loads {}
    foreach endpoint $metal_endpoints {
        lassign $endpoint name pin reference
        dict lappend loads $reference [reference_point [list pin $name $pin]]
    }
    foreach cell $metal_cells {
        lassign $cell index master connections
        set output [dict get $connections Y]
        dict for {pin reference} $connections {
            if {$pin ne "Y"} {
                dict lappend loads $reference [dict get $net_anchor [lindex $output 1]]
            }
        }
    }
    foreach cell $metal_cells {
        lassign $cell index master connections
        set points {}
        dict for {pin reference} $connections {
            if {$pin eq "Y"} {
                if {[dict exists $loads $reference]} {
                    lappend points {*}[dict get $loads $reference]
                }
            } else {
                lappend points [reference_point $reference]
            }
        }
        dict set net_anchor [lindex [dict get $connections Y] 1] [mean $points]
    }
    foreach register $metal_registers {
        set name [lindex $register 0]
        set input [lindex [lsearch -inline -exact -index 0 $metal_endpoints $name] 2]
        set points [list [reference_point $input]]
        set key [list pin $name QN]
        if {[dict exists $loads $key]} {
            lappend points {*}[dict get $loads $key]
        }
        dict set register_anchor $name [mean $points]
    }
}

# a spare is rewired with its dont_touch lifted, and so is a tie net
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
    }
    if {$net ne "NULL"} {
        set net_keep [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_keep
        touch $net
    }
    $inst setDoNotTouch $keep
}

set ::touched {}
set taken {}

# registers of the change, each on the nearest free spare flop of its clock,
# renamed so that the proofs pair it with release 1.2's
foreach register $metal_registers {
    lassign $register name clock
    set inst [take_spare "$spare_flop $clock" [dict get $register_anchor $name] "register $name"]
    set spare_name [$inst getName]
    if {![$inst rename [escaped $name]]} {
        error "metal ECO: the spare $spare_name cannot take the name $name"
    }
    puts [format "metal ECO: register %s on %s at %.1f %.1f um" $name $spare_name {*}[centre $inst]]
}

set patch_nets {}
for {set index 0} {$index < $metal_nets} {incr index} {
    lappend patch_nets [odb::dbNet_create $block metal_eco_$index]
}

proc signal {reference} {
    lassign $reference kind name pin
    switch $kind {
        new { return [lindex $::patch_nets $name] }
        port {
            set term [$::block findBTerm $name]
            if {$term eq "NULL"} { error "metal ECO: no port $name" }
            return [$term getNet]
        }
        pin {
            set iterm [[find_instance $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "metal ECO: no signal on $name/$pin"
            }
            return [$iterm getNet]
        }
    }
    error "metal ECO: unknown reference $reference"
}

# gates, each on the nearest free spare of its cell
foreach cell $metal_cells {
    lassign $cell index master connections
    set output [lindex [dict get $connections Y] 1]
    set inst [take_spare $master [dict get $net_anchor $output] "gate $index ($master)"]
    dict for {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal ECO: $master has no pin $pin"
        }
        rewire $iterm [signal $reference]
    }
    puts [format "metal ECO: gate %d %s on %s at %.1f %.1f um" $index $master [$inst getName] {*}[centre $inst]]
}

# endpoints leave their old cones for the new signals
set endpoint_pins {}
set old_nets {}
foreach endpoint $metal_endpoints {
    lassign $endpoint name pin reference
    set inst [find_instance $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {![string match spare*_low* [$old getName]]} {
        lappend old_nets [$old getName]
    }
    rewire $iterm [signal $reference]
    lappend endpoint_pins "[$inst getName]/$pin"
}

report_endpoints "release 1.2 at the changed endpoints, before routing" $endpoint_pins

# the old cones are queried from the endpoints' old nets, driver by driver;
# a gate left without a load keeps its place, loses its output net and has
# its inputs tied at the nearest spare group
proc driver_name {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}
}

set unloaded {}
set work [lmap net $old_nets { driver_name $net }]
while {[llength $work]} {
    set work [lassign $work name]
    if {$name eq "" || $name in $unloaded} continue
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match spare* $name]} continue
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        } else {
            lappend inputs $iterm
        }
    }
    set live 0
    foreach iterm $outputs {
        if {[load_count [$iterm getNet]] > 0} { set live 1 }
    }
    if {$live} continue
    lappend unloaded $name
    foreach iterm $outputs {
        set net [$iterm getNet]
        $iterm disconnect
        dict unset ::touched [$net getName]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set tie [nearest_tie [centre $inst]]
    foreach iterm $inputs {
        set net [$iterm getNet]
        rewire $iterm $tie
        lappend work [driver_name [$net getName]]
    }
}
set unloaded [lsort -unique $unloaded]
set expected [lsort [lmap name $metal_unloaded { [find_instance $name] getName }]]
puts "metal ECO: [llength $unloaded] cells left without a load, inputs tied: [join $unloaded { }]"
if {$unloaded ne $expected} {
    error "metal ECO: the layout query left {$unloaded} without a load, the patch expected {$expected}"
}

# hold at the changed endpoints on the global routes: spare hold buffers
# in front of an endpoint under the margin, with the estimate's shortfall
# against the extracted wires in hand
proc estimate {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

global_route -start_incremental
estimate
set hold_buffers {}
foreach pin_name $endpoint_pins {
    set pin [get_pins $pin_name]
    set iterm [$block findITerm $pin_name]
    set point [centre [$iterm getInst]]
    while {[min_slack $pin] < $eco_hold_margin + $metal_estimate_gap} {
        if {[max_slack $pin] < $eco_setup_reserve} {
            error [format "metal ECO: %s runs out of setup at %.1f ps with hold at %.1f ps" \
                $pin_name [max_slack $pin] [min_slack $pin]]
        }
        if {[catch {take_spare $metal_hold_buffer $point "endpoint $pin_name"} buffer]} {
            error [format "metal ECO: %s runs out of hold delay at %.1f ps: %s" $pin_name [min_slack $pin] $buffer]
        }
        set net [$iterm getNet]
        set delayed [odb::dbNet_create $block metal_hold_[llength $hold_buffers]]
        rewire $iterm $delayed
        rewire [$buffer findITerm A] $net
        rewire [$buffer findITerm Y] $delayed
        lappend hold_buffers [$buffer getName]
        estimate
    }
}
puts "metal ECO: [llength $hold_buffers] spare hold buffers: [join $hold_buffers { }]"
report_endpoints "release 1.2 at the changed endpoints, on the global routes" $endpoint_pins

# no cell added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $id]} {
        lappend changed "[$inst getName] added"
    } elseif {[dict get $before $id] ne $now} {
        lappend changed "[$inst getName] changed"
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
    error "metal ECO: cells changed: [join [lrange $changed 0 9] {, }]"
}

# the touched nets lose their wires, and the router wires them again
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal ECO: [llength $taken] spares taken, [llength $unloaded] cells tied off, [dict size $::touched] nets to wire again"
global_route -end_incremental
detailed_route -output_drc $results/metal_eco_drc.rpt -verbose 1

write_db $results/8_metal_eco.odb
write_def $results/8_metal_eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/8_metal_eco.v
check_low_wiring $results/8_metal_eco.def

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_metal_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/8_metal_eco.spef
}
read_constraints
unset_case_analysis [get_ports scan_en]
report_endpoints "extracted, at the changed endpoints" $endpoint_pins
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
    error "metal ECO: $short changed endpoints miss hold on the extracted wires"
}
