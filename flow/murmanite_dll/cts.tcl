# ============================================================================
# cts.tcl  Top clock trunk, trees, macro branch and repair
# ============================================================================

source $::env(FLOW_DIR)/murmanite_dll/setup.tcl
source $::env(FLOW_DIR)/common/backend.tcl
source $::env(FLOW_DIR)/murmanite_dll/clock.tcl

set partition_views [lindex [partition_timing_views] 0]
set input_stage [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "scan"}]
open_stage_corners $input_stage {ss ff} $partition_views
apply_timing_context $::env(SDC)
apply_routing_layers $signal_layers $clock_layers $layer_adjustments

# ----------------------------------------------------------------------------
# Sinks of core_clk
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set clock_net  [$clock_port getNet]

set partition_pins {}
set macro_pins     {}
set register_pins  {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "lane_pair"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend register_pins $iterm
  }
}
puts "core_clk: [llength $register_pins] registers, [llength $macro_pins] macro pins,\
  [llength $partition_pins] partition pins"

# The SRAMs stay off the tree builder, which would put them and the
# partitions on one macro tree, and get their own branch after it.
foreach iterm $macro_pins {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set trunk_buffer  BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set trunk_step    60.0
set branch_step   70.0

set entry_y [ord::dbu_to_microns [expr {([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2}]]
set entry   [list [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 2.0}] $entry_y]

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set tap [list [ord::dbu_to_microns [expr {([$keepout xMin] + [$keepout xMax]) / 2}]] $entry_y]

set entry_net [clock_buffer core_clk_entry $trunk_buffer $clock_net {*}$entry]
set tap_net   [clock_run core_clk_trunk $trunk_buffer $entry_net $entry $tap \
                 [run_length $entry $tap $trunk_step]]

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------

# West and east pairs hang on one branch each, midway between their pins,
# and both are reached through the same number of repeaters. Each pin then
# gets a buffer of its own beside it, so that every net of the branch
# drives buffers only and is routed on the clock layers. A net that ends
# at a partition pin is a leaf to the global router, which took the shared
# leaf of each side over 84 um of M2 to M4 with 112 to 166 ps of slew.
set pair_net [clock_buffer core_clk_pairs $branch_buffer $tap_net {*}$tap]
set pin_buffer_offset 1.0
set sides [dict create west {} east {}]
foreach iterm $partition_pins {
  set side [expr {[lindex [iterm_location $iterm] 0] < [lindex $tap 0] ? "west" : "east"}]
  dict lappend sides $side $iterm
}
set leaves [dict create]
dict for {side pins} $sides {
  set xs [lmap iterm $pins {lindex [iterm_location $iterm] 0}]
  dict set leaves $side [list [mean $xs] $entry_y]
}
set count [tcl::mathfunc::max {*}[lmap {side leaf} $leaves {run_length $tap $leaf $branch_step}]]
dict for {side pins} $sides {
  foreach iterm $pins {
    $iterm disconnect
  }
  set side_net [clock_run core_clk_pairs_$side $branch_buffer $pair_net $tap [dict get $leaves $side] $count]
  foreach iterm $pins {
    lassign [iterm_location $iterm] x y
    set name core_clk_pairs_${side}_[[$iterm getInst] getName]
    move_loads [list $iterm] [clock_buffer $name $branch_buffer $side_net $x [expr {$y + $pin_buffer_offset}]]
  }
}

# The global router keeps a clock net on M6 and M7 only while every sink is
# a buffer, so the stage stops on a branch net that reaches a block pin
# over more than a few um. Such a net would be routed on the signal layers.
set leaf_limit 5.0
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match core_clk_* [[$output getInst] getName]]} {
    continue
  }
  set far_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [cell_class [[[$iterm getInst] getMaster] getName]] ne "buffer"
        && [run_length [iterm_location $output] [iterm_location $iterm] $leaf_limit] > 1} {
      incr far_sinks
    }
  }
  if {$far_sinks > 0} {
    error "[$net getName] reaches $far_sinks block pins over more than $leaf_limit um"
  }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

set top_net [clock_buffer core_clk_registers $branch_buffer $tap_net {*}$tap]
move_loads $register_pins $top_net

detailed_placement
fix_clock_buffers core_clk_*
estimate_parasitics -placement

set tree_root    BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hclk_net     [[$block findBTerm hclk] getNet]

# The SRAMs block M1 to M4 only, so clock wires may cross them higher up.
# Detouring round them, as the obstruction-aware builder does, left about
# 100 ps of skew at the sinks beside the retry banks.
clock_tree_synthesis -clk_nets [list [$top_net getName] [$hclk_net getName]] \
  -root_buf $tree_root -buf_list $tree_buffers -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_obstruction_aware

set crossing_limit 10.0
set splits [split_block_crossings clkbuf_* $crossing_limit]
puts "block crossings: $splits tree nets split"

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------

set macro_net [clock_buffer core_clk_macros $branch_buffer $tap_net {*}$tap]
macro_branch core_clk_macros $branch_buffer $macro_net $tap $macro_pins $branch_step

detailed_placement
fix_clock_buffers core_clk_*

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree exists,
# so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition insertion
# ----------------------------------------------------------------------------

set partition_pins_sta [lmap iterm $partition_pins {sta_pin $iterm}]
set partition_flat [dict create]
foreach corner {ss ff} {
  dict set partition_flat $corner [partition_flat_insertion $corner [pin_slew $partition_pins_sta $corner]]
}

# ----------------------------------------------------------------------------
# Branch delays
# ----------------------------------------------------------------------------

# The partitions' pins must lead the registers by the partition's flat
# insertion at SS, and the SRAMs by one buffer stage at FF. A branch that
# is late delays the register tree instead.
set macro_lead   30.0
set delay_buffer BUFx2_ASAP7_75t_L
set stage_delay  [dict create ss 22.0 ff 11.0]

set branches [dict create \
  registers [lmap iterm $register_pins {sta_pin $iterm}] \
  pairs     $partition_pins_sta \
  macros    [lmap iterm $macro_pins {sta_pin $iterm}]]

for {set round 0} {$round < 4} {incr round} {
  set ss [branch_arrivals $branches ss]
  set ff [branch_arrivals $branches ff]
  set gaps [dict create \
    pairs  [expr {([dict get $ss registers] - [lindex [dict get $partition_flat ss] 1] - [dict get $ss pairs]) / [dict get $stage_delay ss]}] \
    macros [expr {([dict get $ff registers] - $macro_lead - [dict get $ff macros]) / [dict get $stage_delay ff]}]]
  puts [format "branch round %d: registers %.1f ps at SS, pairs %.1f stages early, macros %.1f stages early" \
    $round [dict get $ss registers] [dict get $gaps pairs] [dict get $gaps macros]]

  # The other branches follow the register tree only by the stages that
  # it actually gets. Counting a late branch that is not padded made the
  # rounds alternate and cost the tree 25 ps of insertion.
  set late   [tcl::mathfunc::min 0 {*}[dict values $gaps]]
  set padded [expr {$late <= -0.5 ? int(ceil(-$late)) : 0}]
  set changed 0
  if {$padded > 0} {
    pad_branch core_clk_registers $delay_buffer $padded
    set changed 1
  }
  dict for {branch gap} $gaps {
    set count [expr {int(round($gap + $padded))}]
    if {$count > 0} {
      pad_branch core_clk_$branch $delay_buffer $count
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

detailed_placement
fix_clock_buffers core_clk_*
estimate_parasitics -placement
report_clock_branches $branches $partition_flat $report_dir/cts_tree_clock.txt
report_timing_state cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# With both corners loaded the forwarded clocks mix their latencies, and
# the lane nets are untouchable at this level, so the lane data stay out of
# repair. The partition times them at its own pins.
set_false_path -to [get_ports tx_data_*]
set_false_path -from [get_ports rx_data_*]

set hold_margin  5
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold repair: $hold_buffers buffers"
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies

set channel [open $report_dir/cts_hold_buffers.txt w]
puts $channel "hold buffers $hold_buffers"
close $channel
report_clock_branches $branches $partition_flat $report_dir/cts_clock.txt
report_timing_state cts
report_worst_slack -min -digits 1 > $report_dir/cts_hold.txt
report_checks -path_delay min -group_path_count 1 -format end >> $report_dir/cts_hold.txt
report_cell_mix cts
save_stage cts
