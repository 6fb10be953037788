# outline
set cell_growth 1.3
set utilization(base) 0.44
set utilization(narrow) 0.48
set aspect 1.8
set core_margin 2.16

# row memory cell
set memory_cell fakeram_256x128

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

# spare groups, placed after global placement: the gates of every group,
# and the extra gates, flops and hold buffers of a group with register slave
# flops in reach. A change of the register map rebuilds read multiplexers
# (AND and select gates), and lands on paths between the clocks
set spare_reach 30.0
set spare_gates {INVx2 INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 XOR2x1 XNOR2x1
    AO22x1 HB4xp67}
set spare_gate_suffix _ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops 2
set spare_slave_gates {AO22x1 AO22x1 AO22x1 AO22x1 AND2x2 AND2x2 AND2x2 AND2x2 NAND2x1 NAND2x1 OR2x2 OR2x2
    INVx2 INVx2 AOI21x1 OAI21x1}
set spare_slave_flops 2
set spare_slave_hold_buffers 4
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16

# scan
set scan_chains 32
set scan_band 10.0

# clock tree
set clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_skew 40
set memory_lead 60

# gated memory branches: the gate's delay allowed ahead of the first
# repeater, and the span and delay of each repeater stage behind it
set memory_gate_allowance 55.0
set memory_gate_span 60.0
set memory_gate_stage 38.0
set repeater_span 30.0
set hold_margin 10

# setup recovery of the spare base on the extracted wires
set recover_setup_target 25
set recover_hold_floor 20
set recover_delay_share 1.2

# hold ECO on the extracted wires
set eco_hold_margin 8
set eco_setup_reserve 50
set eco_buffer BUFx2_ASAP7_75t_L
set eco_buffer_limit 5

# metal ECO on the spare base: how far a gate or register of the change
# may lie from the anchor that its pins give, the hold buffer of the spare
# groups, and the estimate's shortfall against the extracted wires
set metal_reach 80.0
set metal_hold_buffer HB4xp67_ASAP7_75t_R
set metal_estimate_gap 11

# fill
set fill_cells {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# spare groups over the whole free core for a layout whose repair buffers
# along the core edge came out beyond the spare reach
if {[info exists ::env(SPARE_COVER_CORE)]} {
    set spare_cover_core 1
}

# a derivative's own settings
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne "none"} {
    source flow/config_$::env(DERIVATIVE).tcl
}
