set mode shift
set scan_enable 1
set test_mode 1
set fifo_write_clock ul_clk
source [file join [file dirname [info script]] bellbird.sdc]
