s/^\(  assign hdr_fits *= \).*;/\11'b1;/
