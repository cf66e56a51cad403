# ============================================================================
# eco_ports.tcl  Top port registers' clocks and input-port paths, on the
#                ECO's routed database
# ============================================================================

# Two threshold-swap steps on the routed database, each with twins that
# share footprint and pins, so that the routed wiring stands and nothing is
# routed again.
#
# Port register clocks. The sign-off clock check holds every register that
# a port reaches within 50 ps of the mean core_clk arrival. R39 missed it on
# 3 of 1,545 (53.6 ps, u_tx_ingress/i_credits_reach[14]), all in the
# transmit ingress behind the late branch of the register tree
# (clkbuf_3_2_1 and clkbuf_5_8_0, 49 and 60 ps a stage at SS). The clock
# buffers that drive late port registers take their SLVT twin, from the
# leaf upwards.
#
# Input-port paths. The port budgets of core_clk count from the mean clock arrival at the
# registers that the timer sees (at_mean_arrival). In the top's own session
# those are the top's registers; in flat timing of the routed hierarchy the
# partitions' registers count too, and they are clocked later, through the
# partition's own tree. Flat timing therefore launches every core_clk input
# later than the top's repair assumed: R39's flat timing at SS read -0.5 ps
# on tl_tx_data[26] to u_tx_ingress/i_credits[3], where the top's final
# report read +7.7 ps as its worst setup. This stage estimates the flat
# reference and gives the cells on input-port paths that miss it their SLVT
# twin. This runs after the clock swaps, which move some capture clocks
# earlier.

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
# This session reads port register arrivals about 3 ps further from the
# mean than the sign-off check (R39: 56.5 against 53.6 ps), so their limit
# is 45 ps against the check's 50.
set port_margin      5.0
set hold_margin      5.0
set path_count       400
set swap_rounds      6
set port_skew_limit  45.0
set clock_hold_floor 4.0
set clock_setup_floor 3.0

# ----------------------------------------------------------------------------
# Port register clocks
# ----------------------------------------------------------------------------

# Registers that a port reaches through combinational cells, walked on the
# database: forward from the inputs to a D pin, backward from the outputs.
# The clocks, lane data and scan ports are left out.
proc port_registers {} {
  set block   [ord::get_db_block]
  set found   [dict create]
  set seen    [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [regexp {^(core_clk|hclk|rxclk_|txclk_|scan_|rx_data_|tx_data_)} [$bterm getName]]} {
      continue
    }
    switch [$bterm getIoType] {
      INPUT  { lappend pending [list forward $net] }
      OUTPUT { lappend pending [list backward $net] }
    }
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] direction net
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $direction,[$net getName]]} {
      continue
    }
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set register [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {$register} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list forward [$output getNet]]
          }
        }
      } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
        if {$register} {
          dict set found [$inst getName] 1
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend pending [list backward [$input getNet]]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The buffer that drives an instance's input pin, or NULL.
proc driving_buffer {inst pin_name} {
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [cell_class [[[$iterm getInst] getMaster] getName]] eq "buffer"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The nearest buffer up the tree from a register that is not yet SLVT,
# below the shared trunk (core_clk_* buffers), or NULL.
proc clock_swap_candidate {inst} {
  set buffer [driving_buffer $inst CLK]
  while {$buffer ne "NULL" && ![string match core_clk* [$buffer getName]]} {
    if {![string match *_ASAP7_75t_SL [[$buffer getMaster] getName]]} {
      return $buffer
    }
    set buffer [driving_buffer $buffer A]
  }
  return NULL
}

proc swap_clock_buffer {buffer master_name} {
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  $buffer setDoNotTouch $held
}

# Register pins of the tree's sinks below one buffer.
proc buffer_sink_registers {buffer} {
  set sinks {}
  set pending [list $buffer]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$current findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cell_class [[$inst getMaster] getName]] eq "buffer"} {
        lappend pending $inst
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

set block      [ord::get_db_block]
set tree_pins  [dict get [clock_branches] registers]
set port_insts {}
foreach name [port_registers] {
  set inst   [$block findInst $name]
  set buffer [driving_buffer $inst CLK]
  if {$buffer ne "NULL" && [string match *core_clk* [$buffer getName]]} {
    lappend port_insts $inst
  }
}

# Late port registers by the arrival at SS against the mean of every
# register of the tree, as the check measures them.
proc late_port_registers {port_insts tree_pins limit} {
  set reference [mean [clock_arrivals $tree_pins ss]]
  set late {}
  set worst 0.0
  foreach inst $port_insts {
    set offset [expr {[lindex [clock_arrivals [list [sta_pin [$inst findITerm CLK]]] ss] 0] - $reference}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $limit} {
      lappend late [list $inst $offset]
    }
  }
  return [list $late $worst]
}

set clock_swaps [dict create]
lassign [late_port_registers $port_insts $tree_pins $port_skew_limit] late worst
puts [format "eco_ports: %d port registers of core_clk, %d beyond %.1f ps of the mean, worst %.1f ps" \
  [llength $port_insts] [llength $late] $port_skew_limit $worst]
# Each round takes the candidates of every late register before any swap,
# so that registers on one leaf swap that leaf and not its parents too.
for {set round 0} {$round < $swap_rounds && [llength $late] > 0} {incr round} {
  set candidates [dict create]
  foreach entry $late {
    lassign $entry inst offset
    if {$offset < 0} {
      puts "eco_ports: [$inst getName] is [format %.1f $offset] ps early, which no swap mends"
      continue
    }
    set buffer [clock_swap_candidate $inst]
    if {$buffer ne "NULL" && ![dict exists $clock_swaps [$buffer getName]]} {
      dict set candidates [$buffer getName] $buffer
    }
  }
  set count 0
  dict for {name buffer} $candidates {
    set master_name [[$buffer getMaster] getName]
    dict set clock_swaps $name $master_name
    swap_clock_buffer $buffer [regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL}]
    incr count
  }
  lassign [late_port_registers $port_insts $tree_pins $port_skew_limit] late worst
  puts [format "eco_ports clock round %d: %d buffers swapped, %d port registers beyond %.1f ps, worst %.1f ps" \
    $round $count [llength $late] $port_skew_limit $worst]
  if {$count == 0} {
    break
  }
}

# A swapped buffer whose registers now miss hold at FF from their outputs
# by more than the floor, or setup at SS into their data pins, goes back.
set restored 0
dict for {name original} $clock_swaps {
  set buffer [$block findInst $name]
  set keep 1
  foreach inst [buffer_sink_registers $buffer] {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set property slack_min
        set floor    $clock_hold_floor
      } elseif {$pin_name eq "D"} {
        set property slack_max
        set floor    $clock_setup_floor
      } else {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [sta_pin $iterm] $property]
      if {$slack ne "" && $slack ne "INF" && $slack < $floor} {
        set keep 0
        break
      }
    }
    if {!$keep} {
      break
    }
  }
  if {!$keep} {
    swap_clock_buffer $buffer $original
    dict unset clock_swaps $name
    incr restored
  }
}
lassign [late_port_registers $port_insts $tree_pins $port_skew_limit] late worst
puts [format "eco_ports: %d clock buffers on SLVT, %d restored, %d port registers beyond %.1f ps, worst %.1f ps" \
  [dict size $clock_swaps] $restored [llength $late] $port_skew_limit $worst]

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
dict for {name original} [dict merge $clock_swaps $swapped] {
  puts $channel [format "%-60s %-28s %s" $name $original \
    [[[[ord::get_db_block] findInst $name] getMaster] getName]]
}
close $channel

report_timing_state eco_ports
report_corner_slack eco_ports
report_cell_mix eco_ports
save_stage eco_ports
