s/^\(        if (++stall == 40000) fail("gnt_ready low for 40000 cycles");\)$/\1\n        if (stall == 1 \&\& gnt_ready !== 1'b1) fork begin low_phase(); gnt_bytes = gnt_bytes ^ 16'd1; end join_none/
