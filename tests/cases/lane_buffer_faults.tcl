# ============================================================================
# lane_buffer_faults.tcl  Stitched top with two lane buffer faults
# ============================================================================

# The buffer of rxclk_5 is taken out, so that the port meets u_pair2/rxclk_1
# directly, and the buffer of rx_data_6[17] is moved 3 um east of its pin.
# The floorplan check must fail lane/buffers on rxclk_5 and lane/placement
# on rx_data_6[17].

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# rxclk_5 without its buffer
# ----------------------------------------------------------------------------

set buffer    [$block findInst lane_buffer_rxclk_5]
set port_net  [[$buffer findITerm A] getNet]
set inner_net [[$buffer findITerm Y] getNet]
foreach iterm [$inner_net getITerms] {
  if {[$iterm getInst] ne $buffer} {
    set pin $iterm
  }
}
# Placement marked the buffer and both nets dont_touch, which odb enforces,
# so the marks are lifted first.
$buffer setDoNotTouch 0
$port_net setDoNotTouch 0
$inner_net setDoNotTouch 0
odb::dbInst_destroy $buffer
$pin disconnect
$pin connect $port_net
odb::dbNet_destroy $inner_net
puts "case: rxclk_5 meets [[$pin getInst] getName]/[[$pin getMTerm] getName] without a buffer"

# ----------------------------------------------------------------------------
# rx_data_6[17] away from its pin
# ----------------------------------------------------------------------------

set buffer [$block findInst lane_buffer_rx_data_6_17]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y
$buffer setPlacementStatus FIRM
puts "case: [$buffer getName] moved 3 um east"

write_db $::env(CASE_OUT)
