# ============================================================================
# parasitic_correlation.tcl  Worst paths and nets of one parasitic source
# ============================================================================

source $::env(FLOW_DIR)/murmanite_dll/setup.tcl
source $::env(FLOW_DIR)/common/backend.tcl
source $::env(FLOW_DIR)/murmanite_dll/clock.tcl

set source_kind $::env(CORRELATION_SOURCE)
set database    $::env(CORRELATION_ODB)
set out_dir     $::env(OUT_DIR)
set path_count  200
set slew_limit  320
file mkdir $out_dir

if {$source_kind ni {extracted estimated}} {
  error "CORRELATION_SOURCE must be extracted or estimated, not $source_kind"
}
if {![file readable $database]} {
  error "missing input $database"
}

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------

# The extracted run loads SS alone, because reading the SPEF takes about
# ten minutes a corner.
set corners [expr {$source_kind eq "extracted" ? {ss} : {ss ff}}]
set ::clock_tree_built 1
set partition_views [lindex [partition_timing_views] 0]
set build_dir [file dirname $database]
open_stage_corners [file rootname [file tail $database]] $corners $partition_views
apply_routing_layers $signal_layers $clock_layers $layer_adjustments

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The estimate is made as route.tcl makes it: clocks known to the router,
# global route, then the kit's layer RC with the clock wire on M5.
if {$source_kind eq "extracted"} {
  set spef $::env(CORRELATION_SPEF)
  if {![file readable $spef]} {
    error "missing input $spef"
  }
  read_spef -corner ss $spef
} else {
  create_clock -name core_clk -period 1000.0 [get_ports core_clk]
  create_clock -name hclk     -period 4000.0 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set start [clock seconds]
  global_route -congestion_iterations 50 -allow_congestion
  puts "correlation: global route [expr {[clock seconds] - $start}] s"
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing -spef_file $out_dir/estimated.spef
}

apply_timing_context $::env(SDC)
set_propagated_clock [all_clocks]

# With both corners loaded the forwarded clocks mix their latencies, so the
# lane data stay out, as in repair.
set_false_path -to [get_ports tx_data_*]
set_false_path -from [get_ports rx_data_*]
puts [format "correlation %s: setup %.1f ps, hold %.1f ps" $source_kind \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Setup paths at SS
# ----------------------------------------------------------------------------

set fields {slew cap input_pins fanout}
set report $out_dir/setup_paths_$source_kind.txt
file delete $report

# The extracted run picks the paths. The estimated run times the same
# start, pins and end, so that both list the same nets.
if {$source_kind eq "extracted"} {
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set channel [open $out_dir/setup_path_list.txt w]
  foreach path_end $ends {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    puts $channel $pins
  }
  close $channel
  report_checks -path_delay max -corner ss -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack -fields $fields -digits 2 > $report
} else {
  set channel [open $out_dir/setup_path_list.txt r]
  set missing 0
  foreach line [split [string trim [read $channel]] "\n"] {
    set through {}
    foreach name [lrange $line 0 end-1] {
      set pin [get_pins -quiet $name]
      lappend through -through [expr {[llength $pin] ? $pin : [get_ports $name]}]
    }
    set last [get_pins -quiet [lindex $line end]]
    if {[llength $last] == 0} {
      set last [get_ports [lindex $line end]]
    }
    if {[catch {report_checks -path_delay max -corner ss {*}$through -to $last \
                  -fields $fields -digits 2 >> $report} message]} {
      puts "correlation: path to [lindex $line end] not timed: $message"
      incr missing
    }
  }
  close $channel
  puts "correlation: $missing paths not found in the estimate"
}

# ----------------------------------------------------------------------------
# Slew at SS
# ----------------------------------------------------------------------------

set_max_transition $slew_limit [current_design]
if {$source_kind eq "extracted"} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner ss
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set channel [open $out_dir/slew_pin_list.txt w]
  puts $channel [join $pins "\n"]
  close $channel
} else {
  set channel [open $out_dir/slew_pin_list.txt r]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
}

# The slew property holds the worst over both corners, which is SS here.
set channel [open $out_dir/slew_pins_$source_kind.txt w]
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts $channel "$name missing"
    continue
  }
  puts $channel [format "%s %.2f %s" $name [get_property $pin slew_max] \
    [get_full_name [get_nets -of_objects $pin]]]
}
close $channel
puts "correlation: [llength $pins] slew pins"

# ----------------------------------------------------------------------------
# Wire length by layer
# ----------------------------------------------------------------------------

# The report of this release prints no net names, so the net of every
# driving pin on the paths is listed here.
set nets {}
set channel [open $out_dir/setup_path_list.txt r]
set pin_nets [open $out_dir/pin_nets_$source_kind.txt w]
foreach line [split [string trim [read $channel]] "\n"] {
  foreach name $line {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    puts $pin_nets "$name $net"
    lappend nets $net
  }
}
close $pin_nets
close $channel
set channel [open $out_dir/slew_pins_$source_kind.txt r]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3} {
    lappend nets [lindex $line 2]
  }
}
close $channel
set nets [lsort -unique $nets]
set length_option [expr {$source_kind eq "extracted" ? "-detailed_route" : "-global_route"}]
report_wire_length -net [get_nets $nets] $length_option -verbose -file $out_dir/wire_length_$source_kind.csv
puts "correlation: [llength $nets] nets measured"

# ----------------------------------------------------------------------------
# Hold at FF into the partitions
# ----------------------------------------------------------------------------

# Clock arrival at each partition pin and the worst hold paths into the
# partitions, to tell clock arrival from missing repair.
if {$source_kind eq "estimated"} {
  set channel [open $out_dir/partition_clock_$source_kind.txt w]
  foreach pair {0 1 2 3} {
    set pin [get_pins u_pair$pair/core_clk]
    puts $channel [format "u_pair%d/core_clk ss_late %.2f ff_early %.2f" $pair \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $channel

  set ends [find_timing_paths -path_delay min -corner ff -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack -to [get_pins u_pair*/*]]
  report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
    -to [get_pins u_pair*/*] -format full_clock_expanded -digits 2 > $out_dir/hold_partition_$source_kind.txt
  puts "correlation: [llength $ends] hold paths into the partitions reported"
}
