source flow/config.tcl
source flow/common.tcl
read_db $results/$::env(ROUTED).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $results/views
file mkdir $views

# abstract with every layer in use closed over the whole die
set closed $views/dea_closed.lef
write_abstract_lef -bloat_occupied_layers $closed
set file [open $closed]
set text [read $file]
close $file
file delete $closed

# reserved bands, as the floorplan left them
set band_layer_object [[ord::get_db_tech] findLayer $band_layer]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $band_layer_object} {
        lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
if {![llength $bands]} {
    error "no reserved bands on $band_layer"
}
set bands [lsort -real -index 0 $bands]

# obstructions
# the band layer is opened inside the bands, so that the soc can route
# there; the supply pin layer holds the supply pins and nothing else, and an
# obstruction over it would cover the pins that the soc grid lands on
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
    error "no obstructions in the abstract"
}
lassign $section first last
set layer ""
set obstructions {}
set opened 0
foreach line [split [string range $text $first $last] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$layer ne $supply_pin_layer} {
            lappend obstructions "    LAYER $layer ;"
        }
        continue
    }
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} continue
    if {$layer eq $supply_pin_layer} continue
    set pieces [list [list $x0 $x1]]
    if {$layer eq $band_layer} {
        set pieces {}
        set left $x0
        foreach band $bands {
            lassign $band band_left band_right
            if {$band_right <= $left || $band_left >= $x1} continue
            if {$band_left > $left} {
                lappend pieces [list $left $band_left]
            }
            set left [expr {max($left, $band_right)}]
        }
        if {$left < $x1} {
            lappend pieces [list $left $x1]
        }
        incr opened
    }
    foreach piece $pieces {
        lappend obstructions "     RECT  [lindex $piece 0] $y0 [lindex $piece 1] $y1 ;"
    }
}
if {!$opened} {
    error "the abstract has no obstruction on $band_layer"
}
set text [string replace $text $first $last "\n  OBS\n[join $obstructions \n]\n  END\n"]

set file [open $views/dea.lef w]
puts -nonewline $file $text
close $file
puts "abstract: [llength $bands] bands open on $band_layer, no obstruction on $supply_pin_layer"
