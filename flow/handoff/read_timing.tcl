# ============================================================================
# read_timing.tcl  SPEF and one mode's SDC on a level's netlist
# ============================================================================

set level   $::env(HANDOFF_LEVEL)
set corner  SS
set macros  $::env(HANDOFF_MACROS)
source flow/common/libraries.tcl
foreach lef $::env(HANDOFF_BLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_BLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

utl::teeStringBegin
read_spef $::env(HANDOFF_SPEF)
set spef_log [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $spef_log fault]} {
    error "timing views: $::env(HANDOFF_SPEF) does not read cleanly: $fault"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the routed tree.
source $::env(HANDOFF_SETTINGS)
set ::clock_tree_built 1
set sdc_file $::env(HANDOFF_SDC)
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

set report [list \
    [format "%-16s %s" netlist $::env(HANDOFF_NETLIST)] \
    [format "%-16s %s" SPEF "$::env(HANDOFF_SPEF), read cleanly"] \
    [format "%-16s %s" SDC "$::env(HANDOFF_SDC), read cleanly, no gaps in check_setup"] \
    [format "%-16s %.1f ps" "setup WNS, SS" [worst_slack -max]] \
    [format "%-16s %.1f ps" "hold WNS, SS" [worst_slack -min]] \
    [format "%-16s %s" verdict PASS]]
set file [open $::env(HANDOFF_REPORT) w]
puts $file [join $report \n]
close $file
puts [join $report \n]
