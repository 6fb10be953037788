source flow/config.tcl
source flow/common.tcl

# libraries of one corner; a session with several corners loaded gives every
# model the slow corner's clock to output
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {kind issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_$issue.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$memory_cell.lib
read_db $results/$::env(ROUTED).odb

# functional constraints without the input drivers, which the model would
# otherwise count into every arc from a port, and the top again
set views $results/views
file mkdir $views
set file [open constraints/func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
close $file
if {[string match *set_driving_cell* $lines]} {
    error "a driving cell is left in the constraints of the timing model"
}
set undriven $results/func_undriven_$corner.sdc
set file [open $undriven w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $undriven

# parasitics
# the kit has one set of extraction rules, so the corners share their wires
# and differ in their cells
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/dea_$corner.spef
read_spef $views/dea_$corner.spef

puts "timing model: $corner corner, inputs without drivers"
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name dea_$corner $views/dea_$corner.lib
