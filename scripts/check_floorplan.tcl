# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets on a placed database
# ============================================================================

set level         $::env(CHECK_LEVEL)
set placed_odb    $::env(CHECK_ODB)
set floorplan_odb $::env(CHECK_FLOORPLAN_ODB)

# ----------------------------------------------------------------------------
# Reporting and geometry
# ----------------------------------------------------------------------------

# Misses listed in signoff/pending under keys without a colon, such as
# floorplan/lane_pair/chains/stitched, are reported as open and not failed.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
      lappend pending $key
    }
  }
  close $file
}

set passed 0
set failed 0
set open   0
set used   {}

proc verdict {name ok text} {
  global passed failed open pending used level
  set listed ""
  foreach key $pending {
    if {[string match $key floorplan/$level/$name]} {
      set listed $key
    }
  }
  if {$listed ne "" && !$ok} {
    lappend used $listed
  }
  if {$ok} {
    incr passed
    puts [format "PASS  %-24s %s" $name $text]
  } elseif {$listed ne ""} {
    incr open
    puts [format "OPEN  %-24s %s" $name $text]
  } else {
    incr failed
    puts [format "FAIL  %-24s %s" $name $text]
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc is_filler {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

proc layer_number {name} {
  if {![regexp {(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

proc short_list {items} {
  if {[llength $items] <= 4} {
    return [join $items ", "]
  }
  return "[join [lrange $items 0 3] {, }] and [expr {[llength $items] - 4}] more"
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# The flow's settings open a report folder, which is kept out of its build.
set ::env(BUILD_DIR) $::env(CHECK_WORK)
source $::env(FLOW_DIR)/$level/setup.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Set after the flow's settings, some of which share these names.
set targets {
  lane_pair     {utilization 58.0 top_layer M6 chains 6}
  murmanite_dll {utilization 52.0 top_layer M7 chains 5 lane_ports 528}
}
set target [dict get $targets $level]

set utilization_tolerance 2.0
set aspect_target         [expr {4.0 / 3.0}]
set aspect_tolerance      0.005
set keepout_width         30.0
set keepout_height        50.0
set channel_limit         12.0
set snap                  0.01

# ----------------------------------------------------------------------------
# Routing layers in the flow
# ----------------------------------------------------------------------------

set top_layer [dict get $target top_layer]
foreach setting {signal_layers clock_layers} {
  if {![info exists $setting]} {
    verdict layers/$setting 0 "flow/$level/setup.tcl sets no $setting"
    continue
  }
  set highest [lindex [split [set $setting] -] end]
  verdict layers/$setting [expr {[layer_number $highest] == [layer_number $top_layer]}] \
    "the flow routes $setting up to $highest, the plan $top_layer"
}

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

read_db $placed_odb
set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
puts [format "info  die %.3f x %.3f um, %s" $die_width $die_height $placed_odb]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Partition: its cells over its area. Top: standard cells and macros over the
# die less the partitions and the keep-out.
proc utilization {block level} {
  global keepout_width keepout_height
  lassign [box_microns [$block getDieArea]] x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "lane_pair"} {
      set free [expr {$free - $area}]
    } else {
      set used [expr {$used + $area}]
    }
  }
  if {$level eq "murmanite_dll"} {
    set free [expr {$free - $keepout_width * $keepout_height}]
  }
  return [expr {100.0 * $used / $free}]
}

set wanted [dict get $target utilization]
if {[file exists $floorplan_odb]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan_odb
  set start [utilization [[$start_db getChip] getBlock] $level]
  verdict utilization/start [expr {abs($start - $wanted) <= $utilization_tolerance}] \
    [format "%.1f%% at the floorplan, target %.0f%% within %.0f points" $start $wanted $utilization_tolerance]
  odb::dbDatabase_destroy $start_db
} else {
  verdict utilization/start 0 "no floorplan database at $floorplan_odb"
}
puts [format "info  utilization after placement %.1f%%" [utilization $block $level]]

# ----------------------------------------------------------------------------
# Die aspect
# ----------------------------------------------------------------------------

if {$level eq "murmanite_dll"} {
  set aspect [expr {$die_width / $die_height}]
  verdict die/aspect [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
    [format "width over height %.4f, target 4:3 (%.4f)" $aspect $aspect_target]
}

# ----------------------------------------------------------------------------
# Keep-out and partitions
# ----------------------------------------------------------------------------

if {$level eq "murmanite_dll"} {
  set centre [expr {($die_x0 + $die_x1) / 2.0}]
  set keepout [list [expr {$centre - $keepout_width / 2.0}] $die_y0 \
                    [expr {$centre + $keepout_width / 2.0}] [expr {$die_y0 + $keepout_height}]]

  # The drawn keep-out may be wider than the specified one, rounded out to
  # the placement grid, so covering it is enough.
  proc covers {box keepout} {
    global snap
    lassign $box x0 y0 x1 y1
    lassign $keepout kx0 ky0 kx1 ky1
    return [expr {$x0 <= $kx0 + $snap && $y0 <= $ky0 + $snap
                  && $x1 >= $kx1 - $snap && $y1 >= $ky1 - $snap}]
  }

  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [box_microns [$blockage getBBox]] $keepout]} {
      set placement_blocked 1
    }
  }
  verdict keepout/placement $placement_blocked \
    [format "placement blockage %.1f x %.1f um centred on the south edge" $keepout_width $keepout_height]

  set routing_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers [box_microns $box] $keepout]} {
      lappend routing_layers [[$box getTechLayer] getName]
    }
  }
  verdict keepout/routing [expr {[llength $routing_layers] > 0}] \
    "routing obstructions over the keep-out on [expr {[llength $routing_layers] ? [join [lsort -unique $routing_layers] {, }] : {no layer}}]"

  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_microns [$inst getBBox]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  verdict keepout/empty [expr {[llength $intruders] == 0}] \
    "[llength $intruders] instances in the keep-out[expr {[llength $intruders] ? ": [short_list $intruders]" : ""}]"

  # Partitions on the strip along the south edge, two on each side of the
  # keep-out
  set strip_top [expr {$die_y0 + $strip_height}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_pair"} {
      lappend partitions [list [microns [[$inst getBBox] xMin]] $inst]
    }
  }
  set partitions [lsort -real -index 0 $partitions]
  verdict partitions/count [expr {[llength $partitions] == 4}] "[llength $partitions] lane_pair instances"

  set misplaced {}
  set index 0
  foreach entry $partitions {
    set inst [lindex $entry 1]
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set west_of_keepout [expr {$x1 <= [lindex $keepout 0] + $snap}]
    set east_of_keepout [expr {$x0 >= [lindex $keepout 2] - $snap}]
    if {abs($y0 - $strip_top) > $snap || ($index < 2 && !$west_of_keepout) || ($index >= 2 && !$east_of_keepout)} {
      lappend misplaced [$inst getName]
    }
    incr index
  }
  verdict partitions/south [expr {[llength $partitions] == 4 && [llength $misplaced] == 0}] \
    "[format %.3f $strip_height] um above the south edge, two each side of the keep-out[expr {[llength $misplaced] ? ", not so: [join $misplaced {, }]" : ""}]"

  # The strip: whole steps of the partition grid, with room for the empty
  # lowest row and the buffer row, rows across it and none under a partition
  set steps [expr {$strip_height / $placement_grid}]
  set strip_ok [expr {abs($steps - round($steps)) < 1e-6 && ($lane_row + 1) * $row_height <= $strip_height + 1e-6}]
  verdict strip/height $strip_ok \
    [format "%.3f um, %.0f steps of the %.3f um partition grid, buffers in row %d" $strip_height $steps $placement_grid $lane_row]

  set lane_y [expr {$die_y0 + $lane_row * $row_height}]
  set row_faults {}
  foreach entry $partitions {
    set inst [lindex $entry 1]
    set partition_box [box_microns [$inst getBBox]]
    lassign $partition_box px0 py0 px1 py1
    set spanned 0
    foreach row [$block getRows] {
      set row_box [box_microns [$row getBBox]]
      lassign $row_box rx0 ry0 rx1 ry1
      if {[overlaps $row_box $partition_box]} {
        lappend row_faults "[$row getName] under [$inst getName]"
      }
      if {abs($ry0 - $lane_y) <= $snap && $rx0 <= $px0 + $snap && $rx1 >= $px1 - $snap} {
        set spanned 1
      }
    }
    if {!$spanned} {
      lappend row_faults "no buffer row across [$inst getName]"
    }
  }
  verdict strip/rows [expr {[llength $partitions] == 4 && [llength $row_faults] == 0}] \
    "row $lane_row spans every partition and no row lies under one[expr {[llength $row_faults] ? ", not so: [short_list $row_faults]" : ""}]"

  foreach {west east} {0 1 2 3} {
    if {[llength $partitions] < 4} {
      break
    }
    set left  [lindex $partitions $west 1]
    set right [lindex $partitions $east 1]
    set gap [expr {[microns [[$right getBBox] xMin]] - [microns [[$left getBBox] xMax]]}]
    verdict channel/[$left getName]-[$right getName] [expr {$gap >= 0.0 && $gap <= $channel_limit}] \
      [format "%.2f um, at most %.0f" $gap $channel_limit]
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1 snap
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_microns $box] x0 y0 x1 y1
      if {abs($y0 - $die_y0) <= $snap} {
        lappend edges south
      } elseif {abs($y1 - $die_y1) <= $snap} {
        lappend edges north
      } elseif {abs($x0 - $die_x0) <= $snap} {
        lappend edges west
      } elseif {abs($x1 - $die_x1) <= $snap} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  if {[llength $edges] == 0} {
    return unplaced
  }
  return [lindex [lsort -unique $edges] 0]
}

if {$level eq "lane_pair"} {
  set sides {
    south {rxclk_* rx_data_* txclk_* tx_data_*}
    north {*}
  }
} else {
  set sides {
    south {rxclk_* rx_data_* txclk_* tx_data_*}
    north {tl_*}
    west  {core_clk core_rst_n hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp scan_*}
  }
}

proc wanted_edge {name sides} {
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return unspecified
}

set wrong [dict create]
set counted [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want [wanted_edge $name $sides]
  set have [pin_edge $bterm]
  dict incr counted $want
  if {$want ne $have} {
    dict lappend wrong $want "$name ($have)"
  }
}
foreach {edge patterns} $sides {
  set misses [expr {[dict exists $wrong $edge] ? [dict get $wrong $edge] : {}}]
  set total  [expr {[dict exists $counted $edge] ? [dict get $counted $edge] : 0}]
  verdict pins/$edge [expr {$total > 0 && [llength $misses] == 0}] \
    "[expr {$total - [llength $misses]}] of $total pins on the $edge edge[expr {[llength $misses] ? ", not: [short_list $misses]" : ""}]"
}
if {[dict exists $wrong unspecified]} {
  verdict pins/unspecified 0 "pins with no edge in the plan: [short_list [dict get $wrong unspecified]]"
}

# ----------------------------------------------------------------------------
# Routing layers in the database
# ----------------------------------------------------------------------------

set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $top_layer]} {
        lappend above "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > [layer_number $top_layer]} {
        lappend above "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
set above [lsort -unique $above]
verdict layers/database [expr {[llength $above] == 0}] \
  "pins and supply wires up to $top_layer[expr {[llength $above] ? ", above it: [short_list $above]" : ""}]"

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# The side of the instance that its signal pins lie on, after orientation
proc pin_side {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set distances [dict create west 0.0 east 0.0 south 0.0 north 0.0]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
    dict set distances west  [expr {[dict get $distances west]  + $px0 - $x0}]
    dict set distances east  [expr {[dict get $distances east]  + $x1 - $px1}]
    dict set distances south [expr {[dict get $distances south] + $py0 - $y0}]
    dict set distances north [expr {[dict get $distances north] + $y1 - $py1}]
    incr count
  }
  set best ""
  dict for {side total} $distances {
    if {$best eq "" || $total < [dict get $distances $best]} {
      set best $side
    }
  }
  return $best
}

proc centre {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

# True when the side of one instance faces the other instance's centre
proc faces {inst side other} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lassign [centre $other] ox oy
  switch $side {
    west  { return [expr {$ox < $x0}] }
    east  { return [expr {$ox > $x1}] }
    south { return [expr {$oy < $y0}] }
    north { return [expr {$oy > $y1}] }
  }
  return 0
}

if {$level eq "murmanite_dll"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      lappend banks $inst
    }
  }
  verdict macros/retry_count [expr {[llength $banks] == 4}] "[llength $banks] retry banks (fakeram7_256x256)"

  if {[llength $banks] == 4} {
    # The pairing with the least total distance between partners
    set best {}
    foreach pairing {{0 1 2 3} {0 2 1 3} {0 3 1 2}} {
      set length 0.0
      foreach {a b} $pairing {
        set length [expr {$length + [distance [lindex $banks $a] [lindex $banks $b]]}]
      }
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $pairing]
      }
    }
    foreach {a b} [lindex $best 1] {
      set first  [lindex $banks $a]
      set second [lindex $banks $b]
      set first_side  [pin_side $first]
      set second_side [pin_side $second]
      set facing [expr {[faces $first $first_side $second] && [faces $second $second_side $first]}]
      verdict macros/[$first getName] $facing \
        "pins [$first getOrient] $first_side, partner [$second getName] [$second getOrient] $second_side, facing their channel: [expr {$facing ? {yes} : {no}}]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies and macro legality
# ----------------------------------------------------------------------------

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply/connected [expr {[llength $unpowered] == 0}] \
  "every supply pin on a supply net[expr {[llength $unpowered] ? ", not: [short_list $unpowered]" : ""}]"

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set illegal {}
foreach inst $blocks {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $die_x0 - $snap || $y0 < $die_y0 - $snap || $x1 > $die_x1 + $snap || $y1 > $die_y1 + $snap} {
    lappend illegal "[$inst getName] outside the die"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] unplaced"
  }
}
for {set first 0} {$first < [llength $blocks]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $blocks]} {incr second} {
    set a [lindex $blocks $first]
    set b [lindex $blocks $second]
    if {[overlaps [box_microns [$a getBBox]] [box_microns [$b getBBox]]]} {
      lappend illegal "[$a getName] overlaps [$b getName]"
    }
  }
}
verdict macros/legal [expr {[llength $illegal] == 0}] \
  "[llength $blocks] macros and partitions placed inside the die without overlap[expr {[llength $illegal] ? ", not: [short_list $illegal]" : ""}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The AND gate that holds a chain's scan_out at 0 outside test, entered on
# its other input than the one from scan_mode
proc is_scan_out_gate {inst iterm} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    if {$pin ne $iterm && [$pin isInputSignal] && [driven_from_port [$pin getNet] scan_mode]} {
      return 1
    }
  }
  return 0
}

# Whether a net is driven from the named input port, through repeaters
proc driven_from_port {net name} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq $name}]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return 0
    }
    set input NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Scan inputs and output ports that a net reaches through repeaters
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] || [is_scan_out_gate $inst $iterm]} {
      set output [signal_output $inst]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend found [list block $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# The clock port that a clock pin is driven from, through repeaters and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "gate [$inst getName]"
    }
  }
  return unknown
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# Flops in the fan-in of a flop's D pin, through at most four gates
proc data_source_flops {inst} {
  set found   {}
  set visited {}
  set front   [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level <= 4 && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL" || [[$driver getInst] getName] in $visited} {
        continue
      }
      set source [$driver getInst]
      lappend visited [$source getName]
      if {[is_flop $source]} {
        lappend found $source
      } elseif {![[$source getMaster] isBlock]} {
        foreach input [signal_inputs $source] {
          if {[$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# A synchronizer's first stage takes its D from another clock domain, through
# the gate of its synchronous reset. Synthesis drops register names, so a flop
# inside an instance named *sync* that takes nothing from that instance's own
# flops counts as well.
proc is_first_stage {inst} {
  set parts [split [$inst getName] /]
  set scope ""
  for {set index [expr {[llength $parts] - 2}]} {$index >= 0} {incr index -1} {
    if {[string match *sync* [lindex $parts $index]]} {
      set scope [join [lrange $parts 0 $index] /]/
      break
    }
  }
  set clock [clock_root [$inst findITerm CLK]]
  set from_inside 0
  foreach source [data_source_flops $inst] {
    if {[clock_root [$source findITerm CLK]] ne $clock} {
      return 1
    }
    if {$scope ne "" && [string first $scope [$source getName]] == 0} {
      set from_inside 1
    }
  }
  return [expr {$scope ne "" && !$from_inside}]
}

proc flop_output_net {inst} {
  foreach term {QN Q} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

# Chains that belong to this level, and the partitions' chains at the top
set own_chains [dict get $target chains]
set chain_clocks [expr {$level eq "lane_pair" ? {core_clk core_clk core_clk core_clk rxclk_0 rxclk_1} : {core_clk core_clk core_clk core_clk hclk}}]

set stitched 0
set chained_flops 0
set domain_chains [dict create]
for {set chain 0} {$chain < $own_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    verdict chain/$chain 0 "no port scan_in\[$chain\]"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set heads [lsearch -all -inline -index 0 $loads flop]
  if {[llength $heads] == 0} {
    continue
  }
  incr stitched

  set members {}
  set domains {}
  set ending ""
  set next $heads
  while {[llength $next] == 1} {
    set flop [lindex $next 0 1]
    if {$flop in $members} {
      set ending "a loop at [$flop getName]"
      break
    }
    lappend members $flop
    lappend domains [clock_root [$flop findITerm CLK]]
    set loads [scan_loads [flop_output_net $flop]]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    foreach entry $ports {
      if {$ending eq "" || [string match scan_out* [[lindex $entry 1] getName]]} {
        set ending [[lindex $entry 1] getName]
      }
    }
  }
  if {[llength $next] > 1} {
    set ending "a fork after [[lindex $members end] getName]"
  }
  incr chained_flops [llength $members]

  set domains [lsort -unique $domains]
  if {[llength $domains] == 1} {
    dict incr domain_chains $domains
  }
  set last [lindex $members end]
  set wanted_clock [lindex $chain_clocks $chain]
  set problems {}
  if {$ending ne "scan_out\[$chain\]"} {
    lappend problems "ends at [expr {$ending eq {} ? {nothing} : $ending}]"
  }
  if {[llength $domains] != 1} {
    lappend problems "mixes [join $domains {, }]"
  } elseif {$domains ne $wanted_clock} {
    lappend problems "runs on $domains, the constraints expect $wanted_clock"
  }
  if {[is_first_stage $last]} {
    lappend problems "ends on the synchronizer first stage [$last getName]"
  }
  verdict chain/$chain [expr {[llength $problems] == 0}] \
    "[llength $members] flops on [join $domains {, }][expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
}

if {$stitched == 0} {
  verdict chains/stitched 0 "chains not stitched: no scan_in port reaches a scan input ($scan_flops scan flops)"
} else {
  verdict chains/stitched [expr {$stitched == $own_chains}] "$stitched of $own_chains chains stitched"
  verdict chains/coverage [expr {$chained_flops == $scan_flops}] "$chained_flops of $scan_flops scan flops on a chain"

  # Chains per clock domain against the constraints' chain clocks
  set wanted_counts [dict create]
  foreach clock $chain_clocks {
    dict incr wanted_counts $clock
  }
  set counts_text {}
  set counts_match 1
  dict for {clock wanted} $wanted_counts {
    set have [expr {[dict exists $domain_chains $clock] ? [dict get $domain_chains $clock] : 0}]
    lappend counts_text "$clock $have of $wanted"
    if {$have != $wanted} {
      set counts_match 0
    }
  }
  foreach clock [dict keys $domain_chains] {
    if {![dict exists $wanted_counts $clock]} {
      lappend counts_text "$clock [dict get $domain_chains $clock] of 0"
      set counts_match 0
    }
  }
  verdict chains/domains $counts_match "single-domain chains: [join $counts_text {, }]"
}

# The partitions' own chains pass through the top's scan ports
if {$level eq "murmanite_dll"} {
  set broken {}
  foreach entry $partitions {
    set inst [lindex $entry 1]
    regexp {(\d+)$} [$inst getName] -> pair
    for {set local 0} {$local < 6} {incr local} {
      set chain [expr {$own_chains + 6 * $pair + $local}]
      foreach {inner outer} [list scan_in\[$local\] scan_in\[$chain\] scan_out\[$local\] scan_out\[$chain\]] {
        set iterm [$inst findITerm $inner]
        set port  [$block findBTerm $outer]
        if {$iterm eq "NULL" || $port eq "NULL"} {
          lappend broken "[$inst getName]/$inner"
          continue
        }
        if {[string match scan_in* $inner]} {
          set joined [expr {[lsearch -exact [lsearch -all -inline -index 0 [scan_loads [$port getNet]] block] [list block $iterm]] >= 0}]
        } else {
          set joined [expr {[lsearch -exact [scan_loads [$iterm getNet]] [list port $port]] >= 0}]
        }
        if {!$joined} {
          lappend broken "[$inst getName]/$inner"
        }
      }
    }
  }
  verdict chains/partitions [expr {[llength $partitions] == 4 && [llength $broken] == 0}] \
    "partition chains joined to scan_in/scan_out\[5..28\][expr {[llength $broken] ? ", not: [short_list $broken]" : ""}]"
}

# ----------------------------------------------------------------------------
# Lane buffers
# ----------------------------------------------------------------------------

# Every lane port reaches its partition pin through exactly one buffer of
# the flow's lane cell, fixed and dont_touch in the strip with the pin over
# it. The port lies directly below the pin on its layer, and the buffers of
# one lane share a row and their offset from the pin to within one site.
# The receive wires of each lane, port to buffer and buffer to pin, are
# listed for information.
if {$level eq "murmanite_dll"} {
  set lane_count      0
  set structure_faults {}
  set placement_faults {}
  set port_faults      {}
  set lane_placements  [dict create]
  set receive_wires    [dict create]
  foreach bterm [$block getBTerms] {
    set port_name [$bterm getName]
    if {![regexp {^(rxclk|rx_data|txclk|tx_data)_(\d+)(.*)$} $port_name -> stem lane bit]} {
      continue
    }
    incr lane_count

    set pair_inst [$block findInst u_pair[expr {$lane / 2}]]
    set pin_name  ${stem}_[expr {$lane % 2}]$bit
    set port_net  [$bterm getNet]
    set port_pins [$port_net getITerms]
    if {[llength $port_pins] != 1} {
      lappend structure_faults "$port_name ([llength $port_pins] cell pins on the port net)"
      continue
    }
    set buffer [[lindex $port_pins 0] getInst]
    if {[[$buffer getMaster] getName] ne $lane_buffer} {
      lappend structure_faults "$port_name ([$buffer getName] is a [[$buffer getMaster] getName])"
      continue
    }
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set outer  [$buffer findITerm [expr {$inward ? "A" : "Y"}]]
    set inner  [$buffer findITerm [expr {$inward ? "Y" : "A"}]]
    set inner_net [$inner getNet]
    set pins {}
    if {[$outer getNet] eq $port_net && $inner_net ne "NULL"} {
      foreach iterm [$inner_net getITerms] {
        if {$iterm ne $inner} {
          lappend pins $iterm
        }
      }
    }
    if {[llength $pins] != 1 || $pair_inst eq "NULL" || [[lindex $pins 0] getInst] ne $pair_inst
        || [[[lindex $pins 0] getMTerm] getName] ne $pin_name || [llength [$inner_net getBTerms]] > 0} {
      lappend structure_faults "$port_name (buffer [$buffer getName] does not drive u_pair[expr {$lane / 2}]/$pin_name alone)"
      continue
    }
    set pin [lindex $pins 0]

    lassign [box_microns [$buffer getBBox]] bx0 by0 bx1 by1
    lassign [box_microns [$pin getBBox]] px0 py0 px1 py1
    set pin_x [expr {($px0 + $px1) / 2.0}]
    set problems {}
    if {$by0 < $die_y0 - $snap || $by1 > $strip_top + $snap} {
      lappend problems "outside the strip"
    }
    if {$pin_x < $bx0 || $pin_x > $bx1} {
      lappend problems "not below its pin"
    }
    if {[$buffer getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "not fixed"
    }
    if {![$buffer isDoNotTouch]} {
      lappend problems "not dont_touch"
    }
    if {[llength $problems] > 0} {
      lappend placement_faults "$port_name [join $problems {, }]"
    }
    dict lappend lane_placements $lane [list $by0 [$buffer getOrient] [expr {$pin_x - ($bx0 + $bx1) / 2.0}]]

    set port_box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set port_layer [[$port_box getTechLayer] getName]
    set pin_layer  [[[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    lassign [box_microns $port_box] qx0 qy0 qx1 qy1
    if {abs(($qx0 + $qx1) / 2.0 - $pin_x) > $snap || $port_layer ne $pin_layer} {
      lappend port_faults "$port_name on $port_layer at [format %.3f [expr {($qx0 + $qx1) / 2.0}]] um"
    }

    # Receive wires, from pin centre to pin centre
    if {$stem in {rxclk rx_data}} {
      lassign [box_microns [$outer getBBox]] ax0 ay0 ax1 ay1
      lassign [box_microns [$inner getBBox]] yx0 yy0 yx1 yy1
      set to_port [expr {abs(($ax0 + $ax1 - $qx0 - $qx1) / 2.0) + abs(($ay0 + $ay1 - $qy0 - $qy1) / 2.0)}]
      set to_pin  [expr {abs(($yx0 + $yx1 - $px0 - $px1) / 2.0) + abs(($yy0 + $yy1 - $py0 - $py1) / 2.0)}]
      dict lappend receive_wires $lane [list $stem $port_name $bx0 $by0 $to_port $to_pin]
    }
  }

  set wanted_ports [dict get $target lane_ports]
  set buffered [expr {$lane_count - [llength $structure_faults]}]
  verdict lane/buffers [expr {$lane_count == $wanted_ports && [llength $structure_faults] == 0}] \
    "$buffered of $lane_count lane ports (plan $wanted_ports) through exactly one $lane_buffer to their partition pin[expr {[llength $structure_faults] ? ", not: [short_list $structure_faults]" : ""}]"
  verdict lane/placement [expr {$buffered > 0 && [llength $placement_faults] == 0}] \
    "[expr {$buffered - [llength $placement_faults]}] of $buffered buffers fixed and dont_touch in the strip below their pins[expr {[llength $placement_faults] ? ", not: [short_list $placement_faults]" : ""}]"
  verdict lane/ports [expr {$buffered > 0 && [llength $port_faults] == 0}] \
    "[expr {$buffered - [llength $port_faults]}] of $buffered ports directly below their partition pins on the same layer[expr {[llength $port_faults] ? ", not: [short_list $port_faults]" : ""}]"

  set wire_faults {}
  set widest 0.0
  dict for {lane placements} $lane_placements {
    set rows    [lsort -unique [lmap entry $placements {format %.3f [lindex $entry 0]}]]
    set orients [lsort -unique [lmap entry $placements {lindex $entry 1}]]
    set offsets [lsort -real [lmap entry $placements {lindex $entry 2}]]
    set spread  [expr {[lindex $offsets end] - [lindex $offsets 0]}]
    set widest  [expr {max($widest, $spread)}]
    if {[llength $rows] != 1 || [llength $orients] != 1 || $spread > $site_width + $snap} {
      lappend wire_faults [format "lane %d (%d rows, offsets spread %.3f um)" $lane [llength $rows] $spread]
    }
  }
  verdict lane/wires [expr {[dict size $lane_placements] > 0 && [llength $wire_faults] == 0}] \
    [format "each lane's buffers in one row, pin offsets within %.3f um (one site %.3f um)%s" $widest $site_width \
      [expr {[llength $wire_faults] ? ", not: [short_list $wire_faults]" : ""}]]

  foreach lane [lsort -integer [dict keys $receive_wires]] {
    set data_ports {}
    set data_pins  {}
    set data_x     {}
    foreach entry [dict get $receive_wires $lane] {
      lassign $entry stem port_name x y to_port to_pin
      if {$stem eq "rxclk"} {
        set clock [format "rxclk buffer at (%.3f, %.3f) um, wires %.3f and %.3f um" $x $y $to_port $to_pin]
      } else {
        lappend data_ports $to_port
        lappend data_pins  $to_pin
        lappend data_x     $x
      }
    }
    if {![info exists clock] || [llength $data_ports] == 0} {
      continue
    }
    set data_ports [lsort -real $data_ports]
    set data_pins  [lsort -real $data_pins]
    set data_x     [lsort -real $data_x]
    puts [format "info  lane %d %s, rx_data buffers from x %.3f to %.3f um, wires %.3f to %.3f and %.3f to %.3f um" \
      $lane $clock [lindex $data_x 0] [lindex $data_x end] [lindex $data_ports 0] [lindex $data_ports end] \
      [lindex $data_pins 0] [lindex $data_pins end]]
    unset clock
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# A listed row under which nothing fails must go.
foreach key $pending {
  if {[string match floorplan/$level/* $key] && $key ni $used} {
    incr failed
    puts [format "FAIL  %-24s %s" pending "signoff/pending lists $key, which does not fail"]
  }
}

puts "info  $open listed in signoff/pending"
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
exit 0
