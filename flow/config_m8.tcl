# eight 256 x 256 row memories, two rows to a word
set memory_cell fakeram7_256x256

# one pin channel a bank, faced by both of its macro columns
set channel_width 24.0
