source flow/config.tcl
source flow/common.tcl
load_stage 4_detail_place {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {location} {
    lmap value $location { expr {double($value) / $::dbu} }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the platform prices clock wires at a lower layer's resistance, while the
# trunks are routed on M5 and above
set_wire_rc -clock -layer M5

clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew

# a gated net of a few registers can be left without a tree, which the
# clock checks refuse, so such a net gets one buffer
set leaf_buffer [lindex $clock_buffers 0]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers} {
        insert_buffer -net [$net getName] -buffer_cell $leaf_buffer -buffer_name gate_leaf -net_name gate_leaf
        puts "clock tree: buffer behind [$gate getName] for $registers registers"
    }
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# latency of a clock pin at the slow corner, late
proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# register slave clock
# both clocks come from one source, so the short tree of s_axi_aclk is
# delayed at its root until its registers are clocked with those of clk
set core_arrival [mean_arrival [all_registers -clock clk -clock_pins]]
set slave_pins [all_registers -clock s_axi_aclk -clock_pins]
set slave_root [[$block findBTerm s_axi_aclk] getNet]
set root_location [microns [[[lindex [$slave_root getITerms] 0] getInst] getLocation]]
set delays 0
while {$core_arrival - [mean_arrival $slave_pins] > 8} {
    insert_buffer -net [$slave_root getName] -buffer_cell $leaf_buffer -location $root_location \
        -buffer_name s_axi_aclk_delay -net_name s_axi_aclk_delay
    estimate_parasitics -placement
    incr delays
}
puts [format "clock tree: %d buffers ahead of s_axi_aclk, registers at %.1f ps against %.1f ps" \
    $delays [mean_arrival $slave_pins] $core_arrival]

# row memory clocks
proc input_registers {memory} {
    set found {}
    foreach iterm [$memory getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                set cell [[$inst getMaster] getName]
                if {[string match SDF* $cell]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV)} $cell]} {
                    lappend nets [[$inst findITerm A] getNet]
                }
            }
        }
    }
    lsort -unique $found
}

proc clock_pins {registers} {
    get_pins [lmap register $registers { string cat [$register getName] /CLK }]
}

# buffers of the tree ahead of every clock gate, where a memory may be hung
proc free_tree {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend found $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# the tree builder clocks the memories with their registers, so each memory
# is taken off it and hung, with 10 ps to spare, on a buffer of the free tree
# that is early enough for its input hold, through repeaters every few tens
# of microns; the lead is thus made of cell delays, as on the register
# branches, and keeps its share from corner to corner, which a long wire
# would not, and delay buffers ahead of the repeaters trim it
set stage_delay 32.0
set memory_buffer BUFx6f_ASAP7_75t_L
set repeater BUFx4f_ASAP7_75t_L

# a single-load net's buffers back to its first driver that is not a buffer
proc strip_buffers {net} {
    while {[set buffer [driver $net]] ne "" && [llength [$net getITerms]] == 1
           && [regexp {^(BUF|INV)} [[$buffer getMaster] getName]]} {
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
    return $net
}

# in the low-power build each memory's clock comes through its own clock
# gate, which is taken off the tree with the memory and hung at the head of
# the memory's early branch: it drives the branch's first repeater, and the
# branch is chosen earlier by the gate's delay, so the lead at the memory pin
# stays. The gate's output net keeps its name, so the memory pin never sees
# the ungated clock
set low_power [info exists ::env(LOWPOWER)]
set memory_gate_delay 0.0
foreach memory [row_memories] {
    set pin [$memory findITerm clk]
    set net [$pin getNet]
    $pin disconnect
    if {!$low_power} {
        strip_buffers $net
        continue
    }
    set net [strip_buffers $net]
    set gate [driver $net]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 1} {
        error "[$memory getName] is not clocked through a clock gate of its own"
    }
    set memory_gate([$memory getName]) $gate
    set gate_clock [$gate findITerm CLK]
    set gate_net [$gate_clock getNet]
    $gate_clock disconnect
    strip_buffers $gate_net
}
estimate_parasitics -placement
set free_buffers [free_tree clk]

# a branch is chosen with room for the gate's delay into its first
# repeater at the slow corner, and the delay buffers behind the gate then
# trim the lead at the memory pin to the plan's, as without a gate. The
# gate's delay leaves only the tree's first levels early enough, so the
# repeaters stand further apart
if {$low_power} {
    set memory_gate_delay $memory_gate_allowance
    set repeater_span $memory_gate_span
    set stage_delay $memory_gate_stage
    puts [format "clock tree: memory gates taken off the tree, %.1f ps allowed for each" $memory_gate_delay]
}

# the latest buffer of the free tree from which a branch to x, y reaches
# the memory by the target, with its number of repeaters
proc early_tap {x y target} {
    set chosen ""
    set chain 0
    set ::earliest ""
    foreach buffer $::free_buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($::dbu)}]
        set stages [expr {max(1, int(ceil($distance / $::repeater_span)))}]
        set estimate [expr {[arrival [$buffer getName]/Y] + $::memory_gate_delay + $stages * $::stage_delay}]
        if {$::earliest eq "" || $estimate < [lindex $::earliest 0]} {
            set ::earliest [list $estimate [$buffer getName] $stages]
        }
        if {$estimate <= $target && ($chosen eq "" || $estimate > $best)} {
            set best $estimate
            set chosen $buffer
            set chain $stages
        }
    }
    list $chosen $chain
}

set row 0
foreach memory [row_memories] {
    set name [$memory getName]
    set pin [$memory findITerm clk]
    set input_arrival [mean_arrival [clock_pins [input_registers $memory]]]
    set target [expr {$input_arrival - $memory_lead - 10.0}]
    lassign [$pin getAvgXY] found x y

    # a low-power branch that comes out shorter than the spare base's
    # shortest lead is taken down and hung again on an earlier buffer, by
    # the shortfall, while there is one
    set shortfall 0.0
    for {set attempt 0} {$attempt < ($low_power ? 4 : 1)} {incr attempt} {
        lassign [early_tap $x $y [expr {$target - $shortfall}]] chosen chain

        # a memory that no buffer reaches with the 10 ps to spare may use
        # the spare, since the lead then still comes out at the plan's
        if {$chosen eq "" && $shortfall == 0.0} {
            lassign [early_tap $x $y [expr {$target + 10.0}]] chosen chain
            if {$chosen ne ""} {
                puts [format "clock tree: %s hung within its 10 ps to spare" $name]
            }
        }
        if {$chosen eq ""} {
            error [format "no buffer of the free tree is early enough for %s: target %.1f ps, earliest %.1f ps on %s with %d repeaters" \
                $name [expr {$target - $shortfall}] {*}$::earliest]
        }

        lassign [$chosen getLocation] tap_x tap_y
        set inserted {}
        if {$low_power} {
            set gate $memory_gate($name)
            [$gate findITerm CLK] connect [[$chosen findITerm Y] getNet]
            $gate setLocation $tap_x $tap_y
            $gate setPlacementStatus PLACED
            $pin connect [[$gate findITerm GCLK] getNet]
        } else {
            $pin connect [[$chosen findITerm Y] getNet]
        }
        set load $name/clk
        for {set stage 0} {$stage < $chain} {incr stage} {
            set share [expr {($stage + 0.5) / $chain}]
            set location [microns [list [expr {$x + ($tap_x - $x) * $share}] [expr {$y + ($tap_y - $y) * $share}]]]
            set cell [expr {$stage ? $repeater : $memory_buffer}]
            set buffer [insert_buffer -load_pins [list $load] -buffer_cell $cell -location $location \
                -buffer_name memory${row}_clock -net_name memory${row}_clock]
            lappend inserted $buffer
            set load [$buffer getName]/A
        }

        # the gate drives a repeater beside it, not the wire of a span
        if {$low_power} {
            set location [microns [list $tap_x $tap_y]]
            set buffer [insert_buffer -load_pins [list $load] -buffer_cell $repeater -location $location \
                -buffer_name memory${row}_clock -net_name memory${row}_clock]
            lappend inserted $buffer
            set load [$buffer getName]/A
        }
        estimate_parasitics -placement

        set delays 0
        while {$input_arrival - [arrival $name/clk] > $memory_lead + 8} {
            lappend inserted [insert_buffer -load_pins [list $load] -buffer_cell $leaf_buffer -location $location \
                -buffer_name memory${row}_delay -net_name memory${row}_delay]
            estimate_parasitics -placement
            incr delays
        }
        set lead [expr {$input_arrival - [arrival $name/clk]}]
        if {!$low_power || $lead >= $memory_lead - 12 || $attempt == 3} break
        set earlier [lindex [early_tap $x $y [expr {$target - $shortfall - ($memory_lead - $lead)}]] 0]
        if {$earlier eq "" || $earlier eq $chosen} break

        puts [format "clock tree: %s clocked %.1f ps ahead on %s, hung again" $name $lead [$chosen getName]]
        set shortfall [expr {$shortfall + $memory_lead - $lead}]
        $pin disconnect
        foreach buffer $inserted {
            set buffer [$block findInst [$buffer getName]]
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        [$gate findITerm CLK] disconnect
        estimate_parasitics -placement
    }
    puts [format "clock tree: %s clocked %.1f ps ahead of its input registers, %d repeaters, %d delay buffers" \
        $name $lead [expr {$chain + $low_power}] $delays]
    if {$low_power} {
        puts [format "clock tree: gate %s at %.1f ps, %.1f ps ahead of %s/clk" [$gate getName] \
            [arrival [$gate getName]/GCLK] [expr {[arrival $name/clk] - [arrival [$gate getName]/CLK]}] $name]
    }
    incr row
}
detailed_placement
estimate_parasitics -placement

# setup and hold at both corners, hold with scan_en free so that the shift
# paths get their repair too
read_constraints
estimate_parasitics -placement
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
read_constraints

check_placement -verbose
check_constraints
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1

save_stage 5_clock_tree
