set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# liberty of each corner; the row memories have a typical view only, which
# stands in at both
proc read_libraries {corners} {
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        set process [dict get {slow SS fast FF} $corner]
        foreach vt {LVT RVT SLVT} {
            foreach {kind issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
                read_liberty {*}$option \
                    $::platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_$issue.lib.gz
            }
            read_liberty {*}$option $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        }
        read_liberty {*}$option $::platform/lib/NLDM/$::memory_cell.lib
    }

    # cells that repair and placement may not use: the smallest drives, which
    # crowd the pins, and flops, scan cells and clock gates, which only
    # synthesis and the scan swap place
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
}

# the row memories, in cascade order; the only place that knows their names
proc row_memories {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::memory_cell} continue
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> row]} {
            error "no row index in the name of [$inst getName]"
        }
        lappend found [list $row $inst]
    }
    return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# constraints, refused when a query in them matches nothing
proc note_empty_query {command code result operation} {
    if {$code == 0 && [llength $result] == 0} {
        lappend ::empty_queries $command
    }
}

proc read_constraints {} {
    set ::empty_queries {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        trace add execution $query leave note_empty_query
    }
    read_sdc constraints/func.sdc
    foreach query $queries {
        trace remove execution $query leave note_empty_query
    }
    if {[llength $::empty_queries]} {
        error "constraints that match nothing: [join $::empty_queries {; }]"
    }
}

# scan inputs stay open until the chains are stitched, so they are the only
# unconstrained endpoints allowed before that
proc check_constraints {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        set input [$inst findITerm SI]
        if {$input ne "NULL" && [$input getNet] eq "NULL"} {
            incr open
        }
    }
    with_output_to_variable report { check_setup }
    set faults {}
    foreach line [split $report \n] {
        if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
            if {$count > $open} {
                lappend faults "[expr {$count - $open}] unconstrained endpoints"
            }
        } elseif {[string trim $line] ne ""} {
            lappend faults [string trim $line]
        }
    }
    if {[llength $faults]} {
        check_setup -verbose
        error "check_setup: [join $faults {; }]"
    }
}

proc load_stage {name {corners slow}} {
    read_libraries $corners
    read_db $::results/$name.odb
    read_constraints
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::results/$name.v
}

# signal wiring keeps to M2 and above, so M1 holds only the cells' own
# shapes and the feet of the vias that reach their pins
proc check_low_wiring {def_file} {
    set wires 0
    set patches 0
    set low_vias 0
    set def [open $def_file]
    set in_nets 0
    while {[gets $def line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            break
        }
        if {!$in_nets} continue
        if {[regexp {(?:ROUTED|NEW) M1 \( [^)]* \) \(} $line]} {
            incr wires
        } elseif {[regexp {(?:ROUTED|NEW) M1 \( [^)]* \) RECT} $line]} {
            incr patches
        }
        if {[regexp {(?:ROUTED|NEW) M[0-9]+ \( [^)]* \) V0} $line]} {
            incr low_vias
        }
    }
    close $def
    puts "route: $wires signal wires, $patches patches and $low_vias V0 vias on M1 and below"
    if {$wires + $patches + $low_vias} {
        error "signal wiring on M1"
    }
}
