source flow/config.tcl
source flow/common.tcl
load_stage 3_scan_chains

# a buffer at every port that switches, then the design rules with scan_en
# free, since its case analysis would hide the slews of its tree
buffer_ports
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_constraints

detailed_placement

# setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement

check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_constraints

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1

save_stage 4_detail_place
