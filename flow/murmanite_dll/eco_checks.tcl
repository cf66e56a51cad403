# ============================================================================
# eco_checks.tcl  Connectivity check of the cells that an ECO adds
# ============================================================================

# Every signal net on a pin of an added cell must have exactly one driver:
# one output pin of a cell or block, or one input port. Returns the nets
# that do not, each as {net drivers}.
proc eco_driver_faults {cell_names} {
  set block  [ord::get_db_block]
  set faults {}
  set seen   [dict create]
  foreach name $cell_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults [list $name missing]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set drivers 0
      foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
          incr drivers
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          incr drivers
        }
      }
      if {$drivers != 1} {
        lappend faults [list [$net getName] $drivers]
      }
    }
  }
  return $faults
}

# Stops the stage when an added cell's net has no driver or several.
proc eco_check_drivers {cell_names} {
  set faults [eco_driver_faults $cell_names]
  foreach fault $faults {
    puts "eco check: net [lindex $fault 0] has [lindex $fault 1] drivers"
  }
  if {[llength $faults] > 0} {
    error "eco check: [llength $faults] nets of added cells without exactly one driver"
  }
  puts "eco check: the nets of [llength $cell_names] added cells have one driver each"
}
