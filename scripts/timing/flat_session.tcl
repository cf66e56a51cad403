# ============================================================================
# flat_session.tcl  Flat hierarchy in OpenSTA, one corner
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set corner      $::env(CORNER)
set mode        $::env(MODE)
set clock_model $::env(CLOCKS)
set out_dir     $::env(OUT_DIR)
set pairs       {0 1 2 3}
file mkdir $out_dir

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The partition's timing model is not read, so that lane_pair links to its
# own netlist.
suppress_msg 1212
foreach lib [concat [stdcell_libs $corner] [macro_libs]] {
  read_liberty $lib
}

read_verilog [require_file $::env(LANE_NETLIST)]
read_verilog [require_file $::env(TOP_NETLIST)]
link_design murmanite_dll

foreach pair $pairs {
  if {[llength [get_cells -quiet u_pair$pair/*]] == 0} {
    error "u_pair$pair did not link to the lane_pair netlist"
  }
}
set cell_count [llength [get_cells -hierarchical *]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# OpenSTA joins a net that crosses into a partition only when the top's SPEF
# is read ahead of the partition's, so the top always goes first. Each file
# is read once, since a second read adds its capacitance again.
read_spef [require_file $::env(TOP_SPEF)]
foreach pair $pairs {
  read_spef -path u_pair$pair [require_file $::env(LANE_SPEF)]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean register arrival once the tree is in.
if {$clock_model eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc [require_file $::env(SDC)]
if {$clock_model eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The top's SDC sees each partition through its timing model, so the lane
# crossings bounded in the partition's constraints are restated here on the
# top's lane clocks. Both modes share them. The lane clocks run 300 ppm fast
# and share no period with core_clk, which OpenSTA warns of at every search.
suppress_msg 1010
foreach lane {0 1 2 3 4 5 6 7} {
  set_max_delay -ignore_clock_latency -from [get_clocks rxclk_$lane] -to [get_clocks core_clk] 800.0
  set_false_path -hold -from [get_clocks rxclk_$lane] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxclk_$lane] 800.0
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxclk_$lane]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
foreach master $macro_masters {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
  }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A SPEF read under the wrong path or for another netlist leaves most drivers
# bare, so more than 1% unannotated stops the session.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation gave no count"
}
puts [format "session: %s %s, %d cells, %d unannotated drivers, clocks %s" \
  $mode $corner $cell_count $unannotated $clock_model]
if {$unannotated > 0.01 * $cell_count} {
  error "$unannotated drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Lane measurements
# ----------------------------------------------------------------------------

# Late arrival of the active edge at each register clock pin of a clock,
# counted from the same edge at the origin pin when one is given. SRAM clock
# pins are left out, because their branch runs one buffer stage early by
# design to cover the macros' hold.
proc clock_arrivals {clock {pattern *} {origin {}}} {
  global macro_masters
  set arrivals {}
  foreach {option property} {-rise_clock arrival_max_rise -fall_clock arrival_max_fall} {
    set offset [expr {$origin eq {} ? 0.0 : [get_property $origin $property]}]
    foreach pin [all_registers $option $clock -clock_pins -edge_triggered] {
      set master [get_property [$pin instance] ref_name]
      if {$master ni $macro_masters && [string match $pattern [get_full_name $pin]]} {
        lappend arrivals [expr {[get_property $pin $property] - $offset}]
      }
    }
  }
  return $arrivals
}

proc port_pin {name} {
  return [sta::get_port_pin [get_ports $name]]
}

# Worst setup and hold slack from a lane's receive pins
proc receive_margins {lane} {
  set margins {}
  foreach side {max min} {
    set ends [find_timing_paths -from [get_ports rx_data_${lane}*] -path_delay $side]
    if {[llength $ends] == 0} {
      error "no timed path from rx_data_$lane"
    }
    lappend margins [get_property [lindex $ends 0] slack]
  }
  return $margins
}

# Data after and before the forwarded clock at a lane's pins. The SDC sets a
# window of this width on the same core_clk edge, so with the uncertainty
# taken off txclk the window less each worst slack is the pin skew.
set transmit_window 60.0

proc transmit_skews {lane} {
  global transmit_window
  set_clock_uncertainty -setup 0.0 [get_clocks txclk_$lane]
  set_clock_uncertainty -hold  0.0 [get_clocks txclk_$lane]
  set skews {}
  foreach side {max min} {
    set ends [find_timing_paths -to [get_ports tx_data_${lane}*] -path_delay $side]
    if {[llength $ends] == 0} {
      error "no timed path to tx_data_$lane"
    }
    lappend skews [expr {$transmit_window - [get_property [lindex $ends 0] slack]}]
  }
  return $skews
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
