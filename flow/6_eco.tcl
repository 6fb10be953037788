source flow/config.tcl
source flow/common.tcl

# hold on the extracted wires of the routed layout
# the repair of the route stage works on the global routes, whose estimate
# of a short path can be 10 ps kinder than the extracted wires, so the
# endpoints that extraction finds under the margin get delay buffers here,
# with scan_en free as in the earlier repairs
set ::clock_tree_built 1
set start [expr {[info exists ::env(SPARES)] ? "6_recover" : "6_route"}]
load_stage $start {slow fast}
foreach corner {slow fast} {
    read_spef -corner $corner $results/$start.spef
}
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc min_slack {object} {
    set slack [get_property $object slack_min]
    expr {$slack eq "" ? 1e9 : $slack}
}

proc max_slack {object} {
    set slack [get_property $object slack_max]
    expr {$slack eq "" ? 1e9 : $slack}
}

proc short_endpoints {} {
    set found {}
    foreach pin [all_registers -data_pins] {
        if {[min_slack $pin] < $::eco_hold_margin} {
            lappend found $pin
        }
    }
    foreach port [all_outputs] {
        if {[min_slack $port] < $::eco_hold_margin} {
            lappend found $port
        }
    }
    return $found
}

proc report_short {title} {
    set endpoints [short_endpoints]
    puts "$title: [llength $endpoints] hold endpoints under $::eco_hold_margin ps"
    foreach endpoint $endpoints {
        puts [format "  %-60s hold %6.1f setup %7.1f" [get_full_name $endpoint] \
            [min_slack $endpoint] [max_slack $endpoint]]
    }
    return $endpoints
}

set endpoints [report_short "extracted"]

# instances and their places, to find what legalization moves
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# a buffer at a time in front of each endpoint, beside it, while setup keeps
# its reserve; a new net has no wire yet, which the short hop makes small
set added {}
set count 0
foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set is_port [expr {[get_ports -quiet $name] ne ""}]
    if {$is_port} {
        set term [$block findBTerm $name]
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set term [$block findITerm $name]
        lassign [$term getAvgXY] found x y
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set buffers 0
    while {[min_slack $endpoint] < $eco_hold_margin} {
        if {[max_slack $endpoint] < $eco_setup_reserve || $buffers == $eco_buffer_limit} {
            error [format "hold ECO: %s stays at %.1f ps with setup at %.1f ps after %d buffers" \
                $name [min_slack $endpoint] [max_slack $endpoint] $buffers]
        }
        set net [$term getNet]
        if {$is_port} {
            set buffer [insert_buffer -net [$net getName] -buffer_cell $eco_buffer -location $location \
                -buffer_name hold_eco -net_name hold_eco]
        } else {
            set buffer [insert_buffer -load_pins [list $endpoint] -buffer_cell $eco_buffer -location $location \
                -buffer_name hold_eco -net_name hold_eco]
        }
        lappend added $buffer
        incr buffers
        incr count
    }
}
puts "hold ECO: $count buffers in front of [llength $endpoints] endpoints"

detailed_placement
check_placement -verbose

# nets of the new buffers and of every instance that legalization moved lose
# their wires, and the router wires them again
set touched {}
foreach buffer $added {
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "hold ECO: $moved instances moved, [dict size $touched] nets to wire again"

global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_eco
check_low_wiring $results/6_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_eco.spef
}
report_short "extracted after the ECO"
read_constraints
puts "extracted:"
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
