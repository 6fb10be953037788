lassign $argv views layout stream
if {[llength $argv] ni {3 4}} {
    puts "FAIL  views: usage: check_views.tcl VIEWS LAYOUT GDS ?BASE_PIN_ORDER?"
    exit 1
}
source flow/config.tcl

set failures 0
proc result {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc slurp {path {mode r}} {
    set file [open $path $mode]
    set text [read $file]
    close $file
    return $text
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "no metal number in $name"
    }
    return $number
}

proc same_set {found expected} {
    expr {[lsort $found] eq [lsort $expected]}
}

proc listed {label names} {
    if {![llength $names]} {
        return ""
    }
    return ", $label: [join [lrange $names 0 4] {, }]"
}

# ports whose direction in a view differs from the netlist's; ports that the
# view lacks are reported by its own pin check
proc directions {view found} {
    set differ {}
    set compared 0
    foreach port $::ports {
        if {![dict exists $found $port]} continue
        incr compared
        if {[dict get $found $port] ne $::direction($port)} {
            lappend differ "$port [dict get $found $port]"
        }
    }
    result [expr {$compared > 0 && [llength $differ] == 0}] \
        "$view directions agree with the netlist on $compared ports[listed differ $differ]"
}

# pins of a pin order as {edge index pin direction layer x y}, and the
# lines that are not
proc read_pin_order {path} {
    set pins {}
    set bad {}
    foreach line [split [slurp $path] \n] {
        if {$line eq "" || [string match #* $line]} continue
        if {[llength $line] != 7 || ![string is integer [lindex $line 1]] ||
            ![string is double [lindex $line 5]] || ![string is double [lindex $line 6]]} {
            lappend bad "line '$line'"
            continue
        }
        lappend pins $line
    }
    list $pins $bad
}

# every view present and not empty
set corners {slow typical fast}
set modes {func shift}
set names [list dea.gds dea.lef dea.v dea_pin_order.txt]
foreach corner $corners {
    lappend names dea_$corner.lib dea_$corner.spef
}
foreach mode $modes {
    lappend names dea_$mode.sdc
}
set missing {}
foreach name $names {
    if {![file isfile $views/$name] || [file size $views/$name] == 0} {
        lappend missing $name
    }
}
result [expr {[llength $missing] == 0}] "[llength $names] views written[listed {missing or empty} $missing]"
if {[llength $missing]} {
    exit 1
}

# die, units and reserved bands of the layout
set file [open $layout]
set dbu ""
set die ""
set bands {}
while {[gets $file line] >= 0 && ![string match "END BLOCKAGES*" $line]} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    }
    if {[regexp "^\\s*-\\s+LAYER $band_layer\\s+RECT\\s+\\(\\s*(-?\\d+)\\s+-?\\d+\\s*\\)\\s*\\(\\s*(-?\\d+)" $line -> left right]} {
        lappend bands [list $left $right]
    }
}
close $file
if {$dbu eq "" || $die eq ""} {
    puts "FAIL  no units or die area in $layout"
    exit 1
}
lassign $die die_left die_bottom die_right die_top
set die_width [expr {($die_right - $die_left) / double($dbu)}]
set die_height [expr {($die_top - $die_bottom) / double($dbu)}]
set bands [lmap band $bands { lmap x $band { expr {$x / double($dbu)} } }]
result [expr {[llength $bands] > 0}] "[llength $bands] reserved bands on $band_layer in the layout"

# netlist: the ports, and scan flops only
set netlist [slurp $views/dea.v]
set ports {}
set in_dea 0
foreach line [split $netlist \n] {
    if {[regexp {^module dea\s*\(} $line]} {
        set in_dea 1
    } elseif {$in_dea && [regexp {^\s*(?:wire|endmodule)\M} $line]} {
        break
    } elseif {$in_dea && [regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);} $line -> kind width first last list]} {
        foreach name [split [string map {, " "} $list]] {
            if {$name eq ""} continue
            if {$width eq ""} {
                lappend ports $name
                set direction($name) $kind
            } else {
                for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
                    lappend ports "$name\[$bit\]"
                    set direction($name\[$bit\]) $kind
                }
            }
        }
    }
}
set scan_flops [regexp -all {\n\s*SDF\w+_ASAP7_75t_\w+\s} $netlist]
set plain_flops [regexp -all {\n\s*DFF\w+_ASAP7_75t_\w+\s} $netlist]
unset netlist
result [expr {[llength $ports] > 0 && [llength $ports] == [llength [lsort -unique $ports]]}] \
    "netlist module dea with [llength $ports] ports"
result [expr {$scan_flops > 0 && $plain_flops == 0}] "netlist with $scan_flops scan flops and $plain_flops others"
if {![llength $ports]} {
    exit 1
}

# gds: the final stream, with its top cell
set data [slurp $stream rb]
set copy [slurp $views/dea.gds rb]
result [expr {$data eq $copy}] "gds equal to [file tail $stream], [file size $views/dea.gds] bytes"
result [expr {[string range $copy 0 3] eq "\x00\x06\x00\x02" && [string first [string cat "\x00\x08\x06\x06" dea "\x00"] $copy] >= 0}] \
    "gds with a cell dea"
unset data copy

# gds: no shape of the band layer inside a band, supplies included
set edges [concat {*}$bands]
if {[catch {exec klayout -zz -r scripts/gds_bands.py -rd gds_file=$views/dea.gds -rd layer=$band_layer \
        -rd bands=$edges 2>@1} output] || ![regexp {(?n)^shapes (\d+) inside (\d+)$} $output -> total inside]} {
    result 0 "gds $band_layer shapes not counted: [lindex [split [string trim $output] \n] 0]"
} else {
    set places [lmap {all place} [regexp -all -inline {(?n)^at (.*)$} $output] { set place }]
    result [expr {$total > 0 && $inside == 0}] \
        "gds with $inside of its $total $band_layer shapes inside a band[listed at $places]"
}

# lef: size, pins and obstructions
set lef [slurp $views/dea.lef]
set size_ok [expr {[regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> width height] &&
    abs($width - $die_width) < 1e-6 && abs($height - $die_height) < 1e-6}]
result [expr {[regexp {\nMACRO dea\n} $lef] && $size_ok}] [format "lef size %s by %s, die %.3f by %.3f" \
    [expr {[info exists width] ? $width : "none"}] [expr {[info exists height] ? $height : "none"}] $die_width $die_height]

set signal_pins {}
set lef_directions {}
set supply_pins {}
set obstruction {}
set pin ""
set in_obstruction 0
foreach line [split $lef \n] {
    set words [string trim $line]
    if {$pin eq "" && [regexp {^PIN\s+(\S+)$} $words -> pin]} {
        set body($pin) {}
    } elseif {$pin ne "" && $words eq "END $pin"} {
        set pin ""
    } elseif {$pin ne ""} {
        lappend body($pin) $line
    } elseif {$words eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
        set in_obstruction 0
    } elseif {$in_obstruction} {
        lappend obstruction $line
    }
}
foreach name [array names body] {
    set text [join $body($name) \n]
    set layers [lsort -unique [regexp -all -inline {LAYER\s+\S+} $text]]
    set boxes [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text]
    if {[regexp {USE (POWER|GROUND)} $text]} {
        lappend supply_pins $name
        result [expr {$layers eq [list "LAYER $supply_pin_layer"] && [llength $boxes]}] \
            "supply pin $name on [join $layers {, }]"
    } else {
        lappend signal_pins $name
        set kind none
        regexp {DIRECTION\s+(\w+)} $text -> kind
        dict set lef_directions $name [string tolower $kind]
        if {[llength $layers] == 1 && [llength $boxes] == 5} {
            set pin_shape($name) [list [lindex $layers 0 1] {*}[lrange $boxes 1 4]]
        }
    }
}
set unplaced [lmap name $signal_pins { if {[info exists pin_shape($name)]} continue; set name }]
set absent [lmap port $ports { if {$port in $signal_pins} continue; set port }]
result [expr {[same_set $signal_pins $ports] && [llength $unplaced] == 0}] \
    "lef with [llength $signal_pins] signal pins of one shape each, as the netlist's ports[listed absent $absent][listed {not one shape} $unplaced]"
result [expr {[same_set $supply_pins {VDD VSS}]}] "lef supply pins [join $supply_pins {, }]"
directions lef $lef_directions

set layer ""
array set covered {}
foreach line $obstruction {
    if {[regexp {LAYER\s+(\S+)} $line -> layer]} continue
    if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        lappend covered($layer) [list $x0 $y0 $x1 $y1]
    }
}
set band_number [layer_number $band_layer]
set supply_number [layer_number $supply_pin_layer]
for {set number 1} {$number <= $supply_number} {incr number} {
    set layer M$number
    set boxes [expr {[info exists covered($layer)] ? $covered($layer) : {}}]
    if {$number == $supply_number} {
        result [expr {[llength $boxes] == 0}] "no obstruction on $layer, which holds the supply pins"
        continue
    }
    set full 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && abs($x1 - $die_width) < 1e-6 && abs($y1 - $die_height) < 1e-6} {
            set full 1
        }
    }
    if {$number != $band_number} {
        result $full "obstruction over the die on $layer"
        continue
    }
    # stretches of the band layer that the obstructions leave open
    set partial 0
    set stretches {}
    set left 0.0
    foreach box [lsort -real -index 0 $boxes] {
        lassign $box x0 y0 x1 y1
        if {$y0 > 0 || abs($y1 - $die_height) > 1e-6} {
            incr partial
        }
        if {$x0 > $left + 1e-6} {
            lappend stretches [format "%.3f-%.3f" $left $x0]
        }
        set left [expr {max($left, $x1)}]
    }
    if {$left < $die_width - 1e-6} {
        lappend stretches [format "%.3f-%.3f" $left $die_width]
    }
    set origin [expr {$die_left / double($dbu)}]
    set reserved [lmap band $bands {
        lassign $band band_left band_right
        format "%.3f-%.3f" [expr {$band_left - $origin}] [expr {$band_right - $origin}]
    }]
    set extra [lmap stretch $stretches { if {$stretch in $reserved} continue; set stretch }]
    set closed [lmap band $reserved { if {$band in $stretches} continue; set band }]
    set text "$layer open in the lef exactly over the [llength $reserved] bands of the layout"
    append text [listed {also open} $extra] [listed closed $closed]
    if {$partial} {
        append text ", $partial obstructions short of the die height"
    }
    result [expr {!$full && [llength $boxes] && $partial == 0 && [llength $extra] == 0 && [llength $closed] == 0}] $text
}
unset lef

# liberty of each corner: every port, arcs, and delays in corner order
foreach corner $corners {
    set liberty [slurp $views/dea_$corner.lib]
    set pins {}
    foreach {all name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $liberty] {
        lappend pins $name
    }
    set arcs [regexp -all {\n\s*timing\s*\(\s*\)} $liberty]
    set cell_ok [expr {[regexp "library\\s*\\(\\s*\"?dea_$corner\"?\\s*\\)" $liberty] &&
        [regexp {\n\s*cell\s*\(\s*"?dea"?\s*\)} $liberty]}]
    set absent [lmap port $ports { if {$port in $pins} continue; set port }]
    result [expr {$cell_ok && [same_set $pins $ports] && $arcs > 0}] \
        "liberty $corner: cell dea with [llength $pins] pins and $arcs timing groups[listed absent $absent]"
    set found {}
    foreach {all name attributes} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{([^{}]*)} $liberty] {
        dict set found $name [expr {[regexp {\mdirection\s*:\s*(\w+)\s*;} $attributes -> kind] ? $kind : "none"}]
    }
    directions "liberty $corner" $found
    set delays [lmap {all value} [regexp -all -inline {cell_rise\s*\([^)]*\)\s*\{[^\"]*\"\s*(-?[\d.]+)} $liberty] { set value }]
    set mean($corner) [expr {[llength $delays] ? [tcl::mathop::+ 0.0 {*}$delays] / [llength $delays] : 0.0}]
    unset liberty
}
result [expr {$mean(slow) > $mean(typical) && $mean(typical) > $mean(fast) && $mean(fast) > 0}] \
    [format "liberty delays fall from corner to corner: slow %.1f, typical %.1f, fast %.1f ps" \
        $mean(slow) $mean(typical) $mean(fast)]

# spef of each corner: the design, its ports and its nets
foreach corner $corners {
    set file [open $views/dea_$corner.spef]
    set design ""
    set spef_ports {}
    set nets 0
    set section ""
    while {[gets $file line] >= 0} {
        if {$design eq ""} {
            regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
        }
        if {[string match {\*D_NET *} $line]} {
            incr nets
            set section nets
        } elseif {$line eq "*PORTS"} {
            set section ports
        } elseif {$section eq "ports" && [regexp {^(\S+)\s+[IOB]} $line -> name]} {
            lappend spef_ports $name
        } elseif {$section eq "ports" && $line ne ""} {
            set section ""
        }
    }
    close $file
    result [expr {$design eq "dea" && [same_set $spef_ports $ports] && $nets > 0}] \
        "spef $corner: design $design, [llength $spef_ports] ports, $nets nets"
}

# sdc of each mode: both clocks, the scan enable, and a delay on every port
# that is no clock
set clocks {clk s_axi_aclk}
foreach mode $modes case {0 1} {
    set sdc [slurp $views/dea_$mode.sdc]
    set created [lmap {all name} [regexp -all -inline {create_clock\s+-name\s+(\S+)} $sdc] { set name }]
    set delayed {}
    foreach line [split $sdc \n] {
        if {[regexp {^set_(input|output)_delay\s} $line]} {
            foreach {all names} [regexp -all -inline {get_ports\s+\{([^\}]*)\}} $line] {
                lappend delayed {*}$names
            }
        }
    }
    set delayed [lsort -unique $delayed]
    set open [lmap port $ports { if {$port in $clocks || $port in $delayed} continue; set port }]
    result [expr {[same_set $created $clocks] && [regexp "set_case_analysis $case \\\[get_ports \\\{?scan_en\\\}?\\\]" $sdc] &&
        [llength $open] == 0}] \
        "sdc $mode: clocks [join $created {, }], scan_en at $case, a delay on every other port[listed {none on} $open]"
}

# pin order: every port once, on the layer and edge of its lef pin
lassign [read_pin_order $views/dea_pin_order.txt] pins misplaced
set order {}
set unordered {}
set last_edge ""
set found {}
foreach pin $pins {
    lassign $pin edge index name kind layer x y
    lappend order $name
    dict set found $name $kind
    if {$edge ne $last_edge} {
        set expected 0
        set previous ""
        set last_edge $edge
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    if {$index != $expected || ($previous ne "" && $along <= $previous)} {
        lappend unordered $name
    }
    set expected [expr {$index + 1}]
    set previous $along
    if {![info exists pin_shape($name)]} {
        lappend misplaced $name
        continue
    }
    lassign $pin_shape($name) pin_layer x0 y0 x1 y1
    set on_edge [switch $edge {
        west { expr {$x0 <= 0} }
        east { expr {abs($x1 - $die_width) < 1e-6} }
        south { expr {$y0 <= 0} }
        north { expr {abs($y1 - $die_height) < 1e-6} }
        default { expr 0 }
    }]
    if {$layer ne $pin_layer || !$on_edge || $x < $x0 - 1e-6 || $x > $x1 + 1e-6 || $y < $y0 - 1e-6 || $y > $y1 + 1e-6} {
        lappend misplaced $name
    }
}
set repeated [lmap name [lsort -unique $order] { if {[llength [lsearch -all -exact $order $name]] == 1} continue; set name }]
result [expr {[same_set $order $ports] && [llength $repeated] == 0}] \
    "pin order lists [llength $order] pins, each port once[listed repeated $repeated]"
result [expr {[llength $misplaced] == 0}] "pin order agrees with the lef in layer, edge and position[listed {not} $misplaced]"
result [expr {[llength $unordered] == 0}] "pin order runs along each edge[listed {out of order} $unordered]"
directions "pin order" $found

if {$failures} {
    puts "FAIL  $failures checks of the views in $views"
    exit 1
}
puts "views in $views checked"
