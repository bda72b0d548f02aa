# Lacewing-MCTX routed repair plan

source $::env(PROJECT_ROOT)/flow/backend_common.tcl
source $::env(PROJECT_ROOT)/flow/sram_clocks.tcl

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so
# this session only plans, and the repair itself reads the database afresh.
read_db $flow_out/5_route.odb
file delete {*}[glob -nocomplain $flow_out/reports/5_2_eco_*]
read_built_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/5_route.spef

# List the nets whose wires leave a pin apart
# The router can join two subnets through two input pins of one cell, which
# its own check counts as connected and the extraction does not. Such nets
# are routed again in the repair.
if {[catch {exec python3 $project/scripts/spef_opens.py $flow_out/5_route.spef \
        --list $flow_out/5_2_eco_split_nets.txt} message]} {
    if {![file exists $flow_out/5_2_eco_split_nets.txt]} {
        error "spef_opens: $message"
    }
}
puts $message

# Read the extraction back for each corner
read_corner_spefs $flow_out/5_route.spef

# Plan the macro clock leads
# Each head keeps its master, because a new head made the router lay the
# branch again and moved its delay away from the one planned.
set setting(SRAM_TRIM_HEADS) {}
set setting(SRAM_TRIM_DELAYS) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
    sg13g2_dlygate4sd3_1}
set setting(SRAM_TRIM_MARGIN) 0.03
set plan [trim_sram_clocks $setting(SRAM_CLOCK_LEAD_MIN) $setting(SRAM_CLOCK_LEAD_MAX) \
    $flow_out/reports/5_2_eco_sram_clocks.txt]
set plan_file [open $flow_out/5_2_eco_plan.tcl w]
puts $plan_file "# Macro clock trim plan, written by flow/eco_plan.tcl"
puts $plan_file [list set sram_clock_plan $plan]
close $plan_file
