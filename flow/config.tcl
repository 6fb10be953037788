# outline
set cell_growth 1.2
set utilization(base) 0.44
set utilization(narrow) 0.48
set aspect 1.8
set core_margin 2.16

# macro banks and spine
set spine_width 80.0
set channel_width 12.0
set macro_grid 0.432
set macro_halo 1.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set band_layer M7
set band_period 30.0
set band_share [expr {1.0 / 3.0}]

# taps and supply pins
set tap_distance 25
set supply_pin_layer M9

# placement
set placement_density 0.6

# scan
set scan_chains 32
