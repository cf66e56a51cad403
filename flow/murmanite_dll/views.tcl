# ============================================================================
# views.tcl  Top abstract and timing model, one corner
# ============================================================================

source $::env(FLOW_DIR)/murmanite_dll/setup.tcl

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output. PARTITION_LIB
# names the partition's view of the same corner.
set level_corner $::env(CORNER)
set out_dir      $::env(VIEWS_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Forwarded clock arcs
# ----------------------------------------------------------------------------

# Each txclk port is core_clk through the partition's combinational arc, and
# the timing model writes that path as a rising-edge and a falling-edge arc,
# whose falling-edge arc carries a rising output about 500 ps early. The two
# are replaced by one positive-unate combinational arc, as in the
# partition's views. The procedures are a copy of the partition's, whose
# views.tcl stays unchanged because the signed-off partition's stamps hash
# it.
proc timing_groups {lines first last} {
  set groups {}
  for {set index $first} {$index <= $last} {incr index} {
    if {[string trim [lindex $lines $index]] ne "timing() \{"} {
      continue
    }
    set line   [lindex $lines $index]
    set indent [string range $line 0 [expr {[string first t $line] - 1}]]
    set end $index
    while {[lindex $lines $end] ne "$indent\}"} {
      incr end
    }
    lappend groups [list $index $end]
    set index $end
  }
  return $groups
}

proc arc_tables {lines first last} {
  set tables [dict create]
  for {set index $first} {$index <= $last} {incr index} {
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} [lindex $lines $index] -> name]} {
      set end $index
      while {![string match "*\}" [string trim [lindex $lines $end]]]} {
        incr end
      }
      dict set tables $name [lrange $lines $index $end]
      set index $end
    }
  }
  return $tables
}

proc forwarded_clock_arcs {lib_file pattern} {
  set channel [open $lib_file r]
  set lines [split [read $channel] "\n"]
  close $channel

  set replaced 0
  set index 0
  while {$index < [llength $lines]} {
    if {![regexp {^(\s*)pin\("([^"]+)"\) \{$} [lindex $lines $index] -> pin_indent pin]
        || ![string match $pattern $pin]} {
      incr index
      continue
    }
    set pin_end $index
    while {[lindex $lines $pin_end] ne "$pin_indent\}"} {
      incr pin_end
    }
    set groups [timing_groups $lines $index $pin_end]
    set arcs [dict create]
    foreach group $groups {
      lassign $group first last
      set text [join [lrange $lines $first $last] "\n"]
      if {![regexp {related_pin : "core_clk";} $text]
          || ![regexp {timing_type : (rising_edge|falling_edge);} $text -> type]} {
        error "views: $pin has an arc other than the core_clk edges in $lib_file"
      }
      dict set arcs $type [arc_tables $lines $first $last]
    }
    if {[lsort [dict keys $arcs]] ne {falling_edge rising_edge} || [llength $groups] != 2} {
      error "views: $pin does not carry one rising and one falling core_clk arc in $lib_file"
    }
    set indent [regsub {\}$} [lindex $lines [lindex $groups 0 1]] ""]
    set body [list "${indent}timing() \{" \
                   "${indent}  related_pin : \"core_clk\";" \
                   "${indent}  timing_sense : positive_unate;" \
                   "${indent}  timing_type : combinational;"]
    foreach {type name} {rising_edge cell_rise rising_edge rise_transition
                         falling_edge cell_fall falling_edge fall_transition} {
      if {![dict exists $arcs $type $name]} {
        error "views: $pin has no $name table in its $type arc in $lib_file"
      }
      lappend body {*}[dict get $arcs $type $name]
    }
    lappend body "${indent}\}"

    lassign [lindex $groups 0] first
    lassign [lindex $groups end] - last
    set lines [lreplace $lines $first $last {*}$body]
    set index [expr {$first + [llength $body]}]
    incr replaced
  }

  if {$replaced == 0} {
    error "views: no pin matching $pattern in $lib_file"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts "views: $replaced forwarded clock pins given one combinational arc in $lib_file"
}

open_stage final
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Clocks only, as in the partition's views: drivers, derates and
# uncertainty are left to the level above, which would otherwise count them
# twice. The txclk ports get no generated clock, so the model carries the
# core_clk to txclk arc that forwarded clocks start from, and the scan
# enables stay free, so one model serves both modes.
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name hclk     -period 4000.0 [get_ports hclk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rxclk_$lane -period 999.7 [get_ports rxclk_$lane]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set library ${design}_$level_corner
set start [clock seconds]
write_timing_model -library_name $library $out_dir/$library.lib
forwarded_clock_arcs $out_dir/$library.lib txclk_*
puts "views: wrote $out_dir/$library.lib in [expr {[clock seconds] - $start}] s"

if {$level_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "views: wrote $out_dir/$design.lef"
}
