# ============================================================================
# open_liberty.tcl  Hand-off Liberty views opened in OpenSTA
# ============================================================================

proc library_names {} {
  return [lmap library [get_libs -quiet *] { get_name $library }]
}

# LIBERTY holds pairs of cell name and file.
foreach {cell file} $::env(LIBERTY) {
  set before [library_names]
  read_liberty $file
  set added [lmap name [library_names] { expr {$name in $before ? [continue] : $name} }]
  if {[llength $added] != 1} {
    puts "FAILED  $file: [llength $added] libraries read"
    continue
  }
  set library [lindex $added 0]
  if {[llength [get_lib_cells -quiet $library/$cell]] == 0} {
    puts "FAILED  $file: no cell $cell in library $library"
    continue
  }
  set pins [llength [get_lib_pins -quiet $library/$cell/*]]
  puts [format "OPENED  %s: library %s, cell %s with %d pins" $file $library $cell $pins]
}
