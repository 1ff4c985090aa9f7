s/^\(      in_credit <= \)credit_give;/\1credit_give \&\& !in_credit;/
