# ============================================================================
# report_paths.tcl  Setup summary and the paths that set the floorplan
# ============================================================================

set report $results/place_timing.rpt

# The pick-and-advance loop, and the stages that cross between the slices
# and the elbow, named by the slice pins that they pass
set path_groups [list \
    pick_and_advance [list -from [get_cells {u_merge.*}] -to [get_cells {u_merge.*}]] \
    head_ready       [list -through [get_pins {u_slice_*/head_ready*}]] \
    read_data        [list -through [get_pins {u_slice_*/rd_data* u_slice_*/rd_valid}]] \
    grant            [list -through [get_pins {u_slice_*/req_*}]] \
    broadcast        [list -through [get_pins {u_slice_*/adv_* u_slice_*/sync_*}]] \
    events           [list -through [get_pins {u_slice_*/evt_* u_slice_*/link_failed u_slice_*/drop}]] \
    settings         [list -through [get_pins {u_slice_*/cfg_timeout* u_slice_*/phase* u_slice_*/rst_core_n}]] \
    descriptors      [list -through [get_pins {u_slice_*/desc_*}]] \
    top_scan         [list -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]] \
]

set lines [list "Setup at SS, ideal clocks, placement parasitics (ps)" ""]
lappend lines [format "%-18s %10s" group worst]
lappend lines [format "%-18s %10.1f" all [worst_slack -max]]
foreach {name options} $path_groups {
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "no timed path in group $name"
    }
    lappend lines [format "%-18s %10.1f" $name [get_property [lindex $paths 0] slack]]
}
lappend lines "" [format "%-18s %10.1f" tns [total_negative_slack -max]]
lappend lines [format "%-18s %10d" "failing endpoints" [sta::endpoint_violation_count max]] ""

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {capacitance slew fanout} >> $report
foreach {name options} $path_groups {
    set file [open $report a]
    puts $file "\n==== $name ====\n"
    close $file
    report_checks {*}$options -path_delay max -fields {capacitance slew fanout} >> $report
}
