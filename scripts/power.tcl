package require json

source flow/config.tcl

set run $::env(SIGNOFF_RUN)
set output $::env(POWER_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set started [clock seconds]

proc step {text} {
    puts [format "step: %-40s %4d s" $text [expr {[clock seconds] - $::started}]]
}

foreach file {layout/final.odb parasitics/TT.spef activity/activity.tcl power/ports.sdc} {
    if {![file readable $run/$file]} {
        error "$run/$file is missing"
    }
}

set design [open design.json]
set clock_ports [lmap clock [dict get [json::json2dict [read $design]] clocks] { dict get $clock port }]
close $design

# the memory's read arc is read as combinational. With its clock arc, and no
# clock defined, the timer gave the read data nets no switching power.
set memory_lib $output/$memory_cell.lib
set source [open $platform/lib/NLDM/$memory_cell.lib]
set text [read $source]
close $source
if {[regsub -all {timing_type : rising_edge;} $text {timing_type : combinational;} text] == 0} {
    error "no clock arc in the memory's liberty"
}
set copy [open $memory_lib w]
puts -nonewline $copy $text
close $copy

# power at the typical corner, as the sign-off power item takes it, and
# leakage at the slow corner, which signs off timing. The row memories have
# a typical view only, which stands in at both.
define_corners typical slow
foreach {corner process} {typical TT slow SS} {
    foreach vt {LVT RVT SLVT} {
        foreach {family issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$issue.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $memory_lib
}

read_db $run/layout/final.odb

read_spef -corner typical $run/parasitics/TT.spef

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# the activity file fills an array in the namespace so, which must exist
namespace eval ::so {}
source $run/activity/activity.tcl
step "layout, parasitics and activity read"

# cell kinds
set block [ord::get_db_block]
set groups {sram clock window cost spare rest}

proc unit_of {name} {
    if {[regexp {^(u_window|u_cost)\.} $name -> unit]} {
        return [string range $unit 2 end]
    }
    return rest
}

foreach inst [sta::network_leaf_instances] {
    set db [sta::sta_to_db_inst $inst]
    set name [$db getName]
    set master [$db getMaster]
    set cell [$inst liberty_cell]
    set instance($name) $inst
    if {[$master isBlock]} {
        set kind($name) macro
    } elseif {$cell eq "NULL"} {
        set kind($name) physical
    } elseif {[$master isSequential]} {
        set kind($name) [expr {[get_property $inst is_clock_gate] ? "gate" : "register"}]
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        set kind($name) repeater
    } else {
        set kind($name) logic
    }
}

# clock trees, the repeaters and clock gates reached from the clock ports.
# A gate joins by its clock pin only, and a subtree below a gate stops at the
# next gate.
proc clock_fanout {nets through_gates} {
    set seen {}
    set cells {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            switch $::kind($name) {
                repeater {}
                gate {
                    if {!$through_gates || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                }
                default continue
            }
            lappend cells $name
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list [dict values $seen] [lsort -unique $cells]]
}

set roots {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port is not in the layout"
    }
    lappend roots [$bterm getNet]
}
lassign [clock_fanout $roots 1] clock_nets clock_cells
foreach name $clock_cells {
    set group($name) clock
}

# units. A register belongs to the unit in its name, and logic to the unit
# that most of its loads belong to, resolved from the registers back.
# spare cells, taken or not, and their ties form a group of their own
foreach name [array names kind] {
    if {[string match spare* $name]} {
        set group($name) spare
        continue
    }
    switch $kind($name) {
        macro { set group($name) sram }
        physical - register - gate {
            if {![info exists group($name)]} {
                set group($name) [unit_of $name]
            }
        }
    }
}

proc loads_of {name} {
    set loads {}
    foreach output [[$::block findInst $name] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend loads ""
        }
    }
    return $loads
}

proc load_unit {load} {
    if {$load eq ""} {
        return rest
    }
    if {[info exists ::owner($load)]} {
        return $::owner($load)
    }
    if {$::kind($load) in {logic repeater} && ![info exists ::group($load)]} {
        return ""
    }
    return [unit_of $load]
}

set ties 0
foreach name [array names kind] {
    if {$kind($name) ni {logic repeater} || [info exists group($name)]} continue
    set stack [list $name]
    while {[llength $stack]} {
        set current [lindex $stack end]
        if {[info exists owner($current)]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {![info exists loads($current)]} {
            set loads($current) [loads_of $current]
        }
        if {![info exists visiting($current)]} {
            set visiting($current) 1
            foreach load $loads($current) {
                if {$load ne "" && $kind($load) in {logic repeater} && ![info exists group($load)]
                        && ![info exists owner($load)] && ![info exists visiting($load)]} {
                    lappend stack $load
                }
            }
            if {[lindex $stack end] ne $current} continue
        }

        # loads on a loop, still open, are not counted
        set count [dict create window 0 cost 0 rest 0]
        foreach load $loads($current) {
            set unit [load_unit $load]
            if {$unit ne ""} {
                dict incr count $unit
            }
        }
        set ranked [lsort -stride 2 -index 1 -integer -decreasing $count]
        if {[lindex $ranked 1] == [lindex $ranked 3]} {
            set owner($current) rest
            incr ties
        } else {
            set owner($current) [lindex $ranked 0]
        }
        set stack [lrange $stack 0 end-1]
    }
}
foreach name [array names owner] {
    set group($name) $owner($name)
}
set clock_gates 0
foreach name $clock_cells {
    if {$kind($name) eq "gate"} {
        incr clock_gates
    }
}
puts [format "clock trees: %d nets, %d cells, of which %d clock gates" \
    [llength $clock_nets] [llength $clock_cells] $clock_gates]
puts "grouping: $ties logic cells with loads shared equally went to the rest"
step "cells grouped"

# clock gates of the cost stages, whose activity the figures below need
set gates {}
foreach name [array names kind] {
    if {$kind($name) eq "gate" && [unit_of $name] eq "cost"} {
        lappend gates $name
    }
}
set gates [lsort -dictionary $gates]
if {[llength $gates] == 0} {
    error "no clock gates in u_cost"
}

proc pin_activity {inst port} {
    set pin [$inst find_pin $port]
    if {$pin eq "NULL"} {
        error "no pin $port on [get_full_name $inst]"
    }
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "user"} {
        error "[get_full_name $pin] has no activity from the workload"
    }
    return [list $pin $density $duty]
}

foreach name $gates {
    foreach port {CLK GCLK ENA} {
        lassign [pin_activity $instance($name) $port] - density duty
        set activity($name,$port) [list $density $duty]
    }
}

# power of each group
foreach name $groups {
    foreach key {cells internal switching leakage total slow_leakage logic registers} {
        set sum($name,$key) 0.0
    }
}
# one corner at a time, since the timer recomputes every cell on a change
foreach name [array names instance] {
    if {$kind($name) eq "physical"} continue
    set unit $group($name)
    lassign [sta::instance_power $instance($name) typical] internal switching leakage total
    foreach key {internal switching leakage total} {
        set sum($unit,$key) [expr {$sum($unit,$key) + [set $key]}]
    }
    set sum($unit,cells) [expr {$sum($unit,cells) + 1}]
    set part $unit,[expr {$kind($name) in {logic repeater} ? "logic" : "registers"}]
    set sum($part) [expr {$sum($part) + $total}]
}
foreach name [array names instance] {
    if {$kind($name) eq "physical"} continue
    set unit $group($name)
    set leakage [lindex [sta::instance_power $instance($name) slow] 2]
    set sum($unit,slow_leakage) [expr {$sum($unit,slow_leakage) + $leakage}]
}
step "power of every cell"

foreach key {cells internal switching leakage total slow_leakage} {
    set sum(all,$key) [tcl::mathop::+ {*}[lmap name $groups { set sum($name,$key) }]]
}
set table [open $output/groups.tsv w]
puts $table "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tslow_leakage_mw"
puts [format "power: %-7s %6s %9s %9s %9s %9s %9s" group cells internal switching leakage total "SS leak"]
foreach name [concat $groups all] {
    set row [list $name [expr {int($sum($name,cells))}]]
    foreach key {internal switching leakage total slow_leakage} {
        lappend row [expr {$sum($name,$key) * 1e3}]
    }
    puts $table [join $row \t]
    puts [format "power: %-7s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$row]
}
close $table
foreach name {window cost rest} {
    puts [format "power: %-7s logic %.3f mW, registers %.3f mW" $name \
        [expr {$sum($name,logic) * 1e3}] [expr {$sum($name,registers) * 1e3}]]
}

# the kit's SRAM views charge the same clock energy whatever the word width,
# so a second figure scales each SRAM's clock pin internal power by its word
# bits over 128. That power is the drop in the SRAM's internal power with
# its clock pin held still, after which the workload's activity is restored.
# All clock pins change together, since every change recomputes every cell
set srams {}
foreach name [array names kind] {
    if {$kind($name) eq "macro" && [[[$block findInst $name] getMaster] getName] eq $memory_cell} {
        lappend srams $name
    }
}
if {[llength $srams] == 0 || [llength $srams] != int($sum(sram,cells))} {
    error "[llength $srams] $memory_cell instances, not the [expr {int($sum(sram,cells))}] macros of the sram group"
}
set word_bits 0
foreach mterm [[[$block findInst [lindex $srams 0]] getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        incr word_bits
    }
}
set scale [expr {$word_bits / 128.0}]

foreach name $srams {
    set clock_pin($name) [pin_activity $instance($name) clk]
    set running($name) [lindex [sta::instance_power $instance($name) typical] 0]
}
foreach name $srams {
    sta::set_power_pin_activity [lindex $clock_pin($name) 0] 0.0 0.0
}
set clock_internal 0.0
foreach name $srams {
    set held [lindex [sta::instance_power $instance($name) typical] 0]
    set clock_internal [expr {$clock_internal + $running($name) - $held}]
}
foreach name $srams {
    sta::set_power_pin_activity {*}$clock_pin($name)
}
foreach name $srams {
    set restored [lindex [sta::instance_power $instance($name) typical] 0]
    if {abs($restored - $running($name)) > 1e-9 * $running($name)} {
        error "the internal power of $name went from $running($name) to $restored W with its clock activity restored"
    }
}
set clock_internal [expr {$clock_internal * 1e3}]
set added [expr {$clock_internal * ($scale - 1.0)}]
set sram_scaled [expr {$sum(sram,total) * 1e3 + $added}]
set all_scaled [expr {$sum(all,total) * 1e3 + $added}]

# fixed power of each SRAM: the sign-off run's own, its power item less the
# Liberty sum, which must agree with the limits' value from make
set fixed_limits [expr {[info exists ::env(MACRO_MW)] ? [string trim $::env(MACRO_MW)] : ""}]
if {$fixed_limits ne "" && ![string is double -strict $fixed_limits]} {
    error "MACRO_MW is '$fixed_limits', not one number: the sign-off limits disagree on $memory_cell"
}
set fixed ""
if {[file readable $run/report.json]} {
    set report [open $run/report.json]
    set figures [dict get [json::json2dict [read $report]] figures]
    close $report
    if {[dict exists $figures power_mw]} {
        set liberty 0.0
        foreach key {internal_power_mw switching_power_mw leakage_power_mw} {
            set liberty [expr {$liberty + [dict get $figures $key]}]
        }
        set fixed [expr {([dict get $figures power_mw] - $liberty) / [llength $srams]}]
        set fixed_source "the sign-off run"
        if {$fixed_limits ne "" && abs($fixed - $fixed_limits) > 0.001} {
            error [format "fixed SRAM power: %.4f mW each in the sign-off run, %s mW in the limits" $fixed $fixed_limits]
        }
    }
}
if {$fixed eq ""} {
    if {$fixed_limits eq ""} {
        error "no fixed power of $memory_cell: the sign-off run has no power figure and MACRO_MW is not set"
    }
    set fixed $fixed_limits
    set fixed_source "the limits"
}
set item [expr {$all_scaled + [llength $srams] * $fixed}]

set table [open $output/sram_scaled.tsv w]
puts $table "memory_cell\tsrams\tword_bits\tscale\tclock_internal_mw\tsram_mw\tsram_scaled_mw\tall_mw\tall_scaled_mw\tfixed_mw\tpower_item_mw"
puts $table [join [list $memory_cell [llength $srams] $word_bits $scale $clock_internal [expr {$sum(sram,total) * 1e3}] \
    $sram_scaled [expr {$sum(all,total) * 1e3}] $all_scaled $fixed $item] \t]
close $table
puts [format "power: sram scaled: clock pins of %d %s take %.3f mW, times %.2f for %d bits a word" \
    [llength $srams] $memory_cell $clock_internal $scale $word_bits]
puts [format "power: sram scaled: sram %.3f mW, all %.3f mW, power item %.3f mW with %.3f mW fixed an SRAM from %s" \
    $sram_scaled $all_scaled $item $fixed $fixed_source]

# share of the root clock's edges that each gate holds back
set table [open $output/gating.tsv w]
puts $table "gate\tclock_density\tgated_density\tenable_duty\tclosed_share"
set closed_sum 0.0
foreach name $gates {
    lassign $activity($name,CLK) clock_density
    lassign $activity($name,GCLK) gated_density
    lassign $activity($name,ENA) - enable_duty
    set closed [expr {1.0 - $gated_density / $clock_density}]
    set closed_sum [expr {$closed_sum + $closed}]
    puts $table [join [list [string map {\\ {}} $name] $clock_density $gated_density $enable_duty $closed] \t]
    puts [format "gating: %-32s enable high %5.1f%%, closed on %5.1f%% of clocks" \
        [string map {\\ {}} $name] [expr {100 * $enable_duty}] [expr {100 * $closed}]]
}
close $table
puts [format "gating: mean closed share %.1f%% over %d gates" [expr {100 * $closed_sum / [llength $gates]}] [llength $gates]]

# row memory clock gates of the low-power build, each with the activity of
# its memory's clock and chip enable pins
set memory_gates {}
foreach name [array names kind] {
    if {$kind($name) eq "gate" && [string match *.u_row_memory.u_clock_gate.gate $name]} {
        lappend memory_gates $name
    }
}
set memory_gates [lsort -dictionary $memory_gates]
if {[llength $memory_gates]} {
    set table [open $output/memory_gating.tsv w]
    puts $table "gate\tclock_density\tgated_density\tenable_duty\tmemory_clock_density\tchip_enable_duty\tclosed_share"
    set closed_sum 0.0
    foreach name $memory_gates {
        lassign [pin_activity $instance($name) CLK] - clock_density
        lassign [pin_activity $instance($name) GCLK] - gated_density
        lassign [pin_activity $instance($name) ENA] - - enable_duty
        set memory [string map {u_clock_gate.gate u_memory} $name]
        lassign [pin_activity $instance($memory) clk] - memory_density
        lassign [pin_activity $instance($memory) ce_in] - - chip_enable_duty
        set closed [expr {1.0 - $gated_density / $clock_density}]
        set closed_sum [expr {$closed_sum + $closed}]
        puts $table [join [list [string map {\\ {}} $name] $clock_density $gated_density $enable_duty $memory_density \
            $chip_enable_duty $closed] \t]
        puts [format "memory gating: %-48s enable high %5.2f%%, ce_in high %5.2f%%, closed on %5.2f%% of clocks" \
            [string map {\\ {}} $name] [expr {100 * $enable_duty}] [expr {100 * $chip_enable_duty}] [expr {100 * $closed}]]
    }
    close $table
    puts [format "memory gating: mean closed share %.2f%% over %d gates" \
        [expr {100 * $closed_sum / [llength $memory_gates]}] [llength $memory_gates]]
}

# scratch case with the gates held open. Every pin on a gated clock net takes
# the activity of its gate's clock pin, and the enable stays high.
set affected {}
foreach name $gates {
    lassign $activity($name,CLK) clock_density clock_duty
    lassign [clock_fanout [list [[[$block findInst $name] findITerm GCLK] getNet]] 0] nets cells
    set changes($name) [list $clock_density $clock_duty $nets]
    lappend affected $name {*}$cells
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend affected [[$iterm getInst] getName]
            }
        }
    }
}
set affected [lsort -unique $affected]
foreach name $affected {
    set before($name) [sta::instance_power $instance($name) typical]
}

set pins 0
foreach name $gates {
    lassign $changes($name) clock_density clock_duty nets
    sta::set_power_pin_activity [$instance($name) find_pin ENA] 0.0 1.0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set inst $instance([[$iterm getInst] getName])
            sta::set_power_pin_activity [$inst find_pin [[$iterm getMTerm] getName]] $clock_density $clock_duty
            incr pins
        }
    }
}

foreach name $groups {
    set extra($name) 0.0
}
# with its gate open a register takes every value of its data pin, so its
# output would toggle as often as the data pin does in the workload
set registers 0
set gated_clock 0.0
set data_density 0.0
set output_density 0.0
foreach name $affected {
    set delta [expr {[lindex [sta::instance_power $instance($name) typical] 3] - [lindex $before($name) 3]}]
    set extra($group($name)) [expr {$extra($group($name)) + $delta}]
    if {$kind($name) eq "register"} {
        incr registers
        foreach iterm [[$block findInst $name] getITerms] {
            set port [[$iterm getMTerm] getName]
            if {$port eq "D"} {
                lassign [pin_activity $instance($name) D] - density
                set data_density [expr {$data_density + $density}]
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lassign [pin_activity $instance($name) $port] - density
                set output_density [expr {$output_density + $density}]
            }
        }
    }
    if {$group($name) eq "clock"} {
        set gated_clock [expr {$gated_clock + [lindex $before($name) 3]}]
    }
}
set saving [expr {[tcl::mathop::+ {*}[lmap name $groups { set extra($name) }]] * 1e3}]
set cost_open [expr {($sum(cost,total) + $gated_clock) * 1e3 + $saving}]

set table [open $output/open_gates.tsv w]
puts $table "group\textra_mw"
foreach name $groups {
    puts $table "$name\t[expr {$extra($name) * 1e3}]"
}
puts $table "all\t$saving"
puts $table "cost_and_gated_clocks_open\t$cost_open"
close $table
puts [format "open gates: %d pins on the gated clock nets of %d registers set to the root clock" $pins $registers]
puts [format "open gates: data pins of these registers toggle %.4f times as often as their outputs" \
    [expr {$data_density / $output_density}]]
puts [format "open gates: the %d gates and their clock nets take %.3f mW" [llength $gates] [expr {$gated_clock * 1e3}]]
puts [format "open gates: %.3f mW more (clock %.3f, cost %.3f), so gating saves %.1f%% of all and %.1f%% of the cost unit with its gated clocks" \
    $saving [expr {$extra(clock) * 1e3}] [expr {$extra(cost) * 1e3}] \
    [expr {100 * $saving / ($sum(all,total) * 1e3 + $saving)}] [expr {100 * $saving / $cost_open}]]
step "done"
