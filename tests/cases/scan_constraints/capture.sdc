set mode capture
set scan_enable 0
set test_mode 1
