# ============================================================================
# hooks.tcl  Optional per-stage additions of the layout tool
# ============================================================================

# A stage calls run_hooks at fixed points. Where LAYOUT_HOOKS names a
# folder, its POINT.tcl is sourced at global level; a point without a file
# there adds nothing.
proc run_hooks {point} {
    if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
        return
    }
    set file [file join $::env(LAYOUT_HOOKS) $point.tcl]
    if {[file exists $file]} {
        puts "hooks: $point"
        uplevel #0 [list source $file]
    }
}
