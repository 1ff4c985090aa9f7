s/^\(  assign hdr_fits *= \).*;/\11'b1;/
s/^\(  assign head_fits *= \).*;/\11'b1;/
