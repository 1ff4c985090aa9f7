# Moves gnt_valid from M4 to M5, as a pin placement run again would.
/^  PIN gnt_valid$/,/^  END gnt_valid$/s/LAYER M4 ;/LAYER M5 ;/
