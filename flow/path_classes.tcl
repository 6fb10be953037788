source flow/config.tcl
source flow/common.tcl

# worst setup slack of each class of paths in one stage's layout, at the
# slow corner: the placed stage with ideal clocks, the routed one with its
# tree and extracted wires. The classes are those that set the margin of
# the 1.125 GHz part and the ones a faster clock reaches first
set stage $::env(STAGE)
set routed [expr {[file exists $results/$stage.spef]}]
if {$routed} {
    set ::clock_tree_built 1
}
load_stage $stage slow
if {$routed} {
    read_spef $results/$stage.spef
}

set memories [get_cells -hierarchical *u_memory]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"] \
    -filter "direction == input && name != CLK"]
set stream_inputs [get_ports {color_t* depth_t* out_tready rst_n}]
set stream_outputs [get_ports {color_tready depth_tready out_t*}]
set axi_ports [get_ports {s_axi_*}]
set axi_registers [all_registers -clock s_axi_aclk]
set window [get_cells -hierarchical {u_window.select_color*}]
set cost [get_cells -hierarchical {u_cost.*}]
set channels [get_cells -hierarchical {u_row_buffer.memory*}]
set last_row 0
foreach cell $channels {
    if {[regexp {^u_row_buffer\.memory\[(\d+)\]} [get_full_name $cell] -> row]} {
        set last_row [expr {max($last_row, $row)}]
    }
}
set outer_rows [list 0 $last_row]
set outer_channels [get_cells -hierarchical [lmap row $outer_rows { string cat "u_row_buffer.memory\\\[" $row "\\\].*" }]]
set spine [get_cells -hierarchical {u_window.*}]

# the first memory of the east bank takes its write data from the last row
# of the west bank, across the spine
set ordered [row_memories]
set east_first [get_cells [[lindex $ordered [expr {[llength $ordered] / 2}]] getName]]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input && name != clk"]
set west_last [get_cells -hierarchical "u_row_buffer.memory\\\[[expr {($last_row + 1) / 2 - 1}]\\\].inner.cascade_word*"]
set cross_spine [get_pins -of_objects $east_first -filter "direction == input && name =~ wd_in*"]

# each class: its name and the report_checks options that select it
set classes [list \
    "stream inputs to registers" [list -from $stream_inputs] \
    "registers to stream outputs" [list -to $stream_outputs] \
    "register slave ports" [list -through $axi_ports] \
    "register slave registers" [list -from $axi_registers -to $axi_registers] \
    "crossings from clk" [list -from [all_registers -clock clk] -to $axi_registers] \
    "crossings into clk" [list -from $axi_registers -to [all_registers -clock clk]] \
    "window select into the cost unit" [list -from $window -to $cost] \
    "row memory read data" [list -through $memory_outputs] \
    "row memory inputs" [list -to $memory_inputs] \
    "cascade across the spine" [list -from $west_last -to $cross_spine] \
    "channel registers into the window" [list -from $channels -to $spine] \
    "outer channels into the window" [list -from $outer_channels -to $spine] \
    "clock gate enables" [list -to $gate_enables] \
    "all paths" {}]

puts "path classes: $stage, [expr {$routed ? {extracted wires, propagated clocks} : {ideal clocks}}]"
foreach {name options} $classes {
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "class %-34s no path" $name]
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "class %-34s setup %7.1f ps  %s -> %s" $name [get_property $path slack] $start $end]
}
report_checks -path_delay max -group_path_count 5 -format end

# the worst read of a row memory in full, with the memory's derated arc
report_checks -path_delay max -through $memory_outputs -format full -digits 1
