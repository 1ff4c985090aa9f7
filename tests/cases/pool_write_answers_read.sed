s/pk_read      <= pk_gnt \& !pk_we;/pk_read      <= pk_gnt;/
