source flow/config.tcl
source flow/common.tcl
read_libraries slow
read_db $results/$::env(ROUTED).odb

write_def $results/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $results/final.v
