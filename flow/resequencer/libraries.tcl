# ============================================================================
# libraries.tcl  Slow-corner timing views of the standard cells
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

foreach flavor {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
