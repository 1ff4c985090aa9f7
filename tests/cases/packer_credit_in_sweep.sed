s/^\(  assign credit_give    = \)ports_open && /\1!mbist_lock \&\& /
