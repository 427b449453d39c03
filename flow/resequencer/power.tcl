# ============================================================================
# power.tcl  M8 and M9 mesh down to the slices and rows
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and straps of the top's own rows, as in the slice
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 {*}$m5_strap
add_pdn_stripe -grid top -layer M6 {*}$m6_strap

# M7 joins M6 to the mesh. Its pitch leaves both supplies inside every 10 um
# channel, whose rows have no other way up.
add_pdn_stripe -grid top -layer M7 {*}$m7_strap

# Mesh under the bumps
add_pdn_stripe -grid top -layer M8 {*}$m8_strap
add_pdn_stripe -grid top -layer M9 {*}$m9_strap

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays break the kit's V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_cut_pitch

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices' supply pins are their M6 straps. The top's M7 straps cross
# them and drop a via array on every crossing.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_cut_pitch

pdngen

# pdngen also gives the supply pins every rail and M8 strap end on the die
# edge. Only the M9 straps under the bumps remain pin shapes.
foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
}
