# ============================================================================
# clocks.tcl  Clock figures and the lane table, flat
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# Limits
set core_insertion_limit     600.0
set core_skew_limit          100.0
set receive_margin_limit       0.0
set receive_insertion_limit  200.0
set capture_spread_limit      20.0
set transmit_skew_limit       60.0
set capture_flops             32

set failed 0
proc verdict {ok text} {
  global failed
  if {!$ok} {
    set failed 1
  }
  puts [format "%s  %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
}

# ----------------------------------------------------------------------------
# core_clk over the hierarchy
# ----------------------------------------------------------------------------

set arrivals [clock_arrivals core_clk]
if {[llength $arrivals] == 0} {
  error "no core_clk register found"
}

# Skew is the spread of late arrivals over every register, which bounds the
# launch-to-capture skew of any pair.
set core_insertion [tcl::mathfunc::max {*}$arrivals]
set core_skew      [spread $arrivals]
verdict [expr {$core_insertion <= $core_insertion_limit}] [format \
  "core_clk insertion %s: %.1f ps over %d registers, limit %.0f ps" \
  $corner $core_insertion [llength $arrivals] $core_insertion_limit]
verdict [expr {$core_skew <= $core_skew_limit}] [format \
  "core_clk skew %s: %.1f ps, limit %.0f ps" $corner $core_skew $core_skew_limit]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Receive margin is the slack against the window of 300 ps either side of
# the rxclk edge, with the SDC's uncertainty.
set table [open [file join $out_dir lane_table_$corner.csv] w]
puts $table "lane,corner,figure,value_ps,rule,limit_ps,result"

proc table_row {lane figure value rule limit} {
  global table corner
  set ok [expr "$value $rule $limit"]
  puts $table [format "%d,%s,%s,%.1f,%s,%.1f,%s" $lane $corner $figure $value $rule $limit \
    [expr {$ok ? "PASS" : "FAIL"}]]
  return $ok
}

set worst_insertion 0.0
set worst_spread    0.0
set worst_skew      0.0
set worst_margin    1.0e9
foreach lane {0 1 2 3 4 5 6 7} {
  lassign [receive_margins $lane] setup hold
  set worst_margin [expr {min($worst_margin, $setup, $hold)}]
  set ok [table_row $lane rx_setup_margin $setup >= $receive_margin_limit]
  set ok [expr {[table_row $lane rx_hold_margin $hold >= $receive_margin_limit] && $ok}]
  verdict $ok [format "rx_data_%d window %s: setup margin %.1f ps, hold margin %.1f ps, limit %.0f ps" \
    $lane $corner $setup $hold $receive_margin_limit]

  lassign [transmit_skews $lane] late early
  set worst_skew [expr {max($worst_skew, $late, $early)}]
  set ok [table_row $lane tx_data_after_txclk $late <= $transmit_skew_limit]
  set ok [expr {[table_row $lane tx_data_before_txclk $early <= $transmit_skew_limit] && $ok}]
  verdict $ok [format "tx_data_%d to txclk_%d %s: data %.1f ps after, %.1f ps before, limit %.0f ps" \
    $lane $lane $corner $late $early $transmit_skew_limit]

  set capture [clock_arrivals rxclk_$lane "*u_rx_lane[expr {$lane % 2}]*u_capture*"]
  if {[llength $capture] != $capture_flops} {
    error "rxclk_$lane reaches [llength $capture] capture flops, not $capture_flops"
  }
  set capture_spread [spread $capture]
  set worst_spread [expr {max($worst_spread, $capture_spread)}]
  verdict [table_row $lane capture_spread $capture_spread <= $capture_spread_limit] [format \
    "rxclk_%d capture spread %s: %.1f ps, limit %.0f ps" $lane $corner $capture_spread $capture_spread_limit]

  # Insertion counts from the die port, so that a buffer placed at the top
  # between the port and the partition pin shares the partition's budget.
  set lane_arrivals [clock_arrivals rxclk_$lane * [port_pin rxclk_$lane]]
  if {[llength $lane_arrivals] == 0} {
    error "no rxclk_$lane register found"
  }
  set insertion [tcl::mathfunc::max {*}$lane_arrivals]
  set worst_insertion [expr {max($worst_insertion, $insertion)}]
  verdict [table_row $lane rxclk_insertion $insertion <= $receive_insertion_limit] [format \
    "rxclk_%d insertion %s: %.1f ps from the port, limit %.0f ps" $lane $corner $insertion $receive_insertion_limit]
}
close $table

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts [format "%s  clocks %s: core_clk insertion %.1f ps (limit %.0f), skew %.1f ps (%.0f),\
 rx margin %.1f ps (%.0f), rxclk insertion %.1f ps (%.0f), capture spread %.1f ps (%.0f),\
 tx skew %.1f ps (%.0f)" \
  [expr {$failed ? "FAIL" : "PASS"}] $corner \
  $core_insertion $core_insertion_limit $core_skew $core_skew_limit \
  $worst_margin $receive_margin_limit \
  $worst_insertion $receive_insertion_limit $worst_spread $capture_spread_limit \
  $worst_skew $transmit_skew_limit]
exit $failed
