# ============================================================================
# scan_nets.tcl  Trace clock and scan nets through buffers
# ============================================================================

# Driver of a net, passing every cell of one input, so that buffers and
# pairs of inverters that repair puts on a link are seen through. Returns
# {pin ITERM}, {port BTERM} or {none}.
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set port [lindex [$net getBTerms] 0]
            return [expr {$port eq "" ? {none} : [list port $port]}]
        }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
            set net [[lindex $inputs 0] getNet]
            continue
        }
        return [list pin $driver]
    }
    return {none}
}

# Clock port of a register, traced back from its clock pin through clock
# gates (by their clock pin) and buffers. Empty when no port is reached.
proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

proc clock_port_of {inst} {
    set iterm [clock_pin $inst]
    for {set depth 0} {$iterm ne "" && $depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [clock_pin $driver]
        if {$iterm eq ""} {
            set inputs [lmap candidate [$driver getITerms] {
                expr {[$candidate isInputSignal] ? $candidate : [continue]}
            }]
            set iterm [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
        }
    }
    return ""
}

# A register whose data comes straight from a register on another clock is
# the first stage of a synchronizer.
proc crossing_first_stage {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return 0
    }
    lassign [driver_through_buffers [$data getNet]] kind source
    if {$kind ne "pin"} {
        return 0
    }
    set source [$source getInst]
    if {[clock_pin $source] eq ""} {
        return 0
    }
    set own [clock_port_of $inst]
    set other [clock_port_of $source]
    return [expr {$own ne "" && $other ne "" && $own ne $other}]
}
