# Shift with scan_en held low: the chain files must refuse these constraints.
set mode shift
set scan_enable 0
set test_mode 1
