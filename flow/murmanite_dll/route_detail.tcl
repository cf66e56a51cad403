# ============================================================================
# route_detail.tcl  Top shift-mode hold repair and detailed route
# ============================================================================

source $::env(FLOW_DIR)/murmanite_dll/setup.tcl
source $::env(FLOW_DIR)/common/backend.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/murmanite_dll/clock.tcl
source $::env(FLOW_DIR)/murmanite_dll/repair.tcl

set ::clock_tree_built 1
set partition_views [lindex [partition_timing_views] 0]
open_stage_corners $::env(ROUTE_FROM) {ss ff} $partition_views

apply_routing_layers $signal_layers $clock_layers $layer_adjustments

# After an ECO the extracted parasitics of the routed database stand for
# the nets that kept their wiring. Nets added since carry none yet, which
# makes their data earlier and the hold repair cautious. After global
# route the block is routed globally once more for its parasitics, since
# the placement estimate missed up to 40 ps of clock skew there.
if {[info exists ::env(SPEF)]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  global_route -congestion_iterations 50 -allow_congestion
  apply_estimate_rc
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------

# The functional session holds scan_in and scan_mode constant, so paths from
# the scan inputs to the partitions' scan pins are timed only here.
set stage $::env(ROUTE_TO)
apply_timing_context $::env(SDC_SHIFT)
apply_estimate_rc
set_propagated_clock [all_clocks]
partition_hold_clock
report_timing_state ${stage}_shift
report_corner_slack ${stage}_shift

# Hold is repaired here only on paths that shift mode alone times. A hold
# buffer from a functional input port or to a functional output port also
# lengthens its functional setup path, which this session does not see
# (R22 lost 258 ps that way).
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_in* [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
set_false_path -hold -from $functional_inputs
set_false_path -hold -to   $functional_outputs
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

eco_strip_wires
file delete $report_dir/${stage}_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $report_dir/${stage}_congestion.rpt
set overflow [congestion_markers $report_dir/${stage}_congestion.rpt]
puts "$stage: global route left $overflow congested edges"
report_macro_column_tracks ${stage}_groute {M2 M4 M6}

estimate_parasitics -global_routing
report_timing_state ${stage}_groute
report_corner_slack ${stage}_groute
report_worst_slack -min -digits 1 > $report_dir/${stage}_groute_hold.txt
report_checks -path_delay min -group_path_count 1 -format end >> $report_dir/${stage}_groute_hold.txt

# Detailed routing on an overflowing guide only spreads the shorts, so the
# run stops here, with the guides kept in the saved stage for inspection.
if {$overflow > 0} {
  save_stage ${stage}_groute
  error "global route left $overflow congested edges, detailed route not started"
}

check_antennas -report_file $report_dir/${stage}_antenna_global.txt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -jumper_only -iterations 5
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router needs about 23 GB and 40 minutes here, so it alone runs on
# fourteen threads, a count as fixed as the other stages' eight.
set_thread_count 14
eco_route $report_dir $stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
save_stage $stage
