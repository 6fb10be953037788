# unbalance_chains.tcl, run with LAYOUT and COPY set: a copy of a DEF with
# the last 100 flops of chain 0 moved to the end of chain 1, which
# check_floorplan must refuse
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/config.tcl
read_lef $platform/lef/$memory_cell.lef
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set moved 100

# flops of a chain in shift order, through the buffers and inverters on
# the scan path
proc chain_flops {chain} {
    set flops {}
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next ""
        set nets [list $net]
        while {$next eq "" && [llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                }
            }
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                    lappend nets [[$cell findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            return $flops
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
}

# input of the buffer that drives a chain's scan_out
proc output_input {chain} {
    foreach iterm [[[$::block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    error "no buffer drives scan_out\[$chain\]"
}

set first [chain_flops 0]
set second [chain_flops 1]
if {[llength $first] <= $moved || ![llength $second]} {
    error "chains 0 and 1 hold [llength $first] and [llength $second] flops"
}
set cut [expr {[llength $first] - $moved}]
set kept_end [[[lindex $first [expr {$cut - 1}]] findITerm QN] getNet]
set moved_end [[[lindex $first end] findITerm QN] getNet]
set second_end [[[lindex $second end] findITerm QN] getNet]

# chain 1 continues into the tail of chain 0, and chain 0 ends early
set tail [[lindex $first $cut] findITerm SI]
$tail disconnect
$tail connect $second_end
set output [output_input 1]
$output disconnect
$output connect $moved_end
set output [output_input 0]
$output disconnect
$output connect $kept_end

write_def $::env(COPY)
puts "unbalanced: chain 0 from [llength $first] to $cut flops,\
    chain 1 from [llength $second] to [expr {[llength $second] + $moved}]"
