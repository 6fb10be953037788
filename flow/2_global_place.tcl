source flow/config.tcl
source flow/common.tcl
load_stage 1_floorplan

# the placer's own buffering strings scan_en into a chain over 20 cells deep,
# so the net is kept out of it and buffered after the chains are stitched
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $placement_density
unset_dont_touch [get_nets scan_en]

check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage 2_global_place
