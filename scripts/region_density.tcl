set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/config.tcl
read_lef $platform/lef/$memory_cell.lef
read_def $::env(LAYOUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# regions from the macros: each bank spans its macro columns, the strip lies
# between its macro rows, the spine between the banks and the port regions
# outside them
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach side {west east} {
    set low($side) [$core xMax]
    set high($side) [$core xMin]
    set strip_low($side) [$core yMin]
    set strip_high($side) [$core yMax]
}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set box [$inst getBBox]
    set side [expr {[$box xMax] <= $middle ? "west" : "east"}]
    set low($side) [expr {min($low($side), [$box xMin])}]
    set high($side) [expr {max($high($side), [$box xMax])}]
    if {[$box yMin] == [$core yMin]} {
        set strip_low($side) [expr {max($strip_low($side), [$box yMax])}]
    } else {
        set strip_high($side) [expr {min($strip_high($side), [$box yMin])}]
    }
}
if {$macro_count == 0} {
    error "no macros in $::env(LAYOUT)"
}
set regions [list \
    "west ports" [list [$core xMin] [$core yMin] $low(west) [$core yMax]] \
    "west bank" [list $low(west) [$core yMin] $high(west) [$core yMax]] \
    "west strip" [list $low(west) $strip_low(west) $high(west) $strip_high(west)] \
    spine [list $high(west) [$core yMin] $low(east) [$core yMax]] \
    "east strip" [list $low(east) $strip_low(east) $high(east) $strip_high(east)] \
    "east bank" [list $low(east) [$core yMin] $high(east) [$core yMax]] \
    "east ports" [list $high(east) [$core yMin] [$core xMax] [$core yMax]]]

# standard cells by the region that holds their centre; a bank's figure is
# its strip and its pin channels, the macros left out of the area
proc inside {x y area} {
    lassign $area x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}
foreach {name area} $regions {
    set used($name) 0.0
    set count($name) 0
}
set macro_area(west) 0.0
set macro_area(east) 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[$master isBlock]} {
        set side [expr {[$box xMax] <= $middle ? "west" : "east"}]
        set macro_area($side) [expr {$macro_area($side) + $area}]
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name region} $regions {
        if {[string match *strip $name]} continue
        if {[inside $x $y $region]} {
            set used($name) [expr {$used($name) + $area}]
            incr count($name)
            break
        }
    }
    foreach strip {"west strip" "east strip"} {
        if {[inside $x $y [dict get $regions $strip]]} {
            set used($strip) [expr {$used($strip) + $area}]
            incr count($strip)
        }
    }
}
puts "regions: $::env(LAYOUT)"
foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {[string match "* bank" $name]} {
        set area [expr {$area - $macro_area([lindex $name 0])}]
    }
    puts [format "region %-11s %7.1f to %7.1f um  %6d cells  %8.1f of %8.1f um2  %5.1f%%" $name \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $count($name) \
        [expr {$used($name) / $dbu / $dbu}] [expr {$area / $dbu / $dbu}] [expr {100.0 * $used($name) / $area}]]
}
