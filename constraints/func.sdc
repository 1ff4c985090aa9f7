set mode func
set scan_enable 0
set test_mode 0
set mbist_running 0
set mbist_register {u_mbist.mbist_active_q*}
set fifo_write_clock ul_clk
source [file join [file dirname [info script]] bellbird.sdc]
