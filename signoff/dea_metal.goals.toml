# bounds of the metal-only ECO of release 1.2, from its patch: spare cells
# are taken and rewired, none is added, removed, moved or resized. The
# command counts cells by name, so each of the 3 registers that the patch
# adds, renamed from its spare flop, counts as one cell removed and one added;
# by type and place nothing is added or removed (frozen base_layers, make
# metal-changes)
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 48 existing nets whose pins change and the 38 new nets of the mapped
# gates, up to 20 tie nets of the groups that lend spares and 12 nets of
# hold buffers, and a quarter more for nets that the router moves beside them
[[goal]]
figure = "nets_rerouted"
max = 150
