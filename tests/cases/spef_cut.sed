# Keeps the first 300,000 lines of a SPEF, cutting it off inside a net.
300000q
