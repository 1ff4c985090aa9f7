s/^\(        if (\)p\.kind == KIND_CONFIG && p\.beats_delta == 0 && (p\.word & 32'h3) != config_ahead(p\.bearer, i)\() begin\)$/\10\2/
