# ============================================================================
# place.tcl  Top placement with timing repair at SS
# ============================================================================

source $::env(FLOW_DIR)/murmanite_dll/setup.tcl
open_stage pdn
apply_timing_context $::env(SDC)
apply_routing_layers $signal_layers $clock_layers $layer_adjustments

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The lane buffers placed at the floorplan, and their nets on both sides,
# must keep their cell and place, so they are marked before buffers are
# removed and the other ports get theirs. buffer_ports skips inputs under
# case analysis, so the scan ports are freed while it runs.
set lane_buffers [get_cells lane_buffer_*]
set lane_nets    [get_nets -of_objects [get_pins -of_objects $lane_buffers -filter "direction != internal"]]
set_dont_touch $lane_buffers
set_dont_touch $lane_nets
puts "lane buffers: [llength $lane_buffers] held with [llength $lane_nets] nets"

set scan_ports [get_ports {scan_en scan_mode scan_in*}]
remove_buffers
unset_case_analysis $scan_ports
buffer_ports -inputs -outputs
set_case_analysis 0 $scan_ports

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_timing_state global_place
report_macro_column_tracks global_place {M2 M4 M6}

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

repair_design
buffer_constant_nets BUFx4_ASAP7_75t_R 24
detailed_placement
estimate_parasitics -placement
report_timing_state repair_design

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# The first pass stops at its effort limit with the framer's take decision
# still failing. A second pass with margin, after legalization, sizes and
# swaps those cells further.
repair_timing -setup -setup_margin $second_setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Cells added by repair have no supply pins connected until this runs. The
# lane buffers, connected at the power grid stage, are skipped for their
# dont_touch mark, and that warning is silenced.
suppress_message ODB 383
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_timing_state place
check_setup -verbose > $report_dir/place_check_setup.txt
report_cell_mix place
set excluded 0.0
foreach inst [instances_of lane_pair] {
  set box [$inst getBBox]
  set excluded [expr {$excluded + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set excluded [expr {$excluded + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
}
report_utilization place $excluded
report_macro_column_tracks place {M2 M4 M6}
save_stage place
