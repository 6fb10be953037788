set platform $::env(PLATFORM_DIR)
set variant $::env(VARIANT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/config.tcl
read_lef $platform/lef/$memory_cell.lef
read_def $::env(LAYOUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

# targets of the plan
set target_utilization [dict get {base 44.0 narrow 48.0} $variant]
set tolerance 0.5
set target_growth 1.3
set target_chains 32
set target_balance 10.0
set target_excess 5.0
set target_channel 12.0

# the derivative with eight 256 x 256 memories holds two rows in each, and
# each bank's four memories face one channel of 24 um
set target_rows_per_memory 1
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) eq "m8"} {
    set target_rows_per_memory 2
    set target_channel 24.0
}

# settings
result [expr {abs($utilization($variant) * 100 - $target_utilization) < 1e-6}] \
    "flow utilization setting $utilization($variant) for $variant"
result [expr {abs($cell_growth - $target_growth) < 1e-6}] "flow cell growth $cell_growth"
result [expr {[lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"}] \
    "flow routing layers $signal_layers, clocks $clock_layers"
result [expr {$scan_chains == $target_chains}] "flow scan chains $scan_chains"

# utilization, planned: the synthesized cells grown for scan, tree and
# repair, with the taps and macros as placed
set synthesized 0.0
set synthesized_memories 0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+\\?\S+\s*\($} $line -> cell]} {
        set master [[ord::get_db] findMaster $cell]
        if {$master ne "NULL" && ![$master isBlock]} {
            set synthesized [expr {$synthesized + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        } elseif {$cell eq $memory_cell} {
            incr synthesized_memories
        }
    }
}
close $netlist
proc is_fill {name} {
    foreach pattern $::fill_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set taps 0.0
set macros 0.0
set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + $area}]
    } elseif {[is_fill [$master getName]]} {
        # fill and decap cells of the final layout take no part in the utilization
        continue
    } else {
        set cells [expr {$cells + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set planned [expr {100 * ($target_growth * $synthesized + $taps + $macros) / $core_area}]
if {[info exists ::env(SLOT_LAYOUT)] && $::env(SLOT_LAYOUT) ne ""} {
    # a speed grade holds the slot of release 1.1, whose layout SLOT_LAYOUT
    # names, and states the utilization that the slot gives its cells
    set slot {}
    set file [open $::env(SLOT_LAYOUT)]
    while {[gets $file line] >= 0} {
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> slot_x slot_y]} {
            set slot [list $slot_x $slot_y]
            break
        }
    }
    close $file
    result [expr {[llength $slot] == 2 && [$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [lindex $slot 0]
        && [$die yMax] == [lindex $slot 1]}] \
        [format "die %.3f x %.3f um, the slot of %s is %s" [microns [$die dx]] [microns [$die dy]] \
            $::env(SLOT_LAYOUT) [lmap value $slot { microns $value }]]
    puts [format "note  utilization %.2f%% planned, %.2f%% as placed (the 1.125 GHz part's target %.1f%%)" \
        $planned [expr {100 * ($cells + $taps + $macros) / $core_area}] $target_utilization]
} else {
    result [expr {$synthesized > 0 && abs($planned - $target_utilization) <= $tolerance}] \
        [format "utilization %.2f%% planned, target %.1f%% +- %.1f (%.2f%% as placed)" \
            $planned $target_utilization $tolerance [expr {100 * ($cells + $taps + $macros) / $core_area}]]
}
if {$variant eq "base"} {
    set aspect [expr {double([$core dx]) / [$core dy]}]
    result [expr {abs($aspect - 1.8) < 0.05}] [format "base core aspect %.3f" $aspect]
}

# macros: two banks of facing pairs, flush with the north and south core
# edges, the last row of the west bank and the first of the east the nearest
# to the spine
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_cell && [regexp {\[(\d+)\\?\]} [$inst getName] -> row]} {
        lappend memories [list $row $inst]
    }
}
set memories [lmap pair [lsort -integer -index 0 $memories] { lindex $pair 1 }]
set count [llength $memories]
set half_width [expr {[info exists ::env(HALF_WIDTH)] ? $::env(HALF_WIDTH) : 8}]
set expected_memories [expr {2 * $half_width / $target_rows_per_memory}]
result [expr {$count == $expected_memories && $synthesized_memories == $count}] \
    "$count row memories placed, $synthesized_memories in the netlist, $expected_memories at half-width $half_width"
set per_bank [expr {$count / 2}]
set mirrored [expr {(($per_bank + 1) / 2) % 2 == 1}]
set index 0
foreach inst $memories {
    set box [$inst getBBox]
    set position [expr {$index % $per_bank}]
    if {$mirrored && $index >= $per_bank} {
        set position [expr {$per_bank - 1 - $position}]
        set expected [expr {($position / 2) % 2 == 0 ? "R0" : "MY"}]
    } else {
        set expected [expr {($position / 2) % 2 == 0 ? "MY" : "R0"}]
    }
    result [expr {[$inst getOrient] eq $expected}] "row $index orientation [$inst getOrient], expected $expected"
    set north [expr {(($position + 1) / 2) % 2 == 0}]
    set flush [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    result $flush "row $index flush with the [expr {$north ? "north" : "south"}] core edge"
    set grid [$tech getManufacturingGrid]
    result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 &&
        [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] "row $index fixed on the manufacturing grid"
    if {$index > 0} {
        set last [[lindex $memories [expr {$index - 1}]] getBBox]
        set gap [microns [expr {max([$box xMin] - [$last xMax], [$last xMin] - [$box xMax], 0)}]]
        set near [expr {$index == $per_bank ? 1 : $gap < $target_channel + 1}]
        result $near [format "rows %d and %d %.1f um apart" [expr {$index - 1}] $index $gap]
    }
    if {$expected eq "MY"} {
        foreach other $memories {
            set facing [$other getBBox]
            if {[$other getOrient] eq "R0" && [$facing yMin] == [$box yMin] && [$facing xMin] > [$box xMax]} {
                set channel [microns [expr {[$facing xMin] - [$box xMax]}]]
                if {$channel < 2 * $target_channel} {
                    result [expr {abs($channel - $target_channel) < 1.0}] \
                        [format "row %d pin channel %.2f um" $index $channel]
                }
            }
        }
    }
    incr index
}
set west [lrange $memories 0 [expr {$per_bank - 1}]]
set east [lrange $memories $per_bank end]
set west_inner [tcl::mathfunc::max {*}[lmap inst $west { [$inst getBBox] xMax }]]
set east_inner [tcl::mathfunc::min {*}[lmap inst $east { [$inst getBBox] xMin }]]
result [expr {[[[lindex $west end] getBBox] xMax] == $west_inner && [[[lindex $east 0] getBBox] xMin] == $east_inner}] \
    "rows [expr {$per_bank - 1}] and $per_bank face each other across the spine"

# keep-outs: no cell in a macro's halo, and the soft blockages between the
# macro rows of each bank
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach memory $memories {
        set keep [$memory getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a memory"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {[info exists strip_open] && $strip_open} {
    result [expr {$soft == 0}] "$soft soft blockages, the strips between the macro rows open"
} else {
    result [expr {$soft == 2}] "$soft soft blockages, one between the macro rows of each bank"
}

# pins: side and layer of each interface
proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set rules {
    color_* west M4
    depth_* east M4
    out_* south M5
    s_axi_* north M5
    clk north M5
    rst_n north M5
    scan_* north M5
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    set wanted ""
    foreach {pattern edge layer} $rules {
        if {[string match $pattern $name]} {
            set wanted "$edge $layer"
            break
        }
    }
    set bpin [lindex [$bterm getBPins] 0]
    set found "[side $bterm] [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]"
    if {$found ne $wanted} {
        lappend misplaced "$name ($found, expected $wanted)"
    }
}
result [expr {[llength $misplaced] == 0 && $pins > 0}] \
    "$pins signal pins on their edges and layers [join [lrange $misplaced 0 4] {, }]"

# port registers: the registers up to two gates behind each stream,
# register slave and reset pin lie in the strip along their edge and near
# their pin
proc pin_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet] 0]
    while {[llength $nets]} {
        set nets [lassign $nets net level]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                if {[string match SDF* $cell]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                } elseif {$level < 2 && ![$inst isBlock] && ![string match ICG* $cell]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet] [expr {$level + 1}]
                        }
                    }
                }
            } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[string match SDF* $cell]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV)} $cell]} {
                    lappend nets [[$inst findITerm A] getNet] $level
                }
            }
        }
    }
    return [lsort -unique $found]
}
set depth_limit [expr {round(12.0 * $dbu)}]
set reach_limit [expr {round(50.0 * $dbu)}]
set far {}
set registers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_* $name] || $name in {clk s_axi_aclk} || [$bterm getSigType] in {POWER GROUND}} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach inst [pin_registers $bterm] {
        incr registers
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch [side $bterm] {
            west - east { set depth [expr {abs($x - $pin_x)}] }
            default { set depth [expr {abs($y - $pin_y)}] }
        }
        if {$depth > $depth_limit || abs($x - $pin_x) + abs($y - $pin_y) > $reach_limit} {
            lappend far "[$inst getName] ($name)"
        }
    }
}
result [expr {[llength $far] == 0 && $registers > 0}] \
    "$registers port registers within 12 um of their edge and 50 um of their pin [lrange $far 0 3]"

# the narrow outline keeps the north, south and west pins of the base and
# the order of the east pins
if {$variant eq "narrow"} {
    set base [open $::env(BASE_LAYOUT)]
    set text [read $base]
    close $base
    set moved {}
    set east {}
    set compared 0
    foreach {all name x y} [regexp -all -inline {\n\s*-\s+(\S+)\s+\+\s+NET[^;]*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text] {
        set name [string map {\\ {}} $name]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[side $bterm] eq "east"} {
            lappend east [list $y $name]
        } else {
            incr compared
            if {[$box xMin] + [$box xMax] != 2 * $x || [$box yMin] + [$box yMax] != 2 * $y} {
                lappend moved $name
            }
        }
    }
    result [expr {[llength $moved] == 0 && $compared > 0}] \
        "$compared north, south and west pins where the base has them [lrange $moved 0 4]"
    set order [lmap pair [lsort -integer -index 0 $east] { lindex $pair 1 }]
    set now [lmap pair [lsort -integer -index 0 [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [side $bterm] ne "east"} continue
        list [[[lindex [$bterm getBPins] 0] getBBox] yMin] [$bterm getName]
    }]] { lindex $pair 1 }]
    result [expr {$order eq $now && [llength $now] > 0}] "[llength $now] east pins in the order of the base"
}

# reserved bands: a third of M7, over the whole height, and no supply shape
# of M7 inside them
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set covered 0
set full 1
foreach band $bands {
    lassign $band x0 x1 y0 y1
    set covered [expr {$covered + $x1 - $x0}]
    if {$y0 > [$die yMin] || $y1 < [$die yMax]} {
        set full 0
    }
}
set share [expr {100.0 * $covered / [$die dx]}]
result [expr {[llength $bands] > 1 && abs($share - 100.0 / 3) < 1.5 && $full}] \
    [format "%d bands on M7 over %.1f%% of the width, full height %d" [llength $bands] $share $full]
set inside 0
set straps 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layers {}
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
                if {[$box getTechLayer] eq $m7 && [$box getDY] > 2 * $dbu} {
                    incr straps
                }
            }
            if {"M7" ni $layers} continue
            foreach band $bands {
                lassign $band x0 x1
                if {[$box xMin] < $x1 && $x0 < [$box xMax]} {
                    incr inside
                }
            }
        }
    }
}
result [expr {$inside == 0}] "$inside supply shapes of M7 inside a band"
result [expr {$straps == 0}] "$straps supply straps on M7, which holds via stacks only"
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
result [expr {[dict keys $supply_layers] eq $supply_pin_layer}] "supply pins on [dict keys $supply_layers]"

# scan: every flop on one of the chains, each chain in one clock domain and
# the lengths within the balance
proc clock_port {net} {
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}

# the next scan flop of a chain, or the chain's own scan_out, behind the
# net of a scan input or output and the buffers and inverters that port
# buffering and repair put on it
proc next_in_chain {net chain} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return end
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    return ""
}

set lengths {}
set mixed 0
set broken {}
set chained 0
set domain_lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set domains {}
    set ended 0
    while {$net ne "NULL" && $length <= $flops} {
        set next [next_in_chain $net $chain]
        if {$next eq "end"} {
            set ended 1
        }
        if {$next in {end ""}} break
        incr length
        dict set domains [clock_port [[$next findITerm CLK] getNet]] 1
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
    if {[dict size $domains] != 1} {
        incr mixed
    } else {
        dict lappend domain_lengths [lindex [dict keys $domains] 0] $length
    }
    if {!$ended} {
        lappend broken $chain
    }
}
result [expr {[llength $broken] == 0}] "chains from scan_in to scan_out, broken: $broken"
result [expr {$chained == $flops && $flops > 0}] "$chained of $flops scan flops on the chains"
result [expr {$mixed == 0}] "$mixed chains that mix clock domains"

proc spread {lengths} {
    set longest [tcl::mathfunc::max {*}$lengths]
    expr {$longest > 0 ? 100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest : 100.0}
}
dict for {domain members} $domain_lengths {
    result [expr {[spread $members] <= $target_balance}] \
        [format "%s: %d chains of %d to %d flops, %.1f%% apart, target %.0f%%" $domain [llength $members] \
            [tcl::mathfunc::min {*}$members] [tcl::mathfunc::max {*}$members] [spread $members] $target_balance]
}

# a small domain keeps its short chains, since domains are never mixed, so
# the longest chain is held to an even share of all scan flops instead
set even [expr {double($flops) / $target_chains}]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {$flops > 0 && $longest <= (1 + $target_excess / 100.0) * $even}] \
    [format "longest chain %d flops, %.1f%% over the even share of %.1f, target %.0f%%" \
        $longest [expr {$flops > 0 ? 100.0 * ($longest / $even - 1) : 0.0}] $even $target_excess]

if {$failures} {
    error "$failures floorplan or scan targets missed"
}
puts "all floorplan and scan targets met"
