s/upd_valid <= {\(ps\|rel\)_free_valid, pk_free_valid, /upd_valid <= {2'b00, /
