# ============================================================================
# eco_route.tcl  Top shift-mode hold buffers and ECO routing
# ============================================================================

source $::env(FLOW_DIR)/murmanite_dll/setup.tcl
source $::env(FLOW_DIR)/common/backend.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/murmanite_dll/clock.tcl
source $::env(FLOW_DIR)/murmanite_dll/repair.tcl
source $::env(FLOW_DIR)/murmanite_dll/strip_feed.tcl

set ::clock_tree_built 1
set partition_views [lindex [partition_timing_views] 0]
open_stage_corners eco_repair {ss ff} $partition_views
apply_routing_layers $signal_layers $clock_layers $layer_adjustments

# Nets that kept their wires carry the routed database's extraction, and
# the nets split by hold buffers the placement estimate.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco.spef
}

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------

# Only paths that shift mode alone times are repaired, as in route_detail.tcl.
apply_timing_context $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
partition_hold_clock
report_timing_state eco_shift
report_corner_slack eco_shift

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
hold_buffers_in_place $shift_hold_margin
report_corner_slack eco_shift_repair

# ----------------------------------------------------------------------------
# Strip feed
# ----------------------------------------------------------------------------

# A database whose grid was built before the strip feed gets it here, and
# the detailed router below moves the signal wires that the new bars and
# stacks meet. A database that has it is left as it is.
set bars [strip_feed_bars]
if {$bars == 0} {
  puts "eco: strip feed added, [strip_feed] stacks"
} else {
  puts "eco: strip feed present, $bars bars"
}

# ----------------------------------------------------------------------------
# Routing of the split nets
# ----------------------------------------------------------------------------

# Global route plans every net again, and the detailed router keeps the
# wires that are still in the database and routes the nets without any.
# This step has not run on the top.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
puts "eco route: $unrouted nets without wires"

# Cells named by an earlier attempt's DRT-1231 lose the wires of their nets
set pin_file $build_dir/eco_route_pins.txt
set cleared {}
if {[file exists $pin_file]} {
  set block [ord::get_db_block]
  set channel [open $pin_file r]
  set pins [lsort -unique [split [string trim [read $channel]] "\n"]]
  close $channel
  foreach pin $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco route: no cell $inst_name for a pin without access point"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  puts "eco route: wires removed from [llength [lsort -unique $cleared]] nets on [llength $pins] pins without access point"
}

global_route -congestion_iterations 50 -allow_congestion

# The detailed router can stop with DRT-1231 on a pin of a net that the
# ECO did not touch, once it rips that net up near a changed cell (R39: a
# scan enable pin). A second route in the same session then stayed at 176
# violations over all its passes, so the session ends instead. The pins,
# which the router names only in its log, are kept for the next session,
# which removes the wires of every net on those cells before it routes.
set route_log $build_dir/eco_route.log
# The router alone runs on fourteen threads, as in route_detail.tcl.
set_thread_count 14
if {[catch {eco_route $report_dir eco} message]} {
  if {$message ne "DRT-1231"} {
    error $message
  }
  set channel [open $route_log r]
  set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not} [read $channel]]]
  close $channel
  if {[llength $pins] == 0} {
    error "eco route: DRT-1231 without a pin in $route_log"
  }
  set channel [open $pin_file a]
  foreach line $pins {
    regexp {Pin (\S+) does not} $line -> pin
    puts $channel $pin
  }
  close $channel
  error "eco route: [llength $pins] pins without access point, written to $pin_file for the next attempt"
}
if {[drt::detailed_route_num_drvs] > 0} {
  error "eco route: [drt::detailed_route_num_drvs] DRC violations left, stage not saved"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
save_stage eco
