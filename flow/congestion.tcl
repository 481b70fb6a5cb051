# ============================================================================
# congestion.tcl : trial global route of the placed database
# ============================================================================

set platform $::env(FLOW_PLATFORM)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# ----------------------------------------------------------- routing --
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(FLOW_CONGESTION)

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
