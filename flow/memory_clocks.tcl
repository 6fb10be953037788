source flow/config.tcl
source flow/common.tcl

# row memory clocks at one corner, from the routed database and that
# corner's parasitics of the views: each memory's lead over its input
# registers, the transition at its clock pin, the hold of its inputs, and in
# the low-power build the gate that its clock passes and the gate's enable
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {kind issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_$issue.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$memory_cell.lib
read_db $results/$::env(ROUTED).odb
read_spef $results/views/dea_$corner.spef
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set low_power [info exists ::env(LOWPOWER)]
set slew_limit 227.0
set failures 0

proc fail {text} {
    puts "FAIL  memory clocks: $text"
    incr ::failures
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_registers {memory} {
    set found {}
    foreach iterm [$memory getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set inst [$source getInst]
                set cell [[$inst getMaster] getName]
                if {[string match SDF* $cell]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
                    lappend nets [[$inst findITerm A] getNet]
                }
            }
        }
    }
    lsort -unique $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

set memories [row_memories]
if {![llength $memories]} {
    fail "no $memory_cell in the layout"
    error "no row memories to check at the $corner corner"
}

set leads {}
set insertions {}
set worst_hold ""
foreach memory $memories {
    set name [$memory getName]
    set registers [input_registers $memory]
    if {![llength $registers]} {
        fail "$name has no input registers"
        continue
    }
    set register_arrival [mean_arrival [get_pins [lmap register $registers { string cat [$register getName] /CLK }]]]
    set clock_pin [get_pins $name/clk]
    set insertion [get_property $clock_pin arrival_max_rise]
    set lead [expr {$register_arrival - $insertion}]
    lappend leads $lead
    lappend insertions $insertion
    set slew [get_property $clock_pin slew_max]

    # worst hold of the memory's data, address and control inputs
    set hold ""
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
        set slack [get_property $pin slack_min]
        if {$hold eq "" || $slack < $hold} {
            set hold $slack
            set hold_pin [get_full_name $pin]
        }
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
        set worst_pin $hold_pin
    }
    set line [format "memory clock: %s %s insertion %.1f ps, lead %.1f ps, clock transition %.1f ps, input hold %.1f ps at %s" \
        $corner $name $insertion $lead $slew $hold [lindex [split $hold_pin /] end]]
    if {$slew > $slew_limit} {
        fail "$name clock transition $slew ps over $slew_limit ps"
    }
    if {$hold < 0} {
        fail "$name input hold $hold ps at $hold_pin"
    }

    # the clock pin's net back through its repeaters to the memory's own gate
    if {$low_power} {
        set net [[$memory findITerm clk] getNet]
        set repeaters 0
        while {[set source [driver $net]] ne "" && [regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
            set net [[$source findITerm A] getNet]
            incr repeaters
        }
        set gate_name [string map {u_memory u_clock_gate.gate} $name]
        if {$source eq "" || [$source getName] ne $gate_name} {
            fail "$name is not clocked through $gate_name"
        } elseif {$repeaters == 0} {
            fail "$gate_name drives the clock pin of $name directly"
        } else {
            set enable [get_property [get_pins $gate_name/ENA] slack_max]
            set enable_hold [get_property [get_pins $gate_name/ENA] slack_min]
            append line [format ", through its gate and %d buffers, enable setup %.1f ps and hold %.1f ps" \
                $repeaters $enable $enable_hold]
            if {$enable < 0 || $enable_hold < 0} {
                fail "$gate_name enable slack $enable ps setup, $enable_hold ps hold"
            }
        }
    }
    puts $line
}

set leads [lsort -real $leads]
set insertions [lsort -real $insertions]
puts [format "memory clocks: %s, %d memories, insertion %.1f to %.1f ps, lead %.1f to %.1f ps, worst input hold %.1f ps at %s" \
    $corner [llength $leads] [lindex $insertions 0] [lindex $insertions end] [lindex $leads 0] [lindex $leads end] \
    $worst_hold $worst_pin]
if {$failures} {
    error "$failures memory clock checks failed at the $corner corner"
}
