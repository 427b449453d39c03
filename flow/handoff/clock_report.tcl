# ============================================================================
# clock_report.tcl  Clock insertion and port latencies of the routed top
# ============================================================================

# One corner a session, given by NOTES_CORNER (SS or FF), so that no
# corner's delays leak into another's.
set corner   [string toupper $::env(NOTES_CORNER)]
set database $::env(NOTES_ODB)
set spef     $::env(NOTES_SPEF)
set sdc      $::env(NOTES_SDC)
set view     $::env(NOTES_SLICE_LIB)
set report   $::env(NOTES_REPORT)

foreach file [list $database $spef $sdc $view] {
    if {![file exists $file]} {
        error "clock report: no file $file"
    }
}
file delete -force $report

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

set macros {}
source flow/common/libraries.tcl
read_liberty $view
read_db $database

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Earliest and latest arrival of the rising clock at a set of clock pins
proc insertion {pins} {
    if {![llength $pins]} {
        error "clock report: no clock pin to measure"
    }
    set low  ""
    set high ""
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "clock report: no clock arrival at [get_full_name $pin]"
        }
        if {$low eq "" || $early < [lindex $low 0]} {
            set low [list $early [get_full_name $pin]]
        }
        if {$high eq "" || $late > [lindex $high 0]} {
            set high [list $late [get_full_name $pin]]
        }
    }
    return [list {*}$low {*}$high]
}

# Longest and shortest delay through a group of ports, from the clock edge
# at the clock pin to an output pin, or from an input pin to its register,
# with the worst setup and hold slack against the port budgets.
proc port_paths {direction ports} {
    set found {}
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay $direction $ports \
            -group_path_count [expr {[llength $ports] * 4}] -endpoint_path_count 1]
        if {![llength $ends]} {
            error "clock report: no $delay path $direction [get_full_name [lindex $ports 0]]"
        }
        set worst ""
        set slack ""
        foreach end $ends {
            set points [get_property $end points]
            set start [expr {$direction eq "-from" ? [get_property [lindex $points 0] arrival] : 0.0}]
            set span [expr {[get_property [lindex $points end] arrival] - $start}]
            set name [get_full_name [get_property $end endpoint]]
            if {$direction eq "-from"} {
                set name "[get_full_name [get_property [lindex $points 0] pin]] to $name"
            }
            if {$worst eq "" || ($delay eq "max" ? $span > [lindex $worst 0] : $span < [lindex $worst 0])} {
                set worst [list $span $name]
            }
            if {$slack eq "" || [get_property $end slack] < $slack} {
                set slack [get_property $end slack]
            }
        }
        dict set found $delay [list {*}$worst $slack]
    }
    return $found
}

set clock_rows {}
foreach clock {clk_core clk_reg} {
    set own {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match u_slice_* [get_full_name $pin]]} {
            lappend own $pin
        }
    }
    lappend clock_rows "$clock registers" [insertion $own]
}
lappend clock_rows "clk_core slice pins" [insertion [get_pins {u_slice_*/clk_core}]]

set port_rows [list \
    "out_* clock to pin"           [port_paths -to   [get_ports {out_valid out_lost out_source[*] out_data[*]}]] \
    "credit_return pin to reg"     [port_paths -from [get_ports credit_return]] \
    "reg_* inputs pin to reg"      [port_paths -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]] \
    "reg_ack, reg_rdata to pin"    [port_paths -to   [get_ports {reg_ack reg_rdata[*]}]]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $report.tmp w]
puts $file [format "%-28s %s" "corner" $corner]
puts $file [format "%-28s %s" "database" $database]
puts $file [format "%-28s %s" "parasitics" $spef]
puts $file [format "%-28s %s" "constraints" $sdc]
puts $file [format "%-28s %s" "slice view" $view]
puts $file [format "%-28s %s" "commit" $::env(NOTES_COMMIT)]

puts $file ""
puts $file [format "%-28s %9s %9s  %s" "insertion (ps)" "min" "max" "earliest, latest"]
foreach {name row} $clock_rows {
    lassign $row early early_pin late late_pin
    puts $file [format "%-28s %9.1f %9.1f  %s, %s" $name $early $late $early_pin $late_pin]
}

puts $file ""
puts $file [format "%-28s %9s %9s %9s %9s  %s" "port delay (ps)" "min" "max" "hold" "setup" "longest"]
foreach {name row} $port_rows {
    lassign [dict get $row min] shortest shortest_pin hold
    lassign [dict get $row max] longest longest_pin setup
    puts $file [format "%-28s %9.1f %9.1f %9.1f %9.1f  %s" $name $shortest $longest $hold $setup $longest_pin]
}
close $file

# Tool reports behind the figures
set details [file rootname $report].paths
report_clock_latency > $details
report_checks -path_delay max -to [get_ports {out_valid out_lost out_source[*] out_data[*]}] >> $details
report_checks -path_delay min -to [get_ports {out_valid out_lost out_source[*] out_data[*]}] >> $details
report_checks -path_delay max -from [get_ports credit_return] >> $details
report_checks -path_delay min -from [get_ports credit_return] >> $details

file rename -force $report.tmp $report
puts "clock report: $corner written to $report"
