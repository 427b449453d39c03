# ============================================================================
# scan_stitch.tcl  Stitch scan chains by location with lockup latches
# ============================================================================

# Needs scan_chains, scan_clock_port, lockup_master, no_chain_end and
# chain_report.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flip-flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < $scan_chains} {
    error "scan stitch: [llength $flops] scan flip-flops for $scan_chains chains"
}

# Strips of equal count from west to east. Each chain climbs the western
# half of its strip and comes back down the eastern half, so it starts and
# ends near its ports on the south edge.
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $scan_chains}] \
                             [expr {($chain + 1) * $count / $scan_chains - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $up $down] {lindex $entry 0}]

    # A synchronizer's first stage may be metastable, so it never ends a
    # chain, where the next slice would capture it through the latch.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index] getName]
        if {1 ni [lmap pattern $no_chain_end {string match $pattern $name}]} {
            break
        }
    }
    if {$index < 0} {
        error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    set tail  [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
    lappend chains $order
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The RTL leaves each scan_out tied or fed through, so its old net is given
# up, with a tie cell that drove nothing else.
proc release_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {[regexp {^TIE(HI|LO)} [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set clock_net [[$block findBTerm $scan_clock_port] getNet]
set latch_master [$db findMaster $lockup_master]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set report [open $chain_report w]
puts $report [format "%-6s %7s  %-40s %s" chain length first last]
foreach order $chains chain [lsearch -all $chains *] {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $in_net
    }
    [[lindex $order 0] findITerm SI] connect $in_net
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        [$next findITerm SI] connect [output_net $previous QN]
    }

    set last  [lindex $order end]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm D] connect [output_net $last QN]
    [$latch findITerm CLK] connect $clock_net
    set box [$last getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED

    release_port $scan_out
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [$latch findITerm Q] connect $out_net
    $scan_out connect $out_net

    puts $report [format "%-6d %7d  %-40s %s" $chain [llength $order] \
        [[lindex $order 0] getName] [$last getName]]
}
close $report
puts "scan stitch: $count flip-flops in $scan_chains chains"
