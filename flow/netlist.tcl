source flow/setup.tcl

# The hand-off netlist leaves out the cells with no logic (fillers and taps), which have no timing
# view to name them by; they are dropped from this session's copy of the database alone.
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "NETLIST $dropped cells without logic left out"
write_verilog $flow_dir/final.v
