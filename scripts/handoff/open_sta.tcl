# ============================================================================
# open_sta.tcl  Hand-off netlist, SPEF and SDC opened together
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(MODE)

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach lib [concat [stdcell_libs $corner] [macro_libs]] {
  read_liberty $lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty [require_file $lib]
}

read_verilog [require_file $::env(NETLIST)]
link_design $level
set cell_count [llength [get_cells -hierarchical *]]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_spef [require_file $::env(SPEF)]
read_sdc [require_file $::env(SDC)]

# The drivers without parasitics are listed in the log, so that each one
# can be traced to an abutted pin or a net without a load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation gave no count"
}
puts $annotation

report_checks -path_delay min_max -format end

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "OPENED  %s %s %s: %d cells, %d clocks, %d drivers without parasitics, setup %.1f ps, hold %.1f ps" \
  $level $corner $mode $cell_count [llength [all_clocks]] $unannotated $setup $hold]
