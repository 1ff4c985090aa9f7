# Relates the TAP's port arcs to clk, as a timing view written without tck would.
s/related_pin : "tck"/related_pin : "clk"/
