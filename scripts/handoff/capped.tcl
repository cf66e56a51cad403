# ============================================================================
# capped.tcl  Flow script run at the hand-off's thread count
# ============================================================================

# The level setups fix their own thread count. Every later request is held
# to HANDOFF_THREADS, so a view session never runs wider than the hand-off.
set thread_cap $::env(HANDOFF_THREADS)
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::thread_cap)}]
}
set_thread_count $thread_cap

source $::env(HANDOFF_SCRIPT)
