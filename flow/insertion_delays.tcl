source flow/config.tcl
source flow/common.tcl

# mean insertion delay of each clock at its registers, at one corner, from
# the routed database and that corner's parasitics of the views, with the
# functional constraints; one session a corner, as for the timing views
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
read_spef $results/views/dea_$corner.spef
set ::clock_tree_built 1
read_constraints
foreach clock {clk s_axi_aclk} {
    puts [format "insertion delay: %s %s %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
