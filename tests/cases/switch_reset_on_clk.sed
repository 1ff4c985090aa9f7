/^    if (!rst1_n) begin$/{n;s/^\(      allow0_q <= \)1'b1;/\11'b0;/;}
