source flow/config.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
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

# macros, cells and pins, without wires, supply straps, fill and taps
save_image -resolution 0.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Routing/Segments} false} \
    -display_option {{Shape Types/Routing/Vias} false} \
    -display_option {Blockages/Routing false} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(PICTURE)
