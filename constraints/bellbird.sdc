# Sourced by the mode files, which set the mode and the values that it holds first.
set shift [expr {$mode eq "shift"}]

# CLOCKS
set clk_period [expr {$shift ? 10000.0 : 1176.0}]
set ul_clk_period [expr {$shift ? 10000.0 : 2034.0}]
set tck_period 20000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ul_clk -period $ul_clk_period [get_ports ul_clk]
create_clock -name tck -period $tck_period [get_ports tck]

foreach {clock period} [list clk $clk_period ul_clk $ul_clk_period tck $tck_period] {
    set_clock_uncertainty -setup [expr {ceil($period * 0.3) / 10.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram and fakeregfile views are typical only, so their arcs take 10% either way and their
# setup and hold checks grow by 10%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late 1.10 -cell_check $macros

# MODE
# Scan enable selects the chains in shift mode alone.
set_case_analysis $scan_enable [get_ports scan_en]
# Test mode holds the TAP's controls and the FIFO clock switch during scan.
set_case_analysis $test_mode [get_ports test_mode]
# The status FIFO's write clock passes a glitch-free switch of two clock gates and an OR. The gate of
# the clock that this mode does not select is held closed, so one clock reaches the macro.
set closed_gate [expr {$fifo_write_clock eq "clk" ? "u_gate0" : "u_gate1"}]
set_case_analysis 0 [get_pins u_status_fifo.u_clock_switch.$closed_gate.u_icg/GCLK]

# PORT ELECTRICALS
# A timing view for the SoC leaves the drivers out, since they would count into every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set uplink [at_mean_arrival ul_clk]
set tap [at_mean_arrival tck]

# INGRESS, GRANT AND OUTPUT PORTS
set ingress_in [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast}]
set mac_in [get_ports {gnt_valid gnt_bytes[*] gnt_bearer[*] gnt_count[*] out_tready}]
set core_out [get_ports {in_tready in_credit gnt_ready out_tvalid out_tdata[*] out_tkeep[*] out_tlast out_tuser[*]}]
if {$shift} {
    set_input_delay {*}$core -max [expr {0.3 * $clk_period}] [concat $ingress_in $mac_in]
    set_output_delay {*}$core -max [expr {0.3 * $clk_period}] $core_out
} else {
    set_input_delay {*}$core -max 470.0 $ingress_in
    set_input_delay {*}$core -max 530.0 $mac_in
    set_output_delay {*}$core -max 590.0 $core_out
}
set_input_delay {*}$core -min 0.0 [concat $ingress_in $mac_in]
set_output_delay {*}$core -min 0.0 $core_out

# STATUS PORTS
set status_in [get_ports {st_tvalid st_tdata[*] st_tlast}]
set status_out [get_ports st_tready]
set_input_delay {*}$uplink -max [expr {$shift ? 0.3 * $ul_clk_period : 910.0}] $status_in
set_input_delay {*}$uplink -min 0.0 $status_in
set_output_delay {*}$uplink -max [expr {$shift ? 0.3 * $ul_clk_period : 590.0}] $status_out
set_output_delay {*}$uplink -min 0.0 $status_out

# TAP PORTS
set_input_delay {*}$tap -max [expr {0.3 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max [expr {0.3 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# SCAN PORTS
# Scan ports count from the core clock. In shift ul_clk runs in phase with it, so a chain that ends on
# an uplink flop is timed as it stands; outside shift the ports take 30% of that mode's period.
set_input_delay {*}$core -max [expr {0.3 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.3 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# Each reset is asynchronous at its pin and enters through a two-stage synchronizer (the TAP's as
# TRST). It is bounded to one period of its clock, with no hold check, and carries a port delay only in
# shift, where every port takes 30% of the tester's period.
set reset_share [expr {$shift ? 0.3 : 0.0}]
set_input_delay {*}$core [expr {$reset_share * $clk_period}] [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
# Uplink reset, as above, on ul_clk.
set_input_delay {*}$uplink [expr {$reset_share * $ul_clk_period}] [get_ports ul_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ul_rst_n] $ul_clk_period
set_false_path -hold -from [get_ports ul_rst_n]
# TAP reset, as above, on tck.
set_input_delay {*}$tap [expr {$reset_share * $tck_period}] [get_ports trst_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
set_false_path -hold -from [get_ports trst_n]
if {$mode eq "capture"} {
    # The tester holds the core and uplink resets deasserted from the last shift edge through the
    # at-speed launch and capture. Their paths through the test bypass are timed in shift.
    set_case_analysis 1 [get_ports {rst_n ul_rst_n}]
}

# CROSSINGS
# The status FIFO's Gray pointers and the coupled resets cross between clk and ul_clk through
# synchronizers: the skew between their bits is bounded to the shorter period and hold is not checked.
# In shift both clocks come from the tester at one phase, so those paths are timed as they stand.
if {!$shift} {
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ul_clk] $clk_period
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ul_clk]
    # Write pointer and uplink reset state into the core clock, as above.
    set_max_delay -ignore_clock_latency -from [get_clocks ul_clk] -to [get_clocks clk] $clk_period
    set_false_path -hold -from [get_clocks ul_clk] -to [get_clocks clk]
}
# Diagnostic flags of the status stream reach the TAP through synchronizers: bounded to one uplink
# period, no hold.
set_max_delay -ignore_clock_latency -from [get_clocks ul_clk] -to [get_clocks tck] $ul_clk_period
set_false_path -hold -from [get_clocks ul_clk] -to [get_clocks tck]
# MBIST start from the TAP into clk goes through a synchronizer: bounded to one core period, no hold.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# MBIST done and fail flags are static while the TAP reads them: bounded likewise, no hold.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
