# The clock port of a flop: follows its clock pin's net back through buffers, inverters and clock
# gates. A clock that passes any other cell (the status FIFO's clock switch) gives "mixed".
proc clock_port {iterm} {
    set net [$iterm getNet]
    while 1 {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} { error "scan: clock of [[$iterm getInst] getName] has no source" }
        set master [[$driver getMaster] getName]
        if {[string match ICGx* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return mixed
        }
    }
}
