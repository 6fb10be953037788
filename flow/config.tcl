# outline
set cell_growth 1.3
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
set scan_band 10.0

# clock tree
set clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_skew 40
set memory_lead 60
set repeater_span 30.0
set hold_margin 10

# hold ECO on the extracted wires
set eco_hold_margin 8
set eco_setup_reserve 50
set eco_buffer BUFx2_ASAP7_75t_L
set eco_buffer_limit 5

# fill
set fill_cells {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
