# ============================================================================
# flat_timing.tcl  Routed timing flat across both levels
# ============================================================================

# One session for each mode and corner, given by FLAT_MODE_SDC and
# FLAT_CORNER, so that no corner's delays leak into another's. The thread
# count is the one on the command line.
source flow/resequencer/settings.tcl
set results $::env(RESEQUENCER_RESULTS)

set mode   $::env(FLAT_MODE)
set corner [string toupper $::env(FLAT_CORNER)]
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
source flow/common/libraries.tcl

# ----------------------------------------------------------------------------
# Both final netlists and their extracted wires
# ----------------------------------------------------------------------------

foreach file [list $::env(RESEQUENCER_SLICE_NETLIST) $::env(RESEQUENCER_NETLIST) \
        $::env(RESEQUENCER_SPEF) $::env(RESEQUENCER_SLICE_SPEF) $::env(FLAT_MODE_SDC) \
        $::env(FLAT_SLICE_SDC)] {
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
puts $file [format "%-24s %s" "slice constraints" $::env(FLAT_SLICE_SDC)]
puts $file [format "%-24s %10.1f ps" "setup WNS" $setup]
puts $file [format "%-24s %10d" "setup endpoints < 0" $setup_misses]
puts $file [format "%-24s %10.1f ps" "hold WNS" $hold]
puts $file [format "%-24s %10d" "hold endpoints < 0" $hold_misses]
close $file

proc ps {seconds} {
    format "%.1f" [expr {$seconds * 1e12}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# ----------------------------------------------------------------------------
# Mean clock arrival at each slice
# ----------------------------------------------------------------------------

# The slice's port budgets are counted from the mean clock arrival at its
# registers. Launching clocks are timed late and capturing clocks early, so
# both means are kept.
set planes {0 1 2 3 4 5 6 7}
foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_slice_([0-7])/} [get_full_name $pin] -> plane]} {
        lappend late_arrivals($plane)  [$pin arrival rise max]
        lappend early_arrivals($plane) [$pin arrival rise min]
    }
}

set lines [list "" "Clock arrival at the slices" "" \
    [format "%-6s %10s %10s %10s" slice registers late early]]
foreach plane $planes {
    if {![info exists late_arrivals($plane)]} {
        error "flat timing: no register clock pin in u_slice_$plane"
    }
    set late($plane)  [mean $late_arrivals($plane)]
    set early($plane) [mean $early_arrivals($plane)]
    lappend lines [format "%-6s %10d %10s %10s" $plane [llength $late_arrivals($plane)] \
        [ps $late($plane)] [ps $early($plane)]]
}
lappend lines "" "Mean arrival of the rising clock edge at the slice's register clock pins, in ps."

# ----------------------------------------------------------------------------
# Port budgets the slice was built with
# ----------------------------------------------------------------------------

# The slice's constraints of this mode are read in an interpreter of their
# own that keeps only the port delays. Any command not listed below stops
# the session, so that a new kind of port constraint is never passed over.
set slice_budgets {}
proc record_budget {direction args} {
    set checks {setup hold}
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
            -clock - -reference_pin { incr index }
            -max { set checks setup }
            -min { set checks hold }
            -add_delay {}
            default { lappend words [lindex $args $index] }
        }
    }
    if {[llength $words] != 2} {
        error "flat timing: cannot read the slice's port delay '$args'"
    }
    lassign $words delay patterns
    foreach pattern [concat {*}$patterns] {
        foreach check $checks {
            lappend ::slice_budgets [list $direction $check $pattern $delay]
        }
    }
}

set reader [interp create -safe]
foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
        set_timing_derate set_false_path source get_ports get_clocks get_lib_cells all_inputs all_outputs} {
    $reader alias $command list
}
$reader alias at_mean_arrival list -clock
$reader alias set_input_delay  record_budget input
$reader alias set_output_delay record_budget output
set file [open $::env(FLAT_SLICE_SDC)]
set text [read $file]
close $file
if {[catch {$reader eval $text} message]} {
    error "flat timing: cannot read $::env(FLAT_SLICE_SDC): $message"
}
interp delete $reader
if {![llength $slice_budgets]} {
    error "flat timing: no port delay in $::env(FLAT_SLICE_SDC)"
}

# ----------------------------------------------------------------------------
# Paths through each slice's ports
# ----------------------------------------------------------------------------

# Interfaces as the port entries of the slice's sign-off configuration group
# the ports: the first entry that matches a port's direction and name takes it.
set interfaces {
    link      input  {link_*}
    scan_in   input  {scan_in*}
    scan_out  output {scan_out*}
    desc_addr input  {desc_addr*}
    desc_data output {desc_data*}
    merge_in  input  {req_* adv_* sync_* phase*}
    merge_out output {*}
    others    input  {*}
}

proc interface_of {port direction} {
    foreach {name side patterns} $::interfaces {
        foreach pattern $patterns {
            if {$side eq $direction && [string match $pattern $port]} {
                return $name
            }
        }
    }
}

# The slice pin lies on one flat net, between the driver and the load on
# either side of it. Setup counts that net as outside delay and hold as
# inside delay, so both comparisons with the budget are pessimistic. The
# clock reconvergence credit is left out too; the flat slack keeps it.
proc outside_delay {end plane direction check} {
    if {[$end target_clk] eq "NULL"} {
        error "flat timing: a path through u_slice_$plane ends on no clock"
    }
    set inside {}
    set arrivals {}
    foreach point [$end points] {
        lappend inside [string match "u_slice_$plane/*" [get_full_name [$point pin]]]
        lappend arrivals [$point arrival]
    }
    set crossing -1
    for {set index 1} {$index < [llength $inside]} {incr index} {
        set entering [expr {![lindex $inside $index-1] && [lindex $inside $index]}]
        set leaving  [expr {[lindex $inside $index-1] && ![lindex $inside $index]}]
        if {$direction eq "input" && $entering} {
            set crossing $index
        }
        if {$direction eq "output" && $leaving && $crossing < 0} {
            set crossing $index
        }
    }
    if {$crossing < 0} {
        error "flat timing: a path through u_slice_$plane never crosses its edge"
    }

    set period  [[$end target_clk] period]
    set edge    [$end target_clk_time]
    set capture [$end target_clk_arrival]
    set check_time [$end margin]
    set outer   [lindex $arrivals $crossing-1]
    set inner   [lindex $arrivals $crossing]
    set arrival [$end data_arrival_time]
    switch $direction,$check {
        input,setup  { return [expr {$inner - ($edge - $period) - $::late($plane)}] }
        input,hold   { return [expr {$outer - $edge - $::early($plane)}] }
        output,setup { return [expr {$arrival - $outer + $check_time + $period + $::early($plane) - $capture}] }
        output,hold  { return [expr {$arrival - $inner - $check_time + $::late($plane) - $capture}] }
    }
}

lappend lines "" "Port budgets by slice" "" \
    [format "%-5s %-9s %-5s %5s %5s %8s %8s %8s %8s  %s" \
        slice interface check pins timed slack outside budget margin "slack pin, margin pin"]
set unbudgeted {}
foreach plane $planes {
    set budgets {}
    foreach record $slice_budgets {
        lassign $record direction check pattern delay
        foreach pin [get_pins -quiet u_slice_$plane/$pattern] {
            if {[get_property $pin direction] eq $direction} {
                dict set budgets [get_full_name $pin] $check $delay
            }
        }
    }

    array unset worst
    foreach pin [get_pins u_slice_$plane/*] {
        set name [get_full_name $pin]
        set port [string range $name [string length u_slice_$plane/] end]
        if {![dict exists $budgets $name]} {
            if {$plane == [lindex $planes 0]} {
                lappend unbudgeted $port
            }
            continue
        }
        set direction [get_property $pin direction]
        set interface [interface_of $port $direction]
        foreach check {setup hold} {
            if {![dict exists $budgets $name $check]} {
                continue
            }
            set budget [expr {[dict get $budgets $name $check] * 1e-12}]
            set key $interface,$check
            incr pins($key)
            set ends [find_timing_paths -through $pin -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
                -group_path_count 1]
            if {![llength $ends]} {
                continue
            }
            incr timed($key)
            foreach end $ends {
                set slack [$end slack]
                set outside [outside_delay $end $plane $direction $check]
                set spare [expr {$check eq "setup" ? $budget - $outside : $outside - $budget}]
                if {![info exists worst($key,slack)] || $slack < $worst($key,slack)} {
                    set worst($key,slack) $slack
                    set worst($key,slack_pin) $port
                }
                if {![info exists worst($key,margin)] || $spare < $worst($key,margin)} {
                    set worst($key,margin) $spare
                    set worst($key,outside) $outside
                    set worst($key,budget) $budget
                    set worst($key,margin_pin) $port
                }
            }
        }
    }

    foreach {interface side patterns} $interfaces {
        foreach check {setup hold} {
            set key $interface,$check
            set count [expr {[info exists pins($key)] ? $pins($key) : 0}]
            set found [expr {[info exists timed($key)] ? $timed($key) : 0}]
            if {$found} {
                lappend lines [format "%-5s %-9s %-5s %5d %5d %8s %8s %8s %8s  %s, %s" \
                    $plane $interface $check $count $found [ps $worst($key,slack)] \
                    [ps $worst($key,outside)] [ps $worst($key,budget)] [ps $worst($key,margin)] \
                    $worst($key,slack_pin) $worst($key,margin_pin)]
            } else {
                lappend lines [format "%-5s %-9s %-5s %5d %5d %8s %8s %8s %8s  %s" \
                    $plane $interface $check $count 0 none none none none -]
            }
        }
    }
    array unset pins
    array unset timed
}

lappend lines "" \
    "pins     ports of the interface with a budget in the slice's constraints of this mode" \
    "timed    those of the pins with a constrained path through them in this session" \
    "slack    worst flat slack of the paths through the interface" \
    "outside  delay spent outside the slice, in the terms of the slice's port delays." \
    "         Inputs: arrival at the slice pin, less the slice's launch edge (the capture" \
    "         edge less one period for setup, the hold edge for hold) and the slice's" \
    "         mean clock arrival. Outputs: delay from the slice pin to the capture" \
    "         register, plus its setup time or less its hold time, less the lateness" \
    "         of the capture clock against the slice's capture edge (one period after" \
    "         launch for setup, the launch edge for hold) at the slice's mean clock" \
    "         arrival." \
    "         The mean clock arrival is late for launch and early for capture in setup," \
    "         the reverse in hold. The net across the slice edge counts as outside in" \
    "         setup and as inside in hold, and clock reconvergence credit is left out," \
    "         so that both errors are pessimistic. Cycles added by an exception of the" \
    "         top count as outside." \
    "budget   the slice's input or output delay for the pin, max for setup, min for hold" \
    "margin   budget less outside in setup, outside less budget in hold, at the pin with" \
    "         the least margin, whose outside delay and budget are given" \
    "Times in ps. Ports without a budget: [join $unbudgeted]."
set file [open $report a]
puts $file [join $lines \n]
close $file

# ----------------------------------------------------------------------------
# Worst paths of each level
# ----------------------------------------------------------------------------

# Launch latency is the clock arrival at the start register's clock pin on
# its active edge, taken as the last edge before the data leaves.
proc launch_latency {end check} {
    set start [$end startpoint]
    if {[$start is_top_level_port] || [$end source_clk] eq "NULL"} {
        return port
    }
    set clock_pin [get_pins -of_objects [$start instance] -filter "is_register_clock==true"]
    if {[llength $clock_pin] != 1} {
        return -
    }
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set leaves [[[$end path] start_path] arrival]
    set latency -
    set last {}
    foreach edge {rise fall} time [[$end source_clk] waveform] {
        set arrival [$clock_pin arrival $edge $min_max]
        if {$arrival <= $leaves && ($last eq "" || $arrival > $last)} {
            set last $arrival
            set latency [ps [expr {$arrival - $time}]]
        }
    }
    return $latency
}

proc worst_rows {ends check count} {
    set rows {}
    foreach end $ends {
        if {[$end is_path_delay] || [$end target_clk] eq "NULL"} {
            set launch  -
            set capture -
        } else {
            set launch  [launch_latency $end $check]
            set capture [ps [$end target_clk_delay]]
        }
        lappend rows [list [$end slack] $launch $capture \
            [string map {" " _} [$end path_group_name]] \
            [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
    }
    set seen {}
    set kept {}
    foreach row [lsort -real -index 0 $rows] {
        set pair [lrange $row 4 5]
        if {$pair in $seen} {
            continue
        }
        lappend seen $pair
        lappend kept $row
        if {[llength $kept] == $count} {
            break
        }
    }
    return $kept
}

set slice_registers {}
set top_registers {}
foreach cell [all_registers -cells] {
    if {[regexp {^u_slice_([0-7])/} [get_full_name $cell] -> plane]} {
        dict lappend slice_registers $plane $cell
    } else {
        lappend top_registers $cell
    }
}
# A wildcard in the instance name also matches pins below it, so the
# slices' own pins are listed one slice at a time.
set slice_inputs {}
foreach plane $planes {
    foreach pin [get_pins u_slice_$plane/*] {
        if {[get_property $pin direction] eq "input"} {
            lappend slice_inputs $pin
        }
    }
}

# A path at the top ends at one of its own registers or outputs, or passes
# into a slice from outside it.
set lines {}
foreach check {setup hold} {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set ends {}
    foreach plane $planes {
        set registers [dict get $slice_registers $plane]
        lappend ends {*}[find_timing_paths -from $registers -to $registers \
            -path_delay $min_max -group_path_count 10]
    }
    set levels [list "inside one slice" [worst_rows $ends $check 10]]

    set ends [find_timing_paths -to [concat $top_registers [all_outputs]] \
        -path_delay $min_max -group_path_count 10]
    lappend ends {*}[find_timing_paths -through $slice_inputs -path_delay $min_max -group_path_count 10]
    lappend levels "at the top" [worst_rows $ends $check 10]

    foreach {level rows} $levels {
        lappend lines "" "Worst $check paths $level" "" \
            [format "%4s %8s %8s %8s  %-12s %s" rank slack launch capture group "startpoint -> endpoint"]
        set rank 0
        foreach row $rows {
            lassign $row slack launch capture group start finish
            lappend lines [format "%4d %8s %8s %8s  %-12s %s -> %s" \
                [incr rank] [ps $slack] $launch $capture $group $start $finish]
        }
    }
}
lappend lines "" "Slack and clock latencies in ps, one path for each endpoint. Paths under a" \
    "maximum delay (group path_delay) are timed without clock latency."
set file [open $report a]
puts $file [join $lines \n]
puts $file ""
close $file

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {capacitance slew fanout} >> $report
report_checks -path_delay min -fields {capacitance slew fanout} >> $report

puts [format "flat timing: %s %s setup %.1f ps (%d ends), hold %.1f ps (%d ends)" \
    $mode $corner $setup $setup_misses $hold $hold_misses]
