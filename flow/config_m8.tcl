# eight 256 x 256 row memories, two rows to a word
set memory_cell fakeram7_256x256

# one pin channel a bank, faced by both of its macro columns
set channel_width 24.0

# the narrower banks move the spine's center, while the slot's pins stay
set pins_from_slot 1

# eight memories lie further apart than sixteen, so their gated branches
# from the early buffers run longer, in fewer and longer stages
set memory_gate_span 80.0
set memory_gate_stage 44.0

# the spare groups cover the whole free core, since the scan enable's
# repair buffers stand along the west core edge, where no cell stands at
# global placement, and came out 45 to 46 um from the nearest group
set spare_cover_core 1
