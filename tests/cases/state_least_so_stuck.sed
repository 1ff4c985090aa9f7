s/^\(      pdu_least\[upd_bearer\]    <= \)upd_least;/\1(upd_bearer == 8'd104) ? {upd_least[1], 1'b0} : upd_least;/
