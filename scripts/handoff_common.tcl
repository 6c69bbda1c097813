# Shared steps of the hand-off sessions

# Take the timer settings that bring the router's reading to sign-off's
proc handoff_timer_settings {} {
  if {![info exists ::env(HANDOFF_TIMER_HOOK)] || $::env(HANDOFF_TIMER_HOOK) eq ""} {
    flow_fail "HANDOFF_TIMER_HOOK is not set"
  }
  if {![file exists $::env(HANDOFF_TIMER_HOOK)]} {
    flow_fail "no timer hook at $::env(HANDOFF_TIMER_HOOK)"
  }
  source $::env(HANDOFF_TIMER_HOOK)
  puts "handoff: timer settings from $::env(HANDOFF_TIMER_HOOK)"
}
