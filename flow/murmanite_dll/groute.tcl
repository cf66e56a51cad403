# ============================================================================
# groute.tcl  Top global route and first repair
# ============================================================================

source $::env(FLOW_DIR)/murmanite_dll/setup.tcl
source $::env(FLOW_DIR)/common/backend.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/murmanite_dll/clock.tcl
source $::env(FLOW_DIR)/murmanite_dll/repair.tcl

set ::clock_tree_built 1
set partition_views [lindex [partition_timing_views] 0]
open_stage_corners cts {ss ff} $partition_views
apply_routing_layers $signal_layers $clock_layers $layer_adjustments

# The router takes its clock nets from the timer, so the clocks are known
# before it runs. The full SDC follows once the parasitics are in.
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name hclk     -period 4000.0 [get_ports hclk]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

file delete $report_dir/groute_congestion.rpt
set start [clock seconds]
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $report_dir/groute_congestion.rpt
puts "global route: [expr {[clock seconds] - $start}] s"

set overflow [congestion_markers $report_dir/groute_congestion.rpt]
puts "global route: $overflow congested edges"
report_macro_column_tracks groute {M2 M4 M6}

# The SDC is read once the parasitics are in, because its port budgets take
# their reference register from the arrivals it sees.
apply_estimate_rc
estimate_parasitics -global_routing
apply_timing_context $::env(SDC)
apply_estimate_rc
set_propagated_clock [all_clocks]
report_timing_state groute
report_worst_slack -min -digits 1 > $report_dir/groute_hold.txt
report_checks -path_delay min -group_path_count 1 -format end >> $report_dir/groute_hold.txt
report_corner_slack groute

# Repair and detailed routing on an overflowing guide only spread the
# shorts, so the run stops here, with the guides kept for inspection.
save_stage groute
if {$overflow > 0} {
  error "global route left $overflow congested edges, detailed route not started"
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The forwarded clocks' data are left out, because with both corners loaded
# their generated clocks mix the corners' latencies.
set_false_path -to [get_ports tx_data_*]
partition_hold_clock

set start [clock seconds]
# repair_design skips nets that the case analysis or a tied input holds
# constant, while sign-off still judges their slew (scan_mode reached its
# gates at 1.6 ns in R13). The scan inputs are freed while it runs, and
# the drivers still over the upsize limit are upsized after it.
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
repair_design -max_wire_length $repair_max_wire_length \
  -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
set_max_transition $upsize_slew_limit [current_design]
eco_upsize_slew_drivers
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin
puts "global route repair: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
report_timing_state groute_repair_incremental
save_stage route_global
