set platform $env(PLATFORM_DIR)
source flow/config.tcl
set out $env(SYNTH_DIR)
set half_width $env(HALF_WIDTH)

set_thread_count $env(THREADS)

# slow corner, lvt first so that flops and buffers default to it
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $libs {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/$memory_cell.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$memory_cell.lef

# every flop must have a scan twin with the same output, and scan cells
# are placed by the flow only
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# registers keep their names, polarity and count so that the netlist can
# be proved against the rtl register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set list [open $env(RTL_LIST)]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
read_rtl -top dea -parameter HALF_WIDTH=$half_width {*}$files

read_sdc -read_dir /opt/signoff constraints/func.sdc

# clock gates stay as the rtl places them, also one whose enable is constant
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [get_name $master] eq "ICGx1_ASAP7_75t_L"} {
        lappend gates $cell
    }
}
set_dont_touch $gates

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist $out/dea.v
