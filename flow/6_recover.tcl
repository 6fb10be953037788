source flow/config.tcl
source flow/common.tcl

# setup recovery on the extracted wires of the routed spare base
# the hold repairs before routing judge the port paths on estimated wires
# and a tree that is not yet final, so some endpoints of the depth input
# carry more hold buffers than the extracted wires need. where setup is
# short, such buffers are taken out while the fast corner keeps its hold
# floor, and the cells left on the path then move to a lower threshold
set ::clock_tree_built 1
load_stage 6_route {slow fast}
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_route.spef
}
read_constraints

set block [ord::get_db_block]

proc min_slack {object} {
    set slack [get_property $object slack_min]
    expr {$slack eq "" ? 1e9 : $slack}
}

proc max_slack {object} {
    set slack [get_property $object slack_max]
    expr {$slack eq "" ? 1e9 : $slack}
}

proc short_paths {} {
    find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::recover_setup_target
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# fast delay of a buffer, rise and fall alike
proc fast_delay {name} {
    set rise [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    set fall [expr {[get_property [get_pins $name/Y] arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
    expr {max($rise, $fall)}
}

proc report_short {title} {
    set paths [short_paths]
    puts "$title: [llength $paths] endpoints under $::recover_setup_target ps setup"
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        puts [format "  %-60s setup %6.1f hold %6.1f" [get_full_name $endpoint] [get_property $path slack] \
            [min_slack $endpoint]]
    }
}

report_short "extracted"

# hold buffers in front of each short register input, from the input back,
# each taken out while the hold slack less its delay stays over the floor
set removed {}
set inputs {}
foreach path [short_paths] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} continue
    set hold [min_slack $endpoint]
    set net [$iterm getNet]
    set taken 0
    while {1} {
        set buffer [driver_of $net]
        if {$buffer eq "NULL" || ![string match hold* [$buffer getName]] || [llength [$net getITerms]] != 2} break
        set delay [fast_delay [$buffer getName]]
        if {$hold - $recover_delay_share * $delay < $recover_hold_floor} break
        set hold [expr {$hold - $recover_delay_share * $delay}]
        lappend removed [$buffer getName]
        incr taken
        set net [[$buffer findITerm A] getNet]
    }
    if {$taken} {
        lappend inputs $name
        puts [format "recover: %d hold buffers before %s, hold %.1f ps estimated after" $taken $name $hold]
    }
}

# the buffers go, and the nets left at the register inputs are routed again
if {[llength $removed]} {
    remove_fillers
    global_route -start_incremental
    remove_buffers {*}$removed
    foreach name $inputs {
        set net [[$block findITerm $name] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $results/recover_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/6_recover.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $results/6_recover.spef
    }
    read_constraints
}
puts "recover: [llength $removed] hold buffers taken out before [llength $inputs] register inputs"
report_short "extracted, hold buffers out"

# cells of each short path to the next lower threshold, the footprint being
# the same; a path whose endpoint would lose its hold floor is put back
proc lower_vt {master_name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master_name]} {
            return [string map [list $from $to] $master_name]
        }
    }
    return ""
}

set swapped 0
foreach path [short_paths] {
    set endpoint [get_property $path endpoint]
    set changes {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst_name [get_full_name [get_property $pin instance]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [dict exists $changes $inst_name]} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} continue
        set lower [lower_vt [$master getName]]
        if {$lower eq ""} continue
        dict set changes $inst_name [list [$master getName] $lower]
    }
    dict for {inst_name change} $changes {
        [$block findInst $inst_name] swapMaster [[ord::get_db] findMaster [lindex $change 1]]
    }
    if {[min_slack $endpoint] < $recover_hold_floor} {
        dict for {inst_name change} $changes {
            [$block findInst $inst_name] swapMaster [[ord::get_db] findMaster [lindex $change 0]]
        }
        puts [format "recover: %s keeps its thresholds for its hold" [get_full_name $endpoint]]
        continue
    }
    incr swapped [dict size $changes]
}
puts "recover: $swapped cells to a lower threshold"
report_short "extracted, recovered"

save_stage 6_recover
check_low_wiring $results/6_recover.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_recover.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_recover.spef
}
read_constraints
puts "extracted:"
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
