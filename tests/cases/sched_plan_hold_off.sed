s/^\(  assign hold_valid\[3\]  = \)plan_valid && plan_q\.rd0_en;/\11'b0;/
s/^\(  assign hold_valid\[4\]  = \)held_valid && held_q\.rd0_en;/\11'b0;/
