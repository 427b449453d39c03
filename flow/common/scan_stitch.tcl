# ============================================================================
# scan_stitch.tcl  Stitch scan chains by location with lockup latches
# ============================================================================

# Needs scan_chains, lockup_master, no_chain_end and chain_report, and
# scan_clock_port where one clock serves every register. A level with
# registers on more than one clock sets scan_domains instead, pairs of a
# clock port and the chains that hold its registers. scan_order rows, with
# scan_row_height in um, orders a wide area in rows instead of strips.

source flow/common/scan_nets.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set all_chains [lsearch -all [lrepeat $scan_chains 0] 0]
if {![info exists scan_domains]} {
    set scan_domains [list $scan_clock_port $all_chains]
}
if {![info exists scan_order]} {
    set scan_order strips
}
set domain_chains [concat {*}[dict values $scan_domains]]
if {[lsort -integer $domain_chains] ne $all_chains} {
    error "scan stitch: the domains hold chains $domain_chains, not $all_chains"
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock and place
# ----------------------------------------------------------------------------

set flops {}
dict for {port chain_list} $scan_domains {
    dict set flops $port {}
}
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict size $scan_domains] == 1} {
        set port $scan_clock_port
    } else {
        set port [clock_port_of $inst]
        if {![dict exists $scan_domains $port]} {
            error "scan stitch: [$inst getName] is clocked from '$port', which owns no chain"
        }
    }
    set box [$inst getBBox]
    dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                         [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr count
}

# ----------------------------------------------------------------------------
# Order within each domain
# ----------------------------------------------------------------------------

# Strips of equal count from west to east. Each chain climbs the western
# half of its strip and comes back down the eastern half, so it starts and
# ends near its ports on the south edge.
proc order_strips {flops chains} {
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $count / $chains}] \
                                 [expr {($chain + 1) * $count / $chains - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        lappend orders [lmap entry [concat $up $down] {lindex $entry 0}]
    }
    return $orders
}

# Rows of equal height from south to north, taken east and west in turn,
# and cut into chains of equal count. Strips would zigzag across a wide
# band with a long link at every step.
proc order_rows {flops chains row_height} {
    set keyed [lmap entry $flops {
        lassign $entry inst x y
        set row [expr {$y / $row_height}]
        list $inst [expr {$row % 2 ? -$x : $x}] $row
    }]
    set keyed [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]
    set count [llength $keyed]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set piece [lrange $keyed [expr {$chain * $count / $chains}] \
                                 [expr {($chain + 1) * $count / $chains - 1}]]
        lappend orders [lmap entry $piece {lindex $entry 0}]
    }
    return $orders
}

set chains {}
dict for {port chain_list} $scan_domains {
    set domain_flops [dict get $flops $port]
    if {[llength $domain_flops] < [llength $chain_list]} {
        error "scan stitch: [llength $domain_flops] scan flip-flops on $port for [llength $chain_list] chains"
    }
    switch $scan_order {
        strips  { set orders [order_strips $domain_flops [llength $chain_list]] }
        rows    { set orders [order_rows $domain_flops [llength $chain_list] \
                                [expr {round($scan_row_height * $dbu)}]] }
        default { error "scan stitch: no order '$scan_order'" }
    }

    foreach chain $chain_list order $orders {
        # A synchronizer's first stage may be metastable, so it never ends a
        # chain, where the next slice or the tester would capture it. It is
        # known by its name or by data that comes straight from another clock.
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            set inst [lindex $order $index]
            set name [$inst getName]
            if {1 ni [lmap pattern $no_chain_end {string match $pattern $name}]
                && ![crossing_first_stage $inst]} {
                break
            }
        }
        if {$index < 0} {
            error "scan stitch: chain $chain holds only synchronizer first stages"
        }
        set tail  [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $tail]]
        lappend chains [list $chain $port $order]
    }
}
set chains [lsort -integer -index 0 $chains]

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

set latch_master [$db findMaster $lockup_master]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set report [open $chain_report w]
puts $report [format "%-6s %7s  %-10s %-40s %s" chain length clock first last]
foreach entry $chains {
    lassign $entry chain port order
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
    [$latch findITerm CLK] connect [[$block findBTerm $port] getNet]
    set box [$last getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED

    release_port $scan_out
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [$latch findITerm Q] connect $out_net
    $scan_out connect $out_net

    puts $report [format "%-6d %7d  %-10s %-40s %s" $chain [llength $order] $port \
        [[lindex $order 0] getName] [$last getName]]
}
close $report
puts "scan stitch: $count flip-flops in $scan_chains chains"
