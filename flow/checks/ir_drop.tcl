# ============================================================================
# ir_drop.tcl  Static drop on each supply net of one level
# ============================================================================

# ----------------------------------------------------------------------------
# Timing views, layout and constraints
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(IR_CORNER)
set level    $::env(IR_LEVEL)
set out_dir  $::env(IR_OUT)

foreach path [list $::env(IR_SDC) $::env(IR_FEEDS) {*}$::env(IR_LIBS) {*}$::env(IR_POWER)] {
    if {![file readable $path]} {
        error "ir drop: cannot read $path"
    }
}

foreach flavor {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
}
foreach path $::env(IR_LIBS) {
    read_liberty $path
}

source flow/checks/read_layout.tcl
read_sdc $::env(IR_SDC)

# ----------------------------------------------------------------------------
# Resistance and wires
# ----------------------------------------------------------------------------

# The platform's RC script ends at M7 and leaves M8 and M9 without
# resistance, which stops the analysis. They take the extraction rules'
# resistance per um at their minimum width.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cell power is the timer's static estimate: clocks from the SDC, every
# other input at the timer's default activity, wires from the placement.
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Power of macros and hardened blocks
# ----------------------------------------------------------------------------

# Each instance of a master named in a power file draws the power given
# there instead of that of its timing view.
set given {}
foreach path $::env(IR_POWER) {
    set text [open $path]
    foreach line [split [string trim [read $text]] \n] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "ir drop: $path: cannot parse '$line'"
        }
        dict set given {*}$line
    }
    close $text
}

set blocks [open $out_dir/$level.blocks w]
set placed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        puts $blocks [$inst getName]
    }
    if {[dict exists $given $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $given $master]
        dict incr placed $master
    }
}
close $blocks
dict for {master watts} $given {
    if {![dict exists $placed $master]} {
        error "ir drop: the layout has no instance of $master"
    }
    puts [format "ir drop: %d %s at %.3f mW each" [dict get $placed $master] $master [expr {$watts * 1e3}]]
}

# ----------------------------------------------------------------------------
# Analysis of each net and feed
# ----------------------------------------------------------------------------

set feeds [open $::env(IR_FEEDS)]
set lines [split [string trim [read $feeds]] \n]
close $feeds
if {![llength $lines]} {
    error "ir drop: $::env(IR_FEEDS) lists no feed"
}

set results [open $out_dir/$level.results.tmp w]
set total ""
foreach line $lines {
    set instances [lassign $line name net volts vsrc]
    set voltages $out_dir/${level}_${name}_${net}.csv
    file delete $voltages
    set_pdnsim_net_voltage -net $net -voltage $volts

    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
    set report [utl::teeStringEnd]

    if {![regexp {Total power\s*:\s*(\S+) W} $report -> power]
        || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> worst]} {
        error "ir drop: no power or worst drop in the report of $net, $name"
    }
    if {![file exists $voltages]} {
        error "ir drop: the analysis of $net, $name wrote no voltages"
    }
    if {$total eq ""} {
        set total $power
    }
    puts $results [string trim "$name $net $volts $vsrc $voltages $worst $instances"]
}
close $results
file rename -force $out_dir/$level.results.tmp $out_dir/$level.results

# The power that the level draws in total, which the level above gives to
# each of its instances
set power [open $out_dir/$level.power w]
puts $power "[$block getName] $total"
close $power
