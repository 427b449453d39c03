# ============================================================================
# equiv_netlist.tcl  Netlist copy without the scan outputs
# ============================================================================

# The reference has no scan outputs, so each one is taken off with the
# buffers, inverters and lockup latch that only drove it. Flip-flops stay.

read_db $::env(EQUIV_LAYOUT)
set block [ord::get_db_block]

foreach port $::env(EQUIV_PORTS) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name ne $port && ![string match "$port\\\[*\\\]" $name]} {
            continue
        }
        set net [$bterm getNet]
        odb::dbBTerm_destroy $bterm
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [[lindex [$net getITerms] 0] getInst]
            if {[string match scan_lockup_* [$driver getName]]} {
                set input [[$driver findITerm D] getNet]
            } else {
                set inputs [lmap iterm [$driver getITerms] {
                    expr {[$iterm isInputSignal] ? $iterm : [continue]}
                }]
                if {[llength $inputs] != 1 || [[$driver getMaster] isSequential]} {
                    break
                }
                set input [[lindex $inputs 0] getNet]
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
    }
}

write_verilog $::env(EQUIV_COPY)
