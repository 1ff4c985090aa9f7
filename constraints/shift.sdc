set mode shift
set scan_enable 1
set test_mode 1
# The MBIST-running register is itself a link of a chain in shift, so it is left free.
set mbist_running free
set fifo_write_clock ul_clk
source [file join [file dirname [info script]] bellbird.sdc]
