s/^\(  assign credit_give    = \)ports_open && /\1sweep_done \&\& /
