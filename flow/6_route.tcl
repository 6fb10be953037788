source flow/config.tcl
source flow/common.tcl

# from here on the clocks are propagated and the port budgets follow the tree
set ::clock_tree_built 1
load_stage 5_clock_tree {slow fast}

# global route
# the bands on M7 are obstructions from the floorplan, so the router keeps
# out of them without a setting here; no layer is derated, since the busiest,
# M3, is 12% used and no more than 0.2% of the die, in the pin channels, asks
# for more than the detailed router fills with ease
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global routes:"
report_worst_slack -max
report_worst_slack -min

# repair on the global routes: setup, then with scan_en free as after the
# tree the design rules, with a tenth of each slew limit in hand for the
# extracted wires, and hold
global_route -start_incremental
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
repair_timing -hold -hold_margin $hold_margin
read_constraints
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global routes, repaired:"
report_worst_slack -max
report_worst_slack -min

# detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_route

check_low_wiring $results/6_route.def

# timing on the extracted wires, once the database is saved, since the
# extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_route.spef
}
puts "extracted:"
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
