# ============================================================================
# eco.tcl  Top threshold swaps and hold buffers, routed database
# ============================================================================

# Cells on the setup paths that miss at SS, and the drivers of pins over the
# slew limit, take the SLVT twin of their cell. The twins share footprint
# and pins, so the routed wiring stands unchanged and the extracted
# parasitics stay valid. The first ECO of this level (R20) inserted cells
# and routed the block anew, which moved the clock nets and ended worse
# than the routed database. The cells that this stage adds (taps, load
# buffers on slow nets, clock delays and hold buffers) are legalized with
# every other cell held, and only the nets that they split are routed again
# (eco_route.tcl).

source $::env(FLOW_DIR)/murmanite_dll/setup.tcl
source $::env(FLOW_DIR)/common/backend.tcl
source $::env(FLOW_DIR)/murmanite_dll/clock.tcl
source $::env(FLOW_DIR)/murmanite_dll/repair.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/murmanite_dll/eco_checks.tcl

# Extraction rewrites the routed wires of its session in its own order, and
# a database saved after it keeps that form: in R23 it held one wire
# segment in eight, and the GDS failed DRC. It therefore runs in a session
# of its own, and this one reads its SPEF.
exec env EXTRACT_STAGE=route SPEF_OUT=$build_dir/eco.spef \
  openroad -no_init -exit $::env(FLOW_DIR)/murmanite_dll/extract.tcl >& $build_dir/eco_extract.log

set ::clock_tree_built 1
set partition_views [lindex [partition_timing_views] 0]
open_stage_corners route {ss ff} $partition_views
apply_routing_layers $signal_layers $clock_layers $layer_adjustments

# The placement estimate is set first, so that the nets the hold buffers
# create are estimated, not counted as wires of no length (R20).
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco.spef
}

# The SDC is read once the parasitics are in, because its port budgets take
# their reference register from the arrivals it sees.
apply_timing_context $::env(SDC)
set_propagated_clock [all_clocks]

# With both corners loaded the forwarded clocks mix their latencies, so the
# lane data stay out, as in repair at global route. Sign-off times them
# one corner at a time.
set_false_path -to [get_ports tx_data_*]
set_false_path -from [get_ports rx_data_*]
report_timing_state eco_extracted
report_corner_slack eco_extracted

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# A database from before the floorplan filled the tap gaps gets its taps
# here. They have supply pins only, so no wire changes.
fill_tap_gaps $tap_master $tap_distance

# ----------------------------------------------------------------------------
# Swap candidates
# ----------------------------------------------------------------------------

# Margins in ps. Hold at FF must keep its own margin through each swap.
set setup_margin      10
set hold_margin       5
set setup_slack_floor 40
set slew_limit        300
set path_count        400
set swap_rounds       6

# Registers, clock gates, ties and the tree's own buffers keep their cells.
proc fast_twin {inst} {
  set master_name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin_name]} {
    return NULL
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} $master_name] || [$inst isDoNotTouch]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin_name]
}

proc swap_inst {name swapped_name} {
  upvar $swapped_name swapped
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [dict exists $swapped $name]} {
    return 0
  }
  set twin [fast_twin $inst]
  if {$twin eq "NULL"} {
    return 0
  }
  dict set swapped $name [[$inst getMaster] getName]
  $inst swapMaster $twin
  return 1
}

# Slacks are read for every candidate before any swap, because a swap
# leaves the timer's paths stale.
proc slow_candidate {name setup_floor slowed} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [dict exists $slowed $name] || [$inst isDoNotTouch]} {
    return 0
  }
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DHL|DLL|ICG|TIE)} $master_name] || ![regexp {_ASAP7_75t_(L|SL)$} $master_name]} {
    return 0
  }
  foreach pin [get_pins -quiet $name/*] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $setup_floor} {
      return 0
    }
  }
  return 1
}

# Instances driving each path, gathered before any swap.
proc ends_insts {ends} {
  set names {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $names]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

set swapped [dict create]
set ss_scene [sta::find_scene ss]
for {set round 0} {$round < $swap_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set count 0
  foreach name [ends_insts $ends] {
    incr count [swap_inst $name swapped]
  }
  set worst [sta::time_sta_ui [sta::worst_slack_scene $ss_scene max]]
  puts [format "eco round %d: %d endpoints under the margin, %d cells swapped, SS setup %.1f ps" \
    $round [llength $ends] $count $worst]
  if {$count == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Transmit lane buffers
# ----------------------------------------------------------------------------

# The partition view lumps the clock tree and the launch into one arc per
# pin, so sign-off derates the data arc late and the txclk arc early with
# no common path to credit. R31 then read each tx_data pin 36 to 40 ps
# after its txclk at SS, against 30 ps once the setup uncertainty is
# taken. The tx_data buffers take the SLVT twin of the txclk buffers'
# cell, which moves the data about 14 ps earlier at SS and 5 ps at FF and
# leaves about 8 ps each side of the window at SS (single-corner sessions
# on R31's extraction). The twin shares footprint and pins.
set lane_data_master BUFx4_ASAP7_75t_SL
set lane_data_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match lane_buffer_tx_data_* [$inst getName]]} {
    lift_dont_touch [list $inst] {
      $inst swapMaster [[ord::get_db] findMaster $lane_data_master]
    }
    incr lane_data_swaps
  }
}
puts "eco: $lane_data_swaps tx_data lane buffers on $lane_data_master"

# ----------------------------------------------------------------------------
# Scan-out port buffers
# ----------------------------------------------------------------------------

# Sign-off found scan_out[1] driven straight from its gate in R31.
set before [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match scan_out_buffer_* [$inst getName]] ? [$inst getName] : [continue]}
}]
eco_scan_port_buffers BUFx4f_ASAP7_75t_R
set added_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_out_buffer_* [$inst getName]] && [$inst getName] ni $before} {
    lappend added_cells [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Capture clocks
# ----------------------------------------------------------------------------

# A setup miss that no swap mends ends on a register whose clock arrives
# early (in R31, u_tx_ingress's i_shape_err sits 70 ps before the port
# registers' mean, behind a leaf of two registers). Its clock pin takes a
# delay buffer of its own when the paths that it launches have room for
# the delay. Hold at its data pin is then repaired below.
set clock_delay_master BUFx2_ASAP7_75t_R
set clock_delay_limit  3
for {set round 0} {$round < $clock_delay_limit} {incr round} {
  # Each end is read before any other query, which would leave its path stale.
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count $path_count \
                      -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend misses [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }

  set delayed 0
  foreach {end_name end_slack} $misses {
    set register [get_cells -of_objects [sta::find_pin $end_name]]
    set clock_pin ""
    set launch_slack 1e9
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set clock_pin $pin
      } elseif {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} {
          set launch_slack [expr {min($launch_slack, $slack)}]
        }
      }
    }
    if {$clock_pin eq ""} {
      continue
    }
    set needed [expr {$setup_margin - $end_slack}]
    if {$launch_slack - $needed < $setup_margin} {
      puts "eco: [get_full_name $register] launches with [format %.1f $launch_slack] ps, no clock delay"
      continue
    }

    set block  [ord::get_db_block]
    # The pin is taken from the timer's object, since a register name that
    # the timer escapes is not found by name in the database (R43).
    set iterm  [sta::sta_to_db_pin $clock_pin]
    set net    [$iterm getNet]
    set name   clock_delay_[llength $added_cells]
    lift_dont_touch [list $net [$iterm getInst]] {
      lassign [iterm_location $iterm] x y
      set delayed_net [clock_buffer $name $clock_delay_master $net $x $y]
      move_loads [list $iterm] $delayed_net
    }
    lappend added_cells $name
    incr delayed
  }
  set worst [sta::time_sta_ui [sta::worst_slack_scene $ss_scene max]]
  puts [format "eco clock round %d: %d clock pins delayed, SS setup %.1f ps" $round $delayed $worst]
  if {$delayed == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_swaps 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
    incr slew_swaps [swap_inst [get_full_name [get_cells -of_objects $driver]] swapped]
  }
}
puts "eco: $slew_swaps slew drivers swapped"

# A net that still misses after its driver's swap reaches a far group of
# loads over a long wire (in R31, u_tx_lcrc nets of 35 to 40 fF whose loads
# stand 50 um apart). The loads over the limit move to a buffer at their
# centroid.
set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set far_loads [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    # The report lists drivers' pins too; only loads move to the buffer.
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm ne "NULL" && [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" \
          && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict lappend far_loads [[$iterm getNet] getName] $iterm
    }
  }
}
# A tie net's far loads get a tie cell of their own instead, because a
# buffer there reads the tie's slow ramp over the long wire (R44,
# rtl_tie_lo_0: 323 to 326 ps at the buffer's input).
set far_buffer_master BUFx4f_ASAP7_75t_L
dict for {net_name iterms} $far_loads {
  set net  [[ord::get_db_block] findNet $net_name]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] load_x load_y
    set x [expr {$x + $load_x / [llength $iterms]}]
    set y [expr {$y + $load_y / [llength $iterms]}]
  }

  set tie_master ""
  foreach net_iterm [$net getITerms] {
    set driver_master [[$net_iterm getInst] getMaster]
    if {[$net_iterm getIoType] eq "OUTPUT" && [string match TIE* [$driver_master getName]]} {
      set tie_master $driver_master
    }
  }

  if {$tie_master ne ""} {
    set name slew_tie_[llength $added_cells]
    set cell [odb::dbInst_create [ord::get_db_block] $tie_master $name]
    set far_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    foreach cell_iterm [$cell getITerms] {
      if {[$cell_iterm getIoType] eq "OUTPUT"} {
        $cell_iterm connect $far_net
      }
    }
  } else {
    set name slew_buffer_[llength $added_cells]
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $far_buffer_master] $name]
    set far_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $far_net
  }
  $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $cell setPlacementStatus PLACED
  move_loads $iterms $far_net
  lappend added_cells $name
  puts "eco: [llength $iterms] loads of $net_name moved to $name"
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# A swapped cell whose pins miss hold at FF by more than the margin goes
# back to its own cell.
set restored 0
dict for {name original} $swapped {
  set inst [[ord::get_db_block] findInst $name]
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
    $inst swapMaster [[ord::get_db] findMaster $original]
    dict unset swapped $name
    incr restored
  }
}
puts "eco: [dict size $swapped] cells on SLVT, $restored restored for hold"

# Cells on hold paths that still miss at FF, the launching registers
# among them, take their RVT twin, the slowest flavour, where the setup
# slack through every pin at SS allows it.
set slowed [dict create]
set ff_scene [sta::find_scene ff]
for {set round 0} {$round < $swap_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -corner ff -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max $hold_margin]
  set candidates {}
  foreach name [ends_insts $ends] {
    if {[slow_candidate $name $setup_slack_floor $slowed]} {
      lappend candidates $name
    }
  }
  set count 0
  foreach name $candidates {
    set inst [[ord::get_db_block] findInst $name]
    set master_name [[$inst getMaster] getName]
    dict set slowed $name $master_name
    $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|SL)$} $master_name {_ASAP7_75t_R}]]
    incr count
  }
  set worst [sta::time_sta_ui [sta::worst_slack_scene $ff_scene min]]
  puts [format "eco hold round %d: %d endpoints under the margin, %d cells slowed, FF hold %.1f ps" \
    $round [llength $ends] $count $worst]
  if {$count == 0} {
    break
  }
}

# A slowed cell that has left its setup path under the margin goes back.
set restored 0
dict for {name original} $slowed {
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $setup_margin} {
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $original]
      dict unset slowed $name
      incr restored
      break
    }
  }
}
puts "eco: [dict size $slowed] cells on RVT for hold, $restored restored for setup"

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The misses left at FF end on partition pins behind registers or RVT cells
# (R21), which no swap slows, so they take hold buffers. The nets that the
# buffers split are routed in eco_route.tcl.
partition_hold_clock
hold_buffers_in_place $hold_margin $added_cells
eco_check_drivers $added_cells

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open $report_dir/eco_swaps.txt w]
dict for {name original} [dict merge $swapped $slowed] {
  puts $channel [format "%-60s %-28s %s" $name $original \
    [[[[ord::get_db_block] findInst $name] getMaster] getName]]
}
close $channel

report_timing_state eco
report_worst_slack -min -digits 1 > $report_dir/eco_hold.txt
report_checks -path_delay min -group_path_count 1 -format end >> $report_dir/eco_hold.txt
report_corner_slack eco
report_cell_mix eco
save_stage eco_repair
