source flow/config.tcl
source flow/common.tcl
load_stage 1_floorplan

global_placement -timing_driven -density $placement_density

check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage 2_global_place
