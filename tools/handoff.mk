# Hand-off timer hook

# The timing-model and constraint sessions of the hand-off source this file
# after opening the design. No layout stage reads it.
HANDOFF_TIMER_HOOK := tools/handoff_timer.tcl
export HANDOFF_TIMER_HOOK
