# ============================================================================
# read_views.tcl  LEF and Liberty of a level read with its netlist
# ============================================================================

set level   $::env(HANDOFF_LEVEL)
set corners {SS TT FF}
set macros  $::env(HANDOFF_MACROS)
source flow/common/libraries.tcl

set faults {}
set report {}

# ----------------------------------------------------------------------------
# Netlist, linked against the views of the blocks inside it
# ----------------------------------------------------------------------------

utl::teeStringBegin
foreach lef $::env(HANDOFF_BLOCK_LEFS) {
    read_lef $lef
}
foreach {scene lib} $::env(HANDOFF_BLOCK_LIBS) {
    read_liberty -corner $scene $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
set link_log [utl::teeStringEnd]

# Fillers and taps have no timing view, which the link reports. Any other
# warning is a fault.
foreach line [split $link_log \n] {
    if {![regexp {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
        continue
    }
    if {[regexp {^\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell} $line -> master]
        && [[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    lappend faults "netlist link: $line"
}

set netlist_pins [dict create]
foreach port [get_ports *] {
    dict set netlist_pins [get_full_name $port] [dict get {input INPUT output OUTPUT bidirect INOUT tristate OUTPUT} \
        [get_property $port direction]]
}
lappend report [format "%-16s %s" netlist "$::env(HANDOFF_NETLIST), [dict size $netlist_pins] ports"]
foreach lef $::env(HANDOFF_BLOCK_LEFS) {
    set block_name [file rootname [file tail $lef]]
    set instances  [get_cells -quiet -filter "ref_name == $block_name" *]
    lappend report [format "%-16s %s" block "$block_name, [llength $instances] instances linked to $lef and its Liberty"]
    if {![llength $instances]} {
        lappend faults "netlist: no instance of $block_name"
    }
}

# ----------------------------------------------------------------------------
# The level's own views
# ----------------------------------------------------------------------------

set libraries_before [lmap library [get_libs *] {get_name $library}]
utl::teeStringBegin
read_lef $::env(HANDOFF_LEF)
foreach {scene lib} $::env(HANDOFF_LIBS) {
    read_liberty -corner $scene $lib
}
set view_log [utl::teeStringEnd]
foreach line [split $view_log \n] {
    if {[regexp {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
        lappend faults "views: $line"
    }
}

# LEF
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
    error "views: $::env(HANDOFF_LEF) has no macro $level"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins    [dict create]
set supply_pins {}
set layer_count [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins "$name ([$mterm getSigType])"
        continue
    }
    dict set lef_pins $name [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layer_count [[$box getTechLayer] getName]
        }
    }
}
lappend report [format "%-16s %s" LEF "$::env(HANDOFF_LEF), class [$master getType]"]
lappend report [format "%-16s %.3f by %.3f um" size [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}]]
lappend report [format "%-16s %d (input %d, output %d, inout %d)" "signal pins" [dict size $lef_pins] \
    [llength [lsearch -all [dict values $lef_pins] INPUT]] [llength [lsearch -all [dict values $lef_pins] OUTPUT]] \
    [llength [lsearch -all [dict values $lef_pins] INOUT]]]
lappend report [format "%-16s %s" "supply pins" [join $supply_pins ", "]]
lappend report [format "%-16s %s" "pin shapes" [join [lmap {layer count} [lsort -stride 2 $layer_count] {string cat "$layer $count"}] ", "]]
if {![llength $supply_pins]} {
    lappend faults "LEF: no supply pins"
}

# Pins of a view that differ from the netlist in name or direction
proc compare {view pins} {
    global netlist_pins faults
    set missing [lmap name [dict keys $netlist_pins] {expr {[dict exists $pins $name] ? [continue] : $name}}]
    set extra   [lmap name [dict keys $pins] {expr {[dict exists $netlist_pins $name] ? [continue] : $name}}]
    set turned  [lmap name [dict keys $pins] {
        expr {[dict exists $netlist_pins $name] && [dict get $netlist_pins $name] ne [dict get $pins $name] ? $name : [continue]}
    }]
    if {[llength $missing]} {
        lappend faults "$view: [llength $missing] netlist ports missing, first [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
        lappend faults "$view: [llength $extra] pins not in the netlist, first [lrange $extra 0 4]"
    }
    if {[llength $turned]} {
        lappend faults "$view: [llength $turned] pins with another direction, first [lrange $turned 0 4]"
    }
}
compare LEF $lef_pins

# Liberty, one library a corner
set new_libraries [lmap library [get_libs *] {
    expr {[get_name $library] in $libraries_before ? [continue] : [get_name $library]}
}]
foreach {scene lib} $::env(HANDOFF_LIBS) {
    set library [lsearch -inline $new_libraries ${level}_$scene]
    set cells   [expr {$library eq "" ? {} : [get_lib_cells -quiet $library/*]}]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $level} {
        lappend faults "Liberty $scene: $lib holds no library ${level}_$scene with the one cell $level"
        continue
    }
    set lib_pins [dict create]
    foreach pin [get_lib_pins $library/$level/*] {
        dict set lib_pins [get_name $pin] [dict get {input INPUT output OUTPUT bidirect INOUT tristate OUTPUT internal INTERNAL} \
            [get_property $pin direction]]
    }
    compare "Liberty $scene" $lib_pins
    lappend report [format "%-16s %s" "Liberty $scene" "$lib, [dict size $lib_pins] pins, area [get_property [lindex $cells 0] area]"]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach fault $faults {
    lappend report [format "%-16s %s" FAIL $fault]
}
lappend report [format "%-16s %s" verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]]
set file [open $::env(HANDOFF_REPORT) w]
puts $file [join $report \n]
close $file
puts [join $report \n]
if {[llength $faults]} {
    error "views: $level fails its read-back, see $::env(HANDOFF_REPORT)"
}
