source /opt/signoff/sdc.tcl

# speed grade: periods and port budgets in ps. The 1.25 GHz grade's mode
# (the sign-off configuration's mode variables, the flow's environment) sets
# them; without them they are the 1.125 GHz part's
foreach {setting default} {CLK_PERIOD_PS 888.89 AXI_PERIOD_PS 1777.78 STREAM_INPUT_PS 400
        DEPTH_INPUT_PS 445 STREAM_OUTPUT_PS 355 AXI_BUDGET_PS 890} {
    if {[info exists ::env($setting)]} {
        set grade($setting) $::env($setting)
    } else {
        set grade($setting) $default
    }
}

# clocks
create_clock -name clk -period $grade(CLK_PERIOD_PS) [get_ports clk]

# the soc divides clk by two, so s_axi_aclk rises with every other clk edge
# and both clocks are timed together with single-cycle paths between them
create_clock -name s_axi_aclk -period $grade(AXI_PERIOD_PS) [get_ports s_axi_aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the soc may deliver the two clock pins up to 40 ps apart either way, so the
# paths between the clocks carry that skew on top of the margins above
foreach {from to} {clk s_axi_aclk s_axi_aclk clk} {
    set_clock_uncertainty -setup 67 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 48 -from [get_clocks $from] -to [get_clocks $to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the row memories, of whichever size, have a typical view only, so they
# get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# color stream, west
set core [at_mean_arrival clk]
set color_inputs [get_ports {color_tdata[*] color_tvalid color_tlast color_tuser[*]}]
set_input_delay {*}$core -max $grade(STREAM_INPUT_PS) $color_inputs
set_input_delay {*}$core -min 0 $color_inputs
set_output_delay {*}$core -max $grade(STREAM_OUTPUT_PS) [get_ports color_tready]
set_output_delay {*}$core -min 0 [get_ports color_tready]

# depth stream, east
set depth_inputs [get_ports {depth_tdata[*] depth_tvalid depth_tlast depth_tuser[*]}]
set_input_delay {*}$core -max $grade(DEPTH_INPUT_PS) $depth_inputs
set_input_delay {*}$core -min 0 $depth_inputs
set_output_delay {*}$core -max $grade(STREAM_OUTPUT_PS) [get_ports depth_tready]
set_output_delay {*}$core -min 0 [get_ports depth_tready]

# output stream, south
set out_outputs [get_ports {out_tdata[*] out_tvalid out_tlast out_tuser[*]}]
set_input_delay {*}$core -max $grade(STREAM_INPUT_PS) [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set_output_delay {*}$core -max $grade(STREAM_OUTPUT_PS) $out_outputs
set_output_delay {*}$core -min 0 $out_outputs

# core reset
set_input_delay {*}$core -max $grade(STREAM_INPUT_PS) [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# register slave and its reset
set axi [at_mean_arrival s_axi_aclk]
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max $grade(AXI_BUDGET_PS) $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $grade(AXI_BUDGET_PS) $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan ports, idle in this mode
set scan_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $grade(STREAM_INPUT_PS) $scan_ports
set_input_delay {*}$core -min 0 $scan_ports
set_output_delay {*}$core -max $grade(STREAM_OUTPUT_PS) [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
