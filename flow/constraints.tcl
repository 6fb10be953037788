source flow/config.tcl
source flow/common.tcl
read_libraries slow
read_db $results/$::env(ROUTED).odb

# the port budgets count from the mean clock arrival of the routed design,
# so the wires are read ahead of the constraints; the written file holds the
# reference pins that this picks and needs no helper at the top
set views $results/views
read_spef $views/dea_slow.spef
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
write_sdc $views/dea_$mode.sdc
