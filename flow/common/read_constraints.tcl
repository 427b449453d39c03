# ============================================================================
# read_constraints.tcl  Read the SDC and refuse gaps in it
# ============================================================================

# Needs sdc_file, one file or a list read in order.

# Every warning while the file is read, such as a name that matches nothing,
# stops the flow.
utl::teeStringBegin
foreach file $sdc_file {
    read_sdc $file
}
set sdc_log [utl::teeStringEnd]

# The fast corner's XOR and XNOR cells lack an arc group that the slow
# corner's have; the timer reports this once, while linking the corner.
set sdc_log [join [lsearch -all -inline -not -regexp [split $sdc_log \n] {STA-(1122|3792|3793)}] \n]
if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log fault]} {
    error "constraints: $sdc_file does not read cleanly: $fault"
}

# So does every gap that check_setup finds: unconstrained endpoints, ports
# without a delay, unclocked registers and loops.
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]

# The timer also notes there that a block's model cannot show pins that
# switch together (STA-3792, STA-3793), which concerns the model, not the
# constraints.
set setup_log [string trim [join [lsearch -all -inline -not -regexp [split $setup_log \n] {STA-(1122|3792|3793)}] \n]]

# Inputs that the design leaves unread, where the caller lists them in
# unread_inputs, are no gap.
if {[info exists unread_inputs] && [regexp {^Warning: There are ([0-9]+) unconstrained endpoints\.\n(.*)$} $setup_log -> count names]} {
    set names  [lmap name [split [string trim $names] \n] {string trim $name}]
    set others [lmap name $names {expr {$name in $unread_inputs ? [continue] : $name}}]
    if {[llength $names] == $count && ![llength $others]} {
        set setup_log ""
    }
}
if {$setup_log ne ""} {
    error "constraints: check_setup finds gaps in $sdc_file: [string range $setup_log 0 600]"
}
