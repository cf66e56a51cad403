# ============================================================================
# setup.tcl  Top-level settings by stage
# ============================================================================

source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/helpers.tcl
source $::env(FLOW_DIR)/common/report.tcl

set design        murmanite_dll
set level_corner  ss
set level_libs    [list $::env(PARTITION_LIB)]
# Results repeat only at a fixed thread count, so a run states its own.
set_thread_count  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Partition origins sit on a 0.432 um grid, which holds the M3 and M5 tracks
# and the placement sites alike, so abutted lane pins meet the top's tracks.
set placement_grid 0.432

# The outline derived at RTL freeze (359.3 x 269.5 um) left the top at
# 54.9% at the floorplan once the per-bank retry registers and the named
# registers came in, and the mends after release 1.0 took it to 54.3% on
# the die of 1.5% more, so the die is now taken 2.0% larger, at the edge of
# its goal. Its width is on twice the partition grid, so that the keep-out's
# centre lies on the grid and the inner partitions abut it, and its height
# keeps the area under the goal, 0.01% off 4:3.
set die_width      362.880
set die_height     272.130
set core_margin    1.080

set partition_lef  $::env(PARTITION_LEF)
set channel_width  6.048
set keepout_width  30.0
set keepout_height 50.0

# The partitions stand on a strip of the top's own rows, which holds one
# buffer per lane port. The lowest row is left out and the buffers take
# row 1. Two rows, rounded up to the partition grid, give 0.864 um, which
# holds rows 1 and 2. BUFx4 is the cell that sign-off drives every port
# with, and it fits below the closest pair of partition pins (0.528 um).
set strip_height   0.864
set lane_ports     {rxclk_* rx_data_* txclk_* tx_data_*}
set lane_buffer    BUFx4_ASAP7_75t_R
set lane_row       1

set west_end_width   24.192
set pair_channel     13.824
set north_gap        4.0
set macro_spacing    4.0
set regfile_channel  6.048
set pin_edge_room    3.0
set macro_halo       2.0

set tl_pin_layers    {M5 M7}
set west_pin_layers  {M4 M6}
set flops_per_tie    8

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width     0.018
set rail_pitch     0.540
set m5_width       0.120
set m5_spacing     0.072
set m5_pitch       5.400
set m6_width       0.288
set m6_spacing     0.096
set m6_pitch       5.400
set m7_width       0.544
set m7_spacing     0.320
set m7_pitch       10.800
set m7_cut_pitch   {0.34 0.08}

# M6 bars of the strip feed, centred in y. VSS takes the place of the core
# grid's lowest M6 strap, and VDD lies below it at the wide-metal spacing,
# so that each bar covers the rail that it feeds (0.27 and 0.54 um).
set strip_bar_centres {VDD 0.153 VSS 0.513}
set tap_distance   25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M6-M7
set layer_adjustments   {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
set place_density       0.60
set setup_margin        0
set second_setup_margin 20

# ----------------------------------------------------------------------------
# Global route repair
# ----------------------------------------------------------------------------

# R29: extracted wire capacitance per um exceeds the kit's figure by these ratios.
set estimate_cap_scale         {M2 1.07 M3 1.07 M4 1.05 M5 1.06 M6 1.12 M7 1.05}
# R29: 163 of the 199 worst paths lost at most 10 ps from estimate to extraction.
set repair_setup_margin        10
# R29: routed nets over 100 um lost 10 to 26 ps of wire delay on average.
set repair_max_wire_length     100
# R29: slew rose by a median of 28% from estimate to extraction.
set repair_slew_margin         25
set repair_cap_margin          10
# R29: the 90th percentile slew ratio of 1.76 brings 180 ps to the 320 ps limit.
set upsize_slew_limit          180
set repair_hold_margin         5
# R29: flat partition registers at FF sit 13 ps later than the view, added to the SDC's 8 ps.
set partition_hold_uncertainty 21
set shift_hold_margin          5

# ----------------------------------------------------------------------------
# Taps beside fixed cells
# ----------------------------------------------------------------------------

# The tap inserter leaves out every tap whose site a fixed cell already
# holds, and the lane buffers stand close together on the strip, so R31's
# strip had cells 44 um from a tap in their row against the kit's 30 um.
# Every row is walked in steps of a micron, and where no tap of that row
# lies within the distance, a tap takes the nearest free site.
proc tap_distance_at {taps_by_row y x} {
  set nearest 1e12
  if {[dict exists $taps_by_row $y]} {
    foreach tap [dict get $taps_by_row $y] {
      set nearest [expr {min($nearest, abs($tap - $x))}]
    }
  }
  return $nearest
}

proc fill_tap_gaps {tap_master_name max_distance} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_master_name]
  set width  [$master getWidth]
  set limit  [ord::microns_to_dbu $max_distance]
  set sample [ord::microns_to_dbu 1.0]

  set row_spans   [dict create]
  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }

  set added 0
  foreach row [$block getRows] {
    set box    [$row getBBox]
    set y      [$box yMin]
    set site   [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set spans  [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}]

    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample} {
      if {[tap_distance_at $taps_by_row $y $x] <= $limit} {
        continue
      }

      # Free sites nearest the point, searched outwards
      set found ""
      for {set offset 0} {$offset <= $limit / 2 && $found eq ""} {incr offset $site} {
        foreach sign {1 -1} {
          set left [expr {$origin + (($x + $sign * $offset - $origin) / $site) * $site}]
          if {$left < [$box xMin] || $left + $width > [$box xMax]} {
            continue
          }
          set free 1
          foreach span $spans {
            if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
              set free 0
              break
            }
          }
          if {$free} {
            set found $left
            break
          }
        }
      }
      if {$found eq ""} {
        puts "taps: no free site near x [ord::dbu_to_microns $x] in row [$row getName]"
        continue
      }

      set tap [odb::dbInst_create $block $master tap_gap_$added]
      $tap setOrient [$row getOrient]
      $tap setLocation $found $y
      $tap setPlacementStatus FIRM
      lappend spans [list $found [expr {$found + $width}]]
      dict set row_spans $y $spans
      dict lappend taps_by_row $y [expr {$found + $width / 2}]
      incr added
    }
  }
  puts "taps: $added added in gaps left by fixed cells"
  return $added
}
