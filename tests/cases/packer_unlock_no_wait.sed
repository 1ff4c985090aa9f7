s/if (!free_valid \&\& !freed_last) begin/if (1'b1) begin/
