# Standard-cell power at the typical corner

POWER_IDLE_LIMIT := 15
POWER_PARTIAL_LIMIT := 50
STA ?= sta -no_splash -exit
SPEF ?=
POWER_WORK ?=
POWER_REUSE ?=

.PHONY: power

# Run the three simulations side by side at four threads each
power: THREADS = 4
power:
	SIM_GATES='$(SIM_GATES)' SIM_DUMP='$(SIM_DUMP)' SIM_ACTIVITY='$(SIM_ACTIVITY)' STA='$(STA)' \
	  scripts/power_report $(NETLIST) $(if $(SPEF),--spef $(SPEF)) \
	  $(if $(POWER_WORK),--work $(POWER_WORK)) $(if $(filter 1,$(POWER_REUSE)),--reuse) \
	  --idle-limit $(POWER_IDLE_LIMIT) --partial-limit $(POWER_PARTIAL_LIMIT)
