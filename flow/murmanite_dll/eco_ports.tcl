# ============================================================================
# eco_ports.tcl  Top threshold swaps on input-port paths, against the flat
#                clock reference
# ============================================================================

# The port budgets of core_clk count from the mean clock arrival at the
# registers that the timer sees (at_mean_arrival). In the top's own session
# those are the top's registers; in flat timing of the routed hierarchy the
# partitions' registers count too, and they are clocked later, through the
# partition's own tree. Flat timing therefore launches every core_clk input
# later than the top's repair assumed: R39's flat timing at SS read -0.5 ps
# on tl_tx_data[26] to u_tx_ingress/i_credits[3], where the top's final
# report read +7.7 ps as its worst setup. This stage estimates the flat
# reference and gives the cells on input-port paths that miss it their SLVT
# twin. The twins share footprint and pins, so the routed wiring stands and
# nothing is routed again.

source $::env(FLOW_DIR)/murmanite_dll/setup.tcl
source $::env(FLOW_DIR)/common/backend.tcl
source $::env(FLOW_DIR)/murmanite_dll/clock.tcl

# Extraction runs in a session of its own, as in eco.tcl.
exec env EXTRACT_STAGE=eco SPEF_OUT=$build_dir/eco_ports.spef \
  openroad -no_init -exit $::env(FLOW_DIR)/murmanite_dll/extract.tcl >& $build_dir/eco_ports_extract.log

set ::clock_tree_built 1
set partition_views [lindex [partition_timing_views] 0]
open_stage_corners eco {ss ff} $partition_views
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco_ports.spef
}
apply_timing_context $::env(SDC)
set_propagated_clock [all_clocks]

# With both corners loaded the forwarded clocks mix their latencies, so the
# lane data stay out, as in eco.tcl.
set_false_path -to [get_ports tx_data_*]
set_false_path -from [get_ports rx_data_*]
report_timing_state eco_ports_extracted
report_corner_slack eco_ports_extracted

# Margins in ps: the flat slack to keep on the port paths, and hold at FF.
set port_margin 5.0
set hold_margin 5.0
set path_count  400
set swap_rounds 6

# ----------------------------------------------------------------------------
# Flat clock reference at SS
# ----------------------------------------------------------------------------

# The partitions' registers are counted from the routed partition netlist,
# every sequential cell, those of the lanes' rxclk domains included, which
# weights the later partition arrivals a little more than flat timing does
# and so errs on the strict side. Their arrival is the partition pin's
# arrival plus the partition's flat insertion (clock.tcl).
proc partition_register_count {} {
  set netlist [file dirname $::env(PARTITION_LIB)]/final.v
  set channel [open $netlist r]
  set count [regexp -all -line {^\s*(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+\s} [read $channel]]
  close $channel
  if {$count == 0} {
    error "eco_ports: no register found in $netlist"
  }
  return $count
}

set branches   [clock_branches]
set registers  [clock_arrivals [dict get $branches registers] ss]
set pins       [dict get $branches pairs]
set pin_times  [clock_arrivals $pins ss]
set inside     [lindex [partition_flat_insertion ss [pin_slew $pins ss]] 1]
set per_pair   [partition_register_count]
set top_mean   [mean $registers]
set pair_mean  [expr {[mean $pin_times] + $inside}]
set pair_count [expr {$per_pair * [llength $pins]}]
set flat_mean  [expr {([llength $registers] * $top_mean + $pair_count * $pair_mean) \
                      / double([llength $registers] + $pair_count)}]
set shift      [expr {$flat_mean - $top_mean}]
puts [format "eco_ports: top registers %d at %.1f ps, partition registers %d at %.1f ps, flat reference %.1f ps, %.1f ps later" \
  [llength $registers] $top_mean $pair_count $pair_mean $flat_mean $shift]
if {$shift < 0} {
  set shift 0.0
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Registers, clock gates, ties and dont_touch cells (the tree, the lane
# buffers) keep their cells.
proc slvt_twin {inst} {
  set master_name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin_name]} {
    return NULL
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} $master_name] || [$inst isDoNotTouch]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin_name]
}

set core_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && ![string match rx_data_* $name]} {
    lappend core_inputs $port
  }
}

set swapped [dict create]
set ss_scene [sta::find_scene ss]
set limit [expr {$shift + $port_margin}]
for {set round 0} {$round < $swap_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -corner ss -from $core_inputs \
    -group_path_count $path_count -endpoint_path_count 1 -slack_max $limit]
  set count 0
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [dict exists $swapped $name]} {
        continue
      }
      set twin [slvt_twin $inst]
      if {$twin eq "NULL"} {
        continue
      }
      dict set swapped $name [[$inst getMaster] getName]
      $inst swapMaster $twin
      incr count
    }
  }
  set worst [sta::time_sta_ui [sta::worst_slack_scene $ss_scene max]]
  puts [format "eco_ports round %d: %d port paths under %.1f ps, %d cells swapped, SS setup %.1f ps" \
    $round [llength $ends] $limit $count $worst]
  if {$count == 0} {
    break
  }
}

# A swapped cell whose pins miss hold at FF by more than the margin goes
# back to its own cell.
set restored 0
dict for {name original} $swapped {
  set worst 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < $hold_margin} {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $original]
    dict unset swapped $name
    incr restored
  }
}
puts "eco_ports: [dict size $swapped] cells on SLVT, $restored restored for hold"

# The port paths left under the limit, which the stage cannot mend.
set left [find_timing_paths -path_delay max -corner ss -from $core_inputs \
  -group_path_count $path_count -endpoint_path_count 1 -slack_max $limit]
puts [format "eco_ports: %d port paths left under %.1f ps" [llength $left] $limit]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open $report_dir/eco_ports_swaps.txt w]
puts $channel [format "# flat reference %.1f ps at SS, %.1f ps after the top's, limit %.1f ps" \
  $flat_mean $shift $limit]
dict for {name original} $swapped {
  puts $channel [format "%-60s %-28s %s" $name $original \
    [[[[ord::get_db_block] findInst $name] getMaster] getName]]
}
close $channel

report_timing_state eco_ports
report_corner_slack eco_ports
report_cell_mix eco_ports
save_stage eco_ports
