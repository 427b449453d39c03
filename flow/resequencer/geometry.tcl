# ============================================================================
# geometry.tcl  Outline, slots and band from the die and the slice
# ============================================================================

# Needs the settings and a database that holds the slice's abstract. All
# results are in um.
set geometry_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_lib_master [[ord::get_db] findMaster $slice_master]
if {$slice_lib_master eq "NULL"} {
    error "geometry: no abstract of $slice_master is loaded"
}

# Die and notch
lassign $die_size die_w die_h
set notch_x [expr {$die_w / 2.0}]
set notch_y [expr {$die_h / 2.0}]
set outline [list 0 0  $die_w 0  $die_w $notch_y  $notch_x $notch_y  $notch_x $die_h  0 $die_h]

# Slots
set slice_w [expr {double([$slice_lib_master getWidth]) / $geometry_dbu}]
set slice_h [expr {double([$slice_lib_master getHeight]) / $geometry_dbu}]
set align_dbu  [expr {round($align_step * $geometry_dbu)}]
set pitch_dbu  [expr {$align_dbu * int(ceil(($slice_w + $channel_width) * $geometry_dbu / $align_dbu - 1e-9))}]
set slot_pitch [expr {double($pitch_dbu) / $geometry_dbu}]
set channel    [expr {$slot_pitch - $slice_w}]
set north_row_y [expr {$die_h - $slice_h}]

proc slot_of {plane} {
    global channel slot_pitch north_row_y
    if {$plane < 6} {
        return [list [expr {$channel + $slot_pitch * $plane}] 0.0 MX]
    }
    return [list [expr {$channel + $slot_pitch * ($plane - 6)}] $north_row_y R0]
}

# The ninth slot runs from the channel west of the third north slot to the
# notch, and the band lies between the two rows.
set ninth_slot [list [expr {[lindex [slot_of 8] 0] - $channel}] $north_row_y $notch_x $die_h]
set band_left  [list 0 $slice_h $notch_x $north_row_y]
set band_notch [list $notch_x $slice_h $die_w $notch_y]

if {[lindex [slot_of 5] 0] + $slice_w > $die_w} {
    error "geometry: six slots of [format %.3f $slot_pitch] um do not fit in $die_w um"
}
if {[lindex $ninth_slot 2] - [lindex $ninth_slot 0] < $slice_w} {
    error "geometry: the ninth slot is narrower than a slice"
}
puts [format "geometry: slice %.3f by %.3f um, slot pitch %.3f um, channel %.3f um, ninth slot %s" \
    $slice_w $slice_h $slot_pitch $channel $ninth_slot]
