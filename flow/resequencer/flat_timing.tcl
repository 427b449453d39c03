# ============================================================================
# flat_timing.tcl  Slice-to-elbow stages timed flat across both levels
# ============================================================================

source flow/resequencer/settings.tcl
set results $::env(RESEQUENCER_RESULTS)
set_thread_count $threads

# ----------------------------------------------------------------------------
# Both netlists and the slices' memories
# ----------------------------------------------------------------------------

source flow/resequencer/libraries.tcl
foreach memory {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

read_verilog $::env(RESEQUENCER_SLICE_NETLIST)
read_verilog $::env(RESEQUENCER_NETLIST)
link_design $design_name
read_sdc $::env(RESEQUENCER_SDC)

# The memories have a single typical view, so they take twice the derate of
# the cells.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's wires are joined to the loads inside a slice only when the
# slice's own parasitics are read too. Without them the wire delay into
# every slice is lost, so both files are required.
read_spef $::env(RESEQUENCER_SPEF)
foreach plane {0 1 2 3 4 5 6 7} {
    read_spef -path u_slice_$plane $::env(RESEQUENCER_SLICE_SPEF)
}

# ----------------------------------------------------------------------------
# Stages between the slices and the elbow, by plane
# ----------------------------------------------------------------------------

# Each stage is named by the slice pins that it crosses.
set stages {
    head_ready {head_ready*}
    grant      {req_*}
    read_data  {rd_data* rd_valid}
}

set lines {}
lappend lines "Flat setup at SS, ideal clocks"
lappend lines "Top parasitics:   $::env(RESEQUENCER_SPEF)"
lappend lines "Slice parasitics: $::env(RESEQUENCER_SLICE_SPEF), each slice"
lappend lines ""
lappend lines [format "%-6s %12s %12s %12s" plane {*}[dict keys $stages]]
set worst {}
foreach plane {0 1 2 3 4 5 6 7} {
    set row [list $plane]
    foreach {stage pins} $stages {
        set through [get_pins [lmap pin $pins {string cat "u_slice_$plane/$pin"}]]
        set paths [find_timing_paths -through $through -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            error "no timed path through the $stage pins of u_slice_$plane"
        }
        set slack [get_property [lindex $paths 0] slack]
        lappend row [format "%.1f" $slack]
        if {![dict exists $worst $stage] || $slack < [lindex [dict get $worst $stage] 0]} {
            dict set worst $stage [list $slack $through]
        }
    }
    lappend lines [format "%-6s %12s %12s %12s" {*}$row]
}
lappend lines "" "Slack in ps."

set file [open $results/flat_timing.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Worst path of every stage
dict for {stage found} $worst {
    set file [open $results/flat_timing.rpt a]
    puts $file "\n==== $stage ====\n"
    close $file
    report_checks -through [lindex $found 1] -path_delay max -fields {capacitance slew fanout} \
        >> $results/flat_timing.rpt
}
