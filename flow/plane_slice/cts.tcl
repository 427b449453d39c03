# ============================================================================
# cts.tcl  Clock tree, SRAM clocks and timing repair of the slice
# ============================================================================

source flow/plane_slice/settings.tcl
set results $::env(SLICE_RESULTS)
set stage_db $results/3_place.odb
set sdc_file [list $::env(SLICE_SDC) $::env(SLICE_LAYOUT_SDC)]
set tree_built 0
source flow/common/open_stage.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flip-flops. They join the register tree after it is
# built instead, each on the leaf of the nearest flip-flop that shares its
# clock net now, so that a gated clock stays gated.
set registers_on {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            dict lappend registers_on [$net getName] $inst
        }
    }
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        if {![dict exists $registers_on [$net getName]]} {
            error "cts: no flip-flop shares clock net [$net getName] with [$inst getName]"
        }
        lappend sram_pins [list $iterm [dict get $registers_on [$net getName]]]
        $iterm disconnect
    }
}
if {[llength $sram_pins] != 7} {
    error "cts: [llength $sram_pins] SRAM clock pins, 7 expected"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
    -max_sink_slew $clock_sink_slew

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

set dbu [$block getDefUnits]
set sram_report [open $results/sram_clocks.rpt w]
set early_pins {}
foreach entry $sram_pins {
    lassign $entry iterm registers
    lassign [$iterm getAvgXY] found sx sy
    set best_distance inf
    foreach register $registers {
        set clock_pin [$register findITerm CLK]
        lassign [$clock_pin getAvgXY] found x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [$clock_pin getNet]
        }
    }

    # The macro's clock pin takes the input of that leaf's buffer, one level
    # up: on the leaf itself its load slowed the edges of the leaf's
    # flip-flops past the slew limit, and the earlier edge adds hold margin
    # at the macro's inputs.
    set leaf_buffer [[$best getFirstOutput] getInst]
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set best [$input getNet]
        }
    }
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $sram_early_master]} {
        lappend early_pins $iterm
        continue
    }
    $iterm connect $best
    puts $sram_report [format "%-40s %-5s %-30s %6.1f um" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / $dbu}]]
}

# The cell buffers' clock pins hang on buffers of their own, one for each
# column, fed from the root. On a leaf's input they were clocked 35 to 60 ps
# after the staging register, which took some 3,500 hold buffers for the
# SRAMs' 50 ps hold, while their read data had 190 ps of hold to spare at
# the read port. Fed from the root net itself, their long wires slowed the
# whole tree.
set root_net ""
foreach load [[[$block findBTerm $scan_clock_port] getNet] getITerms] {
    if {[string match clkbuf_0_* [[$load getInst] getName]]} {
        set root_net [[[$load getInst] getFirstOutput] getNet]
    }
}
if {$root_net eq ""} {
    error "cts: no root buffer on $scan_clock_port"
}
set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach side {west east} {
    set pins [lmap pin $early_pins {
        lassign [$pin getAvgXY] found x y
        if {($x < $middle) != ($side eq "west")} continue
        set pin
    }]
    if {![llength $pins]} {
        error "cts: no $sram_early_master clock pin on the $side side"
    }
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_early_buffer] sram_clock_buffer_$side]
    $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
        [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$side]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect $root_net
        } elseif {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    foreach pin $pins {
        $pin connect $net
        puts $sram_report [format "%-40s %-5s %-30s" [[$pin getInst] getName] [[$pin getMTerm] getName] [$net getName]]
    }
}

# The lockup latches launch the chains into the next slice on the falling
# edge, at the leaves some 45 ps after the mean rising edge at the
# registers, and slice 7's last scan outputs run 500 um to the top's pins in
# that half cycle. The latches of each branch hang on a buffer of their own,
# fed two levels above their leaf.
set lockups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lockup_master} {
        set net [[$inst findITerm CLK] getNet]
        for {set level 0} {$level < 2} {incr level} {
            set driver [[$net getFirstOutput] getInst]
            if {[[$driver getMaster] getName] ni $clock_buffers} {
                error "cts: [$inst getName] hangs below [$driver getName], not a tree buffer"
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set net [$input getNet]
                }
            }
        }
        dict lappend lockups [$net getName] $inst
    }
}
set branch 0
dict for {net_name insts} $lockups {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_buffer] clkbuf_lockup_$branch]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_lockup_$branch]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect [$block findNet $net_name]
        } elseif {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    foreach inst $insts {
        [$inst findITerm CLK] connect $net
        puts $sram_report [format "%-40s %-5s %-30s" [$inst getName] CLK [$net getName]]
    }
    incr branch
}
close $sram_report

# ----------------------------------------------------------------------------
# Constraints behind the tree, repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
run_hooks constraints

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# The SRAM clock nets read some 30 ps later on estimated wires than once
# extracted, so hold into the SRAMs' inputs is left to the routed repair.
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *]] {
    if {[get_property $pin direction] eq "input" && ![regexp {/[rw]?clk$} [get_full_name $pin]]} {
        lappend sram_inputs $pin
    }
}
set_false_path -hold -to $sram_inputs

unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
unset_path_exceptions -hold -to $sram_inputs

detailed_placement
check_placement -verbose
global_connect

set supply_nets {VDD VSS}
set grid_stage  placed
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $results/cts_skew.rpt
set timing_file $results/cts_timing.rpt
set timing_clock_port $scan_clock_port
source flow/common/timing_report.tcl
set cells_file $results/cts_cells.rpt
source flow/common/cell_report.tcl

write_db $results/4_cts.odb
