source flow/config.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$memory_cell.lef
read_def $::env(LAYOUT)

# reserved bands
# their own obstructions would cover the macros and cells, so each band is
# drawn as a region instead, which the viewer only shades and outlines; the
# regions live in this session alone and are never written
set block [ord::get_db_block]
set bands 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $band_layer} continue
    set region [odb::dbRegion_create $block band_$bands]
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr bands
}
if {!$bands} {
    error "no reserved bands on $band_layer in $::env(LAYOUT)"
}

# spare groups, by the names of their cells and ties
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare(\d+)_(\d+_|tie\d+$)} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}

# spares taken by a metal ECO
# a free spare gate has an open output, so a gate that drives a net is
# taken. The flops that the stage took carry register names now and are
# found only through its log, which also gives the count to check
set taken {}
dict for {group members} $groups {
    foreach inst $members {
        if {[string match *_tie* [$inst getName]] || [[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend taken $inst
                break
            }
        }
    }
}
if {[info exists ::env(METAL_ECO_LOG)]} {
    set log [open $::env(METAL_ECO_LOG)]
    set count ""
    while {[gets $log line] >= 0} {
        if {[regexp {^metal ECO: register (\S+) on spare} $line -> name]} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                error "picture: register $name of $::env(METAL_ECO_LOG) is not in $::env(LAYOUT)"
            }
            lappend taken $inst
        }
        regexp {^metal ECO: (\d+) spares taken} $line -> count
    }
    close $log
    if {$count eq ""} {
        error "picture: no count of taken spares in $::env(METAL_ECO_LOG)"
    }
    if {$count != [llength $taken]} {
        error "picture: $::env(METAL_ECO_LOG) gives $count spares taken, $::env(LAYOUT) has [llength $taken]"
    }
}

set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# macros, cells and pins, without wires, supply straps, fill and taps, with
# the spares marked
# highlights need the viewer's window, so it opens offscreen for the picture
# and closes after it
gui::show {
    if {[dict size $groups]} {
        set cells 0
        dict for {group members} $groups {
            set xs {}
            set ys {}
            foreach inst $members {
                if {$inst ni $taken} {
                    gui::highlight_inst [$inst getName] 2
                }
                lassign [centre $inst] x y
                lappend xs $x
                lappend ys $y
                incr cells
            }
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            add_label -position [list $x $y] -anchor center -color cyan -size 12 "\u25a1"
        }
        foreach inst $taken {
            gui::highlight_inst [$inst getName] 1
            add_label -position [centre $inst] -anchor center -color yellow -size 7 "\u25cf"
        }

        set die [$block getDieArea]
        set x [expr {[$die xMin] / double($dbu) + 4}]
        set y [expr {[$die yMin] / double($dbu) + 4}]
        add_label -position [list $x [expr {$y + 8}]] -anchor "bottom left" -color cyan -size 9 "\u25a1 spare group"
        set caption "picture: [dict size $groups] spare groups of $cells cells in cyan"
        if {[llength $taken]} {
            add_label -position [list $x $y] -anchor "bottom left" -color yellow -size 9 "\u25cf taken spare"
            append caption ", [llength $taken] spares taken by the metal ECO in yellow"
        }
        puts $caption
    }

    save_image -resolution 0.5 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {{Shape Types/Routing/Segments} false} \
        -display_option {{Shape Types/Routing/Vias} false} \
        -display_option {Blockages/Routing false} \
        -display_option {Instances/Physical/* false} \
        -display_option {{Misc/Detailed view} true} \
        $::env(PICTURE)
} false
