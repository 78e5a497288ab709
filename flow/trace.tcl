# Awka-AME netlist tracing

# Follow a net back through buffers and inverters to the port or cell that drives it
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
            return [list inst $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list none ""]
}

# Follow a flop's clock back through buffers and clock gates to its port
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        lassign [net_source $net] kind source
        if {$kind eq "port"} {
            return $source
        }
        if {$kind ne "inst" || ![string match ICG* [[$source getMaster] getName]]} {
            return ""
        }
        set net [[$source findITerm CLK] getNet]
    }
}
