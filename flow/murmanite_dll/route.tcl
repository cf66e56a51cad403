# ============================================================================
# route.tcl  Top repair on a fresh global route
# ============================================================================

source $::env(FLOW_DIR)/murmanite_dll/setup.tcl
source $::env(FLOW_DIR)/common/backend.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/murmanite_dll/clock.tcl
source $::env(FLOW_DIR)/murmanite_dll/repair.tcl

set ::clock_tree_built 1
set partition_views [lindex [partition_timing_views] 0]
open_stage_corners route_global {ss ff} $partition_views
apply_routing_layers $signal_layers $clock_layers $layer_adjustments

# As in the first global route, the clocks are known to the router before
# it runs, and the full SDC follows once the parasitics are in.
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name hclk     -period 4000.0 [get_ports hclk]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair on a fresh global route
# ----------------------------------------------------------------------------

# The resizer updates its estimate net by net as it works. After R18's
# repair it read +3.8 ps of setup at SS, where a fresh global route of the
# same netlist read -88.0 ps (R29), so the block is routed again and
# repaired once more on that estimate.
set start [clock seconds]
global_route -congestion_iterations 50 -allow_congestion
apply_estimate_rc
estimate_parasitics -global_routing
apply_timing_context $::env(SDC)
apply_estimate_rc
set_propagated_clock [all_clocks]
set_false_path -to [get_ports tx_data_*]
partition_hold_clock
report_timing_state groute_fresh
report_corner_slack groute_fresh
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin
puts "fresh global route repair: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose

report_timing_state groute_repair
report_corner_slack groute_repair
report_checks -path_delay min -corner ff -to [get_pins u_pair*/*] -format full_clock_expanded \
  > $report_dir/groute_repair_partition_hold.txt
connect_supplies
save_stage route_repair
