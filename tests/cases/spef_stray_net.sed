# Names the clock's net in the name map after a net that the netlist lacks.
s/^\(\*[0-9]*\) clk$/\1 no_such_net/
