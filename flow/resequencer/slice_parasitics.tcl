# ============================================================================
# slice_parasitics.tcl  Netlist and estimated wires of the placed slice
# ============================================================================

source flow/resequencer/settings.tcl
set results $::env(RESEQUENCER_RESULTS)
set_thread_count $threads

source flow/resequencer/libraries.tcl
foreach memory {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(RESEQUENCER_SLICE_PLACED)
source $platform/setRC.tcl

# The netlist is written from the same database as the wires, so that the
# flat timing reads names that match.
estimate_parasitics -placement -spef_file $results/plane_slice.spef
write_verilog -remove_cells [list $tap_master] $results/plane_slice.v
