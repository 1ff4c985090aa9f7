# The ingress counts its bounded wait while a release runs or waits, as if the status path were idle.
s/^\(  assign status_idle = !fifo_valid && parser_idle\) && !release_engine_busy;/\1;/
