# Synthesis stages for the equivalence check

# Add the stages folder to the flow script's one synthesis call
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(EQUIV_STAGES)
}

# Hold the thread count to the check's own
rename set_thread_count set_thread_count_flow
proc set_thread_count {count} {
  set_thread_count_flow $::env(EQUIV_THREADS)
}

source tools/synth.tcl
