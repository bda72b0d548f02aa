# Lacewing-MCTX global route

source $::env(PROJECT_ROOT)/flow/backend_common.tcl

read_db $flow_out/4_cts.odb
set block [ord::get_db_block]
file mkdir $flow_out/reports
file delete {*}[glob -nocomplain $flow_out/reports/5_*]
read_built_constraints
set_route_layers

# Global route without overflow
# No -allow_congestion here, so the stage stops on any overflow.
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $flow_out/reports/5_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_grt

# Repair what the routed wire lengths show
# Setup reads pessimistic here against extraction, so only violations are
# repaired, with the hold margin kept.
global_route -start_incremental
repair_design -slew_margin $setting(SLEW_MARGIN) -cap_margin $setting(CAP_MARGIN)
set setup_options {}
if {[info exists setting(GRT_SETUP_OPTIONS)]} {
    set setup_options $setting(GRT_SETUP_OPTIONS)
}
repair_timing -setup -skip_last_gasp -repair_tns 100 {*}$setup_options
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $setting(HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Diodes beside the macros' edges, before their nets are routed
# (flow/macro_diodes.tcl)
if {[info exists setting(MACRO_PIN_DIODES)]} {
    source $project/flow/macro_diodes.tcl
    puts "grt: [lift_pin_strips] pin edge strips taken off"
    report_macro_diodes grt [add_macro_diodes grt_macro_diode $setting(MACRO_DIODE_REACH)]
}
if {[catch {global_route -end_incremental -congestion_report_file $flow_out/reports/5_grt_repair_congestion.rpt} \
        message]} {
    # Route every net again where the incremental route leaves overflow
    # The incremental router resolves less congestion than a full route,
    # which still stops the stage on any overflow.
    puts "grt: incremental route failed ($message), routing every net again"
    global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $flow_out/reports/5_grt_repair_congestion.rpt
}
estimate_parasitics -global_routing
report_stage 5_grt_repair

# Add diodes where the routed nets break the antenna rules
repair_antennas $setting(ANTENNA_DIODE) -iterations $setting(ANTENNA_ITERATIONS) \
    -ratio_margin $setting(ANTENNA_RATIO_MARGIN)
check_placement -verbose

# Fill the rows before detailed routing
# Only plain fill cells are used, because decap cells break M1.b on this kit.
filler_placement $setting(FILL_CELLS)
global_connect
check_placement -verbose

write_db $flow_out/5_1_grt.odb
