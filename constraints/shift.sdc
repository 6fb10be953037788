source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]

# the soc runs both clocks from the tester clock while shifting
create_clock -name s_axi_aclk -period 10000 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the two clock pins may be 40 ps apart either way, as in the functional mode
foreach {from to} {clk s_axi_aclk s_axi_aclk clk} {
    set_clock_uncertainty -setup 67 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 48 -from [get_clocks $from] -to [get_clocks $to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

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

# scan chains and the ports of the core clock
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n color_tdata[*] color_tvalid color_tlast color_tuser[*]
    depth_tdata[*] depth_tvalid depth_tlast depth_tuser[*] out_tready scan_en scan_in[*]}]
set core_outputs [get_ports {color_tready depth_tready out_tdata[*] out_tvalid out_tlast out_tuser[*]
    scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register slave and its reset
set axi [at_mean_arrival s_axi_aclk]
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 4000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 4000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
