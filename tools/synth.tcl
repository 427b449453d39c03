# ============================================================================
# synth.tcl  Synthesis of one level to ASAP7 SS cells
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from the make include
# ----------------------------------------------------------------------------

set top        $env(SYNTH_TOP)
set sources    $env(SYNTH_FILES)
set sdc        $env(SYNTH_SDC)
set out        $env(SYNTH_OUT)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
set dont_use   $env(SYNTH_DONT_USE)
set macros     $env(SYNTH_MACROS)
set threads    $env(SYNTH_THREADS)
set lib_dir    $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir    $env(FLOW_HOME)/platforms/asap7/lef

file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first because the first library sets the units.
foreach flavor {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz]
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, count and polarity so that the layout's scan
# swap, the equivalence check and the sign-off register check all pair them
# with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach box $blackboxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt

# ----------------------------------------------------------------------------
# Threshold share
# ----------------------------------------------------------------------------

set counts [dict create R 0 L 0 SL 0]
set area   [dict create R 0.0 L 0.0 SL 0.0]
set macro_count 0
foreach cell [get_cells *] {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavor]} {
        incr macro_count
        continue
    }
    dict incr counts $flavor
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        error "no area for [get_property $cell ref_name]"
    }
    dict set area $flavor [expr {[dict get $area $flavor] + $cell_area}]
}
set total 0
dict for {flavor count} $counts {
    incr total $count
}
set report [open $out/flavors.rpt w]
puts $report [format "%-8s %8s %8s %12s" flavor cells share area_um2]
foreach flavor {R L SL} {
    puts $report [format "%-8s %8d %7.2f%% %12.2f" $flavor [dict get $counts $flavor] \
        [expr {100.0 * [dict get $counts $flavor] / $total}] [dict get $area $flavor]]
}
puts $report [format "%-8s %8d" cells $total]
puts $report [format "%-8s %8d" macros $macro_count]
close $report
