# ============================================================================
# open_lef.tcl  Hand-off abstract LEF opened in OpenROAD
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set design $::env(DESIGN)
set lef    $::env(LEF)

read_lef $tech_lef
read_lef $lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "no macro $design in $lef"
}

set layers {}
foreach obstruction [$master getObstructions] {
  set name [[$obstruction getTechLayer] getName]
  if {$name ni $layers} {
    lappend layers $name
  }
}

set pins [llength [$master getMTerms]]
if {$pins == 0} {
  error "macro $design has no pins in $lef"
}
puts [format "OPENED  %s: %s %.3f x %.3f um, %d pins, obstructions on %s" $lef $design \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  $pins [join [lsort $layers] " "]]
