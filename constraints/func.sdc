set mode func
set scan_enable 0
set test_mode 0
set fifo_write_clock ul_clk
source [file join [file dirname [info script]] bellbird.sdc]
