# ============================================================================
# flat_timing.tcl  Routed timing flat across both levels
# ============================================================================

# One session for each mode and corner, given by FLAT_MODE_SDC and
# FLAT_CORNER, so that no corner's delays leak into another's.
source flow/resequencer/settings.tcl
set results $::env(RESEQUENCER_RESULTS)
set_thread_count $threads

set mode   $::env(FLAT_MODE)
set corner [string toupper $::env(FLAT_CORNER)]
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
source flow/common/libraries.tcl

# ----------------------------------------------------------------------------
# Both final netlists and their extracted wires
# ----------------------------------------------------------------------------

foreach file [list $::env(RESEQUENCER_SLICE_NETLIST) $::env(RESEQUENCER_NETLIST) \
        $::env(RESEQUENCER_SPEF) $::env(RESEQUENCER_SLICE_SPEF) $::env(FLAT_MODE_SDC)] {
    if {![file exists $file]} {
        error "flat timing: no file $file"
    }
}
read_verilog $::env(RESEQUENCER_SLICE_NETLIST)
read_verilog $::env(RESEQUENCER_NETLIST)
link_design -hier $design_name

set ::clock_tree_built 1
read_sdc $::env(FLAT_MODE_SDC)
set_propagated_clock [all_clocks]

# The functional constraints end the chains at the slices' scan inputs,
# which are leaf pins at the top. Read flat, those are hierarchical pins and
# the exception must pass through them to reach the slices' scan inputs.
# The same holds for the multicycle paths into the slices' descriptor
# address pins.
if {$mode eq "func"} {
    set_false_path -through [get_pins {u_slice_*/scan_in[*]}]
    set_multicycle_path -setup 2 -through [get_pins {u_slice_*/desc_addr[*]}]
    set_multicycle_path -hold  1 -through [get_pins {u_slice_*/desc_addr[*]}]
}

# The memories have a single typical view, so they take twice the derate of
# the cells, as in the slice's own constraints.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# The top's wires are joined to the loads inside a slice only where the
# slice's own parasitics are read too, so both files are required.
read_spef $::env(RESEQUENCER_SPEF)
foreach plane {0 1 2 3 4 5 6 7} {
    read_spef -path u_slice_$plane $::env(RESEQUENCER_SLICE_SPEF)
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set setup_misses [sta::endpoint_violation_count max]
set hold_misses  [sta::endpoint_violation_count min]

set report $results/flat_${mode}_[string tolower $corner].rpt
set file [open $report w]
puts $file [format "%-24s %s" "mode" $mode]
puts $file [format "%-24s %s" "corner" $corner]
puts $file [format "%-24s %s" "top netlist" $::env(RESEQUENCER_NETLIST)]
puts $file [format "%-24s %s" "slice netlist" $::env(RESEQUENCER_SLICE_NETLIST)]
puts $file [format "%-24s %s" "top parasitics" $::env(RESEQUENCER_SPEF)]
puts $file [format "%-24s %s" "slice parasitics" "$::env(RESEQUENCER_SLICE_SPEF), each slice"]
puts $file [format "%-24s %10.1f ps" "setup WNS" $setup]
puts $file [format "%-24s %10d" "setup endpoints < 0" $setup_misses]
puts $file [format "%-24s %10.1f ps" "hold WNS" $hold]
puts $file [format "%-24s %10d" "hold endpoints < 0" $hold_misses]
close $file

# ----------------------------------------------------------------------------
# Paths across the slices' edges, by plane
# ----------------------------------------------------------------------------

# Each stage is named by the slice pins that it crosses. Setup is read in
# the functional mode only, where the interface runs at speed.
set stages {
    head_ready {head_ready*}
    grant      {req_*}
    read_data  {rd_data* rd_valid}
    link       {link_*}
}
set lines {}
lappend lines "" [format "%-6s %-6s %12s %12s %12s %12s" plane check {*}[dict keys $stages]]
foreach plane {0 1 2 3 4 5 6 7} {
    foreach check {max min} {
        if {$check eq "max" && $mode ne "func"} {
            continue
        }
        set row [list $plane [expr {$check eq "max" ? "setup" : "hold"}]]
        foreach {stage pins} $stages {
            set through [get_pins [lmap pin $pins {string cat "u_slice_$plane/$pin"}]]
            set paths [find_timing_paths -through $through -path_delay $check -group_path_count 1]
            if {![llength $paths]} {
                error "flat timing: no timed path through the $stage pins of u_slice_$plane"
            }
            lappend row [format "%.1f" [get_property [lindex $paths 0] slack]]
        }
        lappend lines [format "%-6s %-6s %12s %12s %12s %12s" {*}$row]
    }
}
lappend lines "" "Slack in ps."
set file [open $report a]
puts $file [join $lines \n]
close $file

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {capacitance slew fanout} >> $report
report_checks -path_delay min -fields {capacitance slew fanout} >> $report

puts [format "flat timing: %s %s setup %.1f ps (%d ends), hold %.1f ps (%d ends)" \
    $mode $corner $setup $setup_misses $hold $hold_misses]
