source flow/config.tcl
source flow/common.tcl

read_libraries slow
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$memory_cell.lef
read_verilog $::env(NETLIST)
link_design dea
read_constraints
source $platform/setRC.tcl

# synthesized areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# outline
# both variants share the base height; rows come in sixteens so that the
# macro pins on M4 land on their tracks at both core edges
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set site [$tap_master getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]

set needed [expr {$cell_growth * $cell_area + $macro_area}]
set height [expr {sqrt($needed / $utilization(base) / $aspect)}]
set rows [expr {16 * int(ceil($height / $row_height / 16.0))}]
set height [expr {$rows * $row_height}]

# taps: end caps at both ends of every row piece that the macro columns
# leave, and a tap every two tap distances in between
set memories [row_memories]
set columns [expr {([llength $memories] / 2 + 1) / 2}]
proc tap_estimate {width} {
    upvar rows rows columns columns tap_distance tap_distance tap_area tap_area
    expr {$rows * (2 * (2 * $columns - 1) + $width / (4.0 * $tap_distance)) * $tap_area}
}

foreach variant {base narrow} {
    set width($variant) [expr {$needed / $utilization($variant) / $height}]
    set width($variant) [expr {($needed + [tap_estimate $width($variant)]) / $utilization($variant) / $height}]
    set width($variant) [snap $width($variant) $site_width]
}

# a speed grade keeps the slots of release 1.1: OUTLINE names its base and
# narrow layouts, whose die areas give the height and both widths in place
# of the figures from the cell area, so banks, spine, pins and bands follow
# from the same numbers as in that release
if {[info exists ::env(OUTLINE)] && [llength $::env(OUTLINE)]} {
    if {[llength $::env(OUTLINE)] != 2} {
        error "OUTLINE names [llength $::env(OUTLINE)] layouts, not the base and the narrow one"
    }
    foreach variant {base narrow} layout $::env(OUTLINE) {
        set units {}
        set die {}
        set file [open $layout]
        while {[gets $file line] >= 0} {
            regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
            if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> die_x die_y]} {
                set die [list $die_x $die_y]
                break
            }
        }
        close $file
        if {$units eq "" || $die eq ""} {
            error "$layout has no units or no rectangular die area at the origin"
        }
        set width($variant) [expr {[lindex $die 0] / double($units) - 2 * $core_margin}]
        set slot_height($variant) [expr {[lindex $die 1] / double($units) - 2 * $core_margin}]
    }
    if {abs($slot_height(base) - $slot_height(narrow)) > 1e-6} {
        error "the two slots differ in height: $slot_height(base) and $slot_height(narrow) um"
    }
    set rows [expr {round($slot_height(base) / $row_height)}]
    if {abs($rows * $row_height - $slot_height(base)) > 1e-6 || $rows % 16} {
        error "the slot's core height $slot_height(base) um is not a whole number of sixteen rows"
    }
    set height [expr {$rows * $row_height}]
    puts [format "outline: the slots of %s" [join $::env(OUTLINE) " and "]]
}

set variant $::env(VARIANT)
set core_width $width($variant)

puts [format "outline: cells %.1f um2 (x %.2f = %.1f), macros %.1f um2" \
    $cell_area $cell_growth [expr {$cell_growth * $cell_area}] $macro_area]
puts [format "outline: height %.3f um (%d rows), base width %.3f um (aspect %.3f), narrow width %.3f um" \
    $height $rows $width(base) [expr {$width(base) / $height}] $width(narrow)]
puts [format "outline: %s core %.3f x %.3f um" $variant $core_width $height]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site [$site getName]
source $platform/openRoad/make_tracks.tcl

# spine sized from its logic, which is every cell but those of the row
# buffer, the stream ports and the register slave; unnamed gates of the
# flattened netlist are mostly window and cost logic, so they count too
if {[info exists spine_density]} {
    set spine_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(u_row_buffer|u_input|u_output|u_registers)\.} [$inst getName]]} continue
        set spine_area [expr {$spine_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set spine_width [snap_up [expr {$cell_growth * $spine_area / $height / $spine_density}] $macro_grid]
    puts [format "spine: logic %.1f um2 (x %.2f), density %.2f, width %.3f um" \
        $spine_area $cell_growth $spine_density $spine_width]
}

# macro banks
# every figure comes from the base outline, so the narrow variant keeps the
# banks and the spine where they are and only loses east port room
set per_bank [expr {[llength $memories] / 2}]
set macro_master [[lindex $memories 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set spine_facing [expr {[info exists bank_arrangement] && $bank_arrangement eq "spine"}]
if {$spine_facing} {
    set bank_width [expr {$columns * ($macro_width + $channel_width)}]
} else {
    set bank_width [expr {$columns * $macro_width + ($columns + 1) / 2 * $channel_width}]
}
set port_width [expr {($width(base) - 2 * $bank_width - $spine_width) / 2}]

set bank_start(west) [snap_up [expr {$core_left + $port_width}] $macro_grid]
foreach bank {west east} {
    set x $bank_start($bank)
    for {set column 0} {$column < $columns} {incr column} {
        set column_x($bank,$column) [snap_up $x $macro_grid]
        set x [expr {$column_x($bank,$column) + $macro_width}]
        if {$column % 2 == 0} {
            set x [expr {$x + $channel_width}]
        }
    }
    set bank_end($bank) $x
    if {$bank eq "west"} {
        set bank_start(east) [snap_up [expr {$x + $spine_width}] $macro_grid]
    }
}

# with every column's pins toward the spine, each column has a channel of
# its own on its spine side, and the east bank starts with a channel
if {$spine_facing} {
    set x $bank_start(west)
    for {set column 0} {$column < $columns} {incr column} {
        set column_x(west,$column) [snap_up $x $macro_grid]
        set x [expr {$column_x(west,$column) + $macro_width + $channel_width}]
    }
    set bank_end(west) $x
    set bank_start(east) [snap_up [expr {$x + $spine_width}] $macro_grid]
    set x $bank_start(east)
    for {set column 0} {$column < $columns} {incr column} {
        set column_x(east,$column) [snap_up [expr {$x + $channel_width}] $macro_grid]
        set x [expr {$column_x(east,$column) + $macro_width}]
    }
    set bank_end(east) $x
}
set spine_center [expr {($bank_end(west) + $bank_start(east)) / 2}]

# with an odd number of columns the west bank ends on a column whose pins
# face the spine, so the east bank mirrors it about the spine's center and
# the last row of the west bank faces the first of the east across it
set mirrored [expr {$columns % 2 == 1}]
if {$mirrored} {
    for {set column 0} {$column < $columns} {incr column} {
        set column_x(east,$column) [snap_up [expr {2 * $spine_center - $column_x(west,[expr {$columns - 1 - $column}]) \
            - $macro_width}] $macro_grid]
    }
    set bank_start(east) [snap_up [expr {2 * $spine_center - $bank_end(west)}] $macro_grid]
    set bank_end(east) [expr {$column_x(east,[expr {$columns - 1}]) + $macro_width}]
}
puts [format "banks: west %.3f to %.3f, spine %.3f to %.3f, east %.3f to %.3f um" \
    $bank_start(west) $bank_end(west) $bank_end(west) $bank_start(east) $bank_start(east) $bank_end(east)]
puts [format "banks: port regions %.3f and %.3f um" \
    [expr {$bank_start(west) - $core_left}] [expr {$core_right - $bank_end(east)}]]

# row i feeds row i + 1: each bank runs as a snake through its columns, so
# neighbours share a pin channel, and rows 7 and 8 face each other across the spine
set row_y(north) [expr {$core_top - $macro_height}]
set row_y(south) $core_bottom
set index 0
foreach inst $memories {
    set bank [expr {$index < $per_bank ? "west" : "east"}]
    set position [expr {$index % $per_bank}]
    if {$mirrored && $bank eq "east"} {
        set image [expr {$per_bank - 1 - $position}]
        set column [expr {$columns - 1 - $image / 2}]
        set row [expr {(($image + 1) / 2) % 2 == 0 ? "north" : "south"}]
        set orientation [expr {($image / 2) % 2 == 0 ? "R0" : "MY"}]
    } else {
        set column [expr {$position / 2}]
        set row [expr {(($position + 1) / 2) % 2 == 0 ? "north" : "south"}]
        set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    }
    if {$spine_facing} {
        set orientation [expr {$bank eq "west" ? "MY" : "R0"}]
    }
    place_macro -macro_name [$inst getName] -location [list $column_x($bank,$column) $row_y($row)] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
    incr index
}

# keep general logic out of the strip between the macro rows of each bank,
# which the cascade and crossing wires need; repair buffers may still go there.
# A taller strip is left open for the channel registers and row logic
foreach bank [expr {[info exists strip_open] && $strip_open ? {} : {west east}}] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($bank_start($bank) * $dbu)}] \
        [expr {round(($row_y(south) + $macro_height + $macro_halo) * $dbu)}] \
        [expr {round($bank_end($bank) * $dbu)}] \
        [expr {round(($row_y(north) - $macro_halo) * $dbu)}]]
    $blockage setSoft
}

# pins
proc place_group {ports layer side start pitch} {
    upvar die_right die_right die_top die_top
    set at $start
    foreach port $ports {
        switch $side {
            west { set location [list 0 $at] }
            east { set location [list $die_right $at] }
            south { set location [list $at 0] }
            north { set location [list $at $die_top] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set color [list {*}[bus color_tdata 20] color_tvalid color_tready color_tlast {*}[bus color_tuser 2]]
set depth [list {*}[bus depth_tdata 12] depth_tvalid depth_tready depth_tlast {*}[bus depth_tuser 2]]
set output [list {*}[bus out_tdata 12] out_tvalid out_tready out_tlast {*}[bus out_tuser 2]]
set write [list {*}[bus s_axi_awaddr 8] s_axi_awvalid s_axi_awready {*}[bus s_axi_wdata 32] \
    {*}[bus s_axi_wstrb 4] s_axi_wvalid s_axi_wready {*}[bus s_axi_bresp 2] s_axi_bvalid s_axi_bready]
set clocks {s_axi_aclk s_axi_aresetn clk rst_n}
set read [list {*}[bus s_axi_araddr 8] s_axi_arvalid s_axi_arready {*}[bus s_axi_rdata 32] \
    {*}[bus s_axi_rresp 2] s_axi_rvalid s_axi_rready]
set scan [list scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set middle [expr {$core_bottom + $height / 2}]
set edge_pitch 0.96
set north_pitch 0.768
place_group $color M4 west [expr {$middle - [llength $color] * $edge_pitch / 2}] $edge_pitch
place_group $depth M4 east [expr {$middle - [llength $depth] * $edge_pitch / 2}] $edge_pitch
place_group $output M5 south [expr {$spine_center - [llength $output] * $edge_pitch / 2}] $edge_pitch
set north [concat $write $clocks $read]
set north_start [expr {$spine_center - [llength $north] * $north_pitch / 2}]
set north_end [expr {$north_start + [llength $north] * $north_pitch}]
place_group $north M5 north $north_start $north_pitch

# scan pins spread over the rest of the north edge, within the narrow outline,
# so that each chain can start and end close to its pins
set west_room [expr {$north_start - $core_left - 4.0}]
set east_room [expr {$core_left + $width(narrow) - $north_end - 4.0}]
set scan_pitch [expr {($west_room + $east_room) / [llength $scan]}]
set west_count [expr {int($west_room / $scan_pitch)}]
place_group [lrange $scan 0 [expr {$west_count - 1}]] M5 north [expr {$core_left + 2.0}] $scan_pitch
place_group [lrange $scan $west_count end] M5 north [expr {$north_end + 2.0}] $scan_pitch

# a derivative whose banks move the spine's center keeps every pin where
# its slot's own layout has it
if {[info exists pins_from_slot] && $pins_from_slot} {
    set layout [lindex $::env(OUTLINE) [expr {$variant eq "base" ? 0 : 1}]]
    set file [open $layout]
    set text [read $file]
    close $file
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> slot_units] ||
        ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
        error "$layout has no units or no pins"
    }
    set moved 0
    foreach {- name layer x0 y0 x1 y1 x y} [regexp -all -inline \
            {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;} \
            $pins_text] {
        set center [list [expr {($x + ($x0 + $x1) / 2.0) / $slot_units}] [expr {($y + ($y0 + $y1) / 2.0) / $slot_units}]]
        place_pin -pin_name [string map {\\ {}} $name] -layer $layer -location $center -force_to_die_boundary
        incr moved
    }
    if {$moved != [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] eq "SIGNAL" ? 1 : [continue]} }]]} {
        error "$layout gives $moved signal pins, not every pin of the block"
    }
    puts "pins: $moved placed as in $layout"
}

# bands of the reserved layer for routes of the chip that cross the block;
# they are laid out over the base outline, so the narrow variant keeps each
# band where the base has it and loses those past its east edge
set band_layer_object [[ord::get_db_tech] findLayer $band_layer]
set tracks [[$block findTrackGrid $band_layer_object] getGridX]
set track_pitch [$band_layer_object getPitch]
set half_pitch [expr {$track_pitch / 2}]
set base_die_right [expr {$width(base) + 2 * $core_margin}]
set base_tracks [expr {int((round($base_die_right * $dbu) - [lindex $tracks 0]) / $track_pitch) + 1}]
set band_count [expr {max(1, round($base_die_right / $band_period))}]
set period_tracks [expr {double($base_tracks) / $band_count}]
set band_tracks [expr {round($period_tracks * $band_share)}]
set die_top_dbu [expr {round($die_top * $dbu)}]
set bands {}
for {set band 0} {$band < $band_count} {incr band} {
    set first [expr {round($band * $period_tracks + ($period_tracks - $band_tracks) / 2)}]
    set last [expr {$first + $band_tracks - 1}]
    if {$last >= [llength $tracks]} continue
    set left [expr {[lindex $tracks $first] - $half_pitch}]
    set right [expr {[lindex $tracks $last] + $half_pitch}]
    odb::dbObstruction_create $block $band_layer_object $left 0 $right $die_top_dbu
    lappend bands [list $left $right]
}
puts [format "bands: %d on %s, %d of %d tracks each (%.1f%% of the layer)" \
    [llength $bands] $band_layer $band_tracks [expr {round($period_tracks)}] \
    [expr {100.0 * [llength $bands] * $band_tracks / [llength $tracks]}]]

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
# every flop becomes its scan twin under the same name, with the enable on
# scan_en; the scan inputs are wired once the flops are placed
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} continue
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
set left {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "no scan twin for [llength $left] flops, such as [lindex $left 0]"
}
puts "scan: $swapped flops swapped"

# port registers
# the registers behind each stream, register slave and reset pin, up to two
# gates from it, are held in a strip along the pins of their interface, so
# that they sit within a few microns of their pins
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

set port_depth 8.0
foreach {interface ports} [list west $color east $depth south $output north [concat $write $read \
        s_axi_aresetn rst_n]] {
    set boxes [lmap port $ports { [lindex [[$block findBTerm $port] getBPins] 0] getBBox }]
    set low_x [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set high_x [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set low_y [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set high_y [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set margin [expr {round(4.0 * $dbu)}]
    set inward [expr {round(($core_margin + $port_depth) * $dbu)}]
    switch $interface {
        west { set area [list 0 [expr {$low_y - $margin}] $inward [expr {$high_y + $margin}]] }
        east { set area [list [expr {$high_x - $inward}] [expr {$low_y - $margin}] $high_x [expr {$high_y + $margin}]] }
        south { set area [list [expr {$low_x - $margin}] 0 [expr {$high_x + $margin}] $inward] }
        north { set area [list [expr {$low_x - $margin}] [expr {$high_y - $inward}] [expr {$high_x + $margin}] $high_y] }
    }
    set region [odb::dbRegion_create $block ${interface}_ports]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$area
    set group [odb::dbGroup_create $region ${interface}_ports]
    set members {}
    foreach port $ports {
        lappend members {*}[pin_registers [$block findBTerm $port]]
    }
    foreach inst [lsort -unique $members] {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
    puts "ports: [llength [$group getInsts]] registers at the $interface pins"
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps, five pairs to a band period, are cut back below to the via
# stacks under the M8 straps, and those in a band are dropped
set band_pitch [expr {$period_tracks * [$band_layer_object getPitch] / double($dbu)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch [expr {$band_pitch / 5}] \
    -offset [expr {$band_pitch - $core_left - 1.3}]

# each M8 strap lies over an M6 strap of its own net: power over one M6 pair,
# ground over the next
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {5.4 + 0.384 - 1.6}] -pitch 16.2 \
    -offset [expr {0.513 + 0.144 - 0.8}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# tighter cut pitches break the via spacing rules of the upper layers
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps cross the memories' M4 supply rails
define_pdn_grid -name memories -macro -cells $memory_cell -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# M7 keeps only the via stacks outside the bands
set m7 [[ord::get_db_tech] findLayer M7]
proc in_band {box} {
    foreach band $::bands {
        lassign $band left right
        if {[$box xMin] < $right && $left < [$box xMax]} {
            return 1
        }
    }
    return 0
}
foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set straps {}
    set lower {}
    set upper {}
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            if {[$box getTechLayer] eq $m7} {
                lappend straps $box
            }
            continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getTopLayer] eq $m7} {
            lappend lower $box
        } elseif {[$via getBottomLayer] eq $m7} {
            lappend upper $box
        }
    }
    set stacks {}
    foreach via $upper {
        if {[in_band $via]} {
            odb::dbSBox_destroy $via
        } else {
            odb::dbSBox_create $swire $m7 [$via xMin] [$via yMin] [$via xMax] [$via yMax] STRIPE
            lappend stacks $via
        }
    }
    foreach via $lower {
        set stacked 0
        foreach top $stacks {
            if {[$via xMin] >= [$top xMin] && [$via xMax] <= [$top xMax] &&
                [$via yMin] >= [$top yMin] && [$via yMax] <= [$top yMax]} {
                set stacked 1
                break
            }
        }
        if {!$stacked} {
            odb::dbSBox_destroy $via
        }
    }
    foreach strap $straps {
        odb::dbSBox_destroy $strap
    }
    puts "power grid: $net has [llength $stacks] via stacks on M7"
}

# checks
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set core [$block getCoreArea]
set memories [row_memories]
foreach inst $memories {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $memories {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}
check_constraints

# utilization, as placed now and as planned for the grown cells
set placed 0.0
set taps 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set placed [expr {$placed + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "utilization: %.1f%% now, %.1f%% planned (taps %.1f um2, estimated %.1f um2)" \
    [expr {100 * $placed / $core_area}] \
    [expr {100 * ($cell_growth * $cell_area + $macro_area + $taps) / $core_area}] \
    $taps [tap_estimate $core_width]]

save_stage 1_floorplan
