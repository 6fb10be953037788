# bounds of the functional ECO of release 1.1, from the logic difference of
# the two syntheses: 6 changed endpoints, 18 new gates, 11 gates left
# without a load and 46 nets whose pins change (runs/eco.rst)
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 17

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 110
