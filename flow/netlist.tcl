source flow/setup.tcl

if {[info exists env(NETLIST_PHYSICAL)]} {
    # PHYSICAL NETLIST
    # Every cell with its supply pins, fill and taps too, for LVS at the SoC.
    write_verilog -include_pwr_gnd $env(NETLIST_PHYSICAL)
} else {
    # LOGIC NETLIST
    # Cells with no logic (fill, taps and decap) have no timing view to name them by, so they are left
    # out; they are dropped from this session's copy of the database alone.
    set dropped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    puts "NETLIST $dropped cells without logic left out"
    write_verilog $flow_dir/final.v
}
