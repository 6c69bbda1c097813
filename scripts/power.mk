# Standard-cell power at the typical corner

POWER_IDLE_LIMIT := 15
POWER_PARTIAL_LIMIT := 50
STA ?= sta -no_splash -exit
SPEF ?=
POWER_WORK ?=
POWER_REUSE ?=
POWER_REPORT ?= report.txt

# Clock, constraints and limits of the part
# A grade sets all three. The files are named to the script only where they
# differ from its defaults, which are the released part's.
POWER_RELEASED_SDC := constraints/vertexer_func.sdc
POWER_RELEASED_LIMITS := signoff/vertexer.limits.toml
POWER_PERIOD_NS ?=
POWER_SDC ?= $(POWER_RELEASED_SDC)
POWER_LIMITS ?= $(POWER_RELEASED_LIMITS)
POWER_PERIOD_OPTION = $(if $(POWER_PERIOD_NS), --period-ns $(POWER_PERIOD_NS))
POWER_SDC_OPTION = $(if $(filter-out $(POWER_RELEASED_SDC),$(POWER_SDC)), --sdc $(POWER_SDC))
POWER_LIMITS_OPTION = $(if $(filter-out $(POWER_RELEASED_LIMITS),$(POWER_LIMITS)), --limits $(POWER_LIMITS))

.PHONY: power

# Run the three simulations side by side at four threads each
power: THREADS = 4
power:
	SIM_GATES='$(SIM_GATES)' SIM_DUMP='$(SIM_DUMP)' SIM_ACTIVITY='$(SIM_ACTIVITY)' STA='$(STA)' \
	  scripts/power_report $(NETLIST) $(if $(SPEF),--spef $(SPEF)) \
	  $(if $(POWER_WORK),--work $(POWER_WORK)) $(if $(filter 1,$(POWER_REUSE)),--reuse) --report $(POWER_REPORT) \
	  --idle-limit $(POWER_IDLE_LIMIT) --partial-limit $(POWER_PARTIAL_LIMIT)$(POWER_PERIOD_OPTION)$(POWER_SDC_OPTION)$(POWER_LIMITS_OPTION)
