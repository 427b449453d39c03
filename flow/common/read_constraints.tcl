# ============================================================================
# read_constraints.tcl  Read the SDC and refuse gaps in it
# ============================================================================

# Needs sdc_file.

# Every warning while the file is read, such as a name that matches nothing,
# stops the flow.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log fault]} {
    error "constraints: $sdc_file does not read cleanly: $fault"
}

# So does every gap that check_setup finds: unconstrained endpoints, ports
# without a delay, unclocked registers and loops.
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
    error "constraints: check_setup finds gaps in $sdc_file"
}
