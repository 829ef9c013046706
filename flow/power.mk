# Power breakdown

# Keep the including Makefile's default goal, wherever this file is included
power_goal := $(.DEFAULT_GOAL)

# POWER_RUN names a whole sign-off run in build/signoff: ltm for the frozen layout, ltm_eco for the late-kit ECO.
# Each run is held to the layout it must have read.
POWER_RUN ?= ltm
POWER_DEF_ltm = $(or $(FLOW),build/flow)/6_final.def
POWER_DEF_ltm_eco = build/eco/eco.def
POWER_OUT ?= build/power/breakdown$(if $(filter-out ltm,$(POWER_RUN)),_$(POWER_RUN)).rst
POWER_LIMITS ?= signoff/ltm.limits.toml

.PHONY: power-breakdown

# Check the script on bad inputs, then break the run's power down
power-breakdown:
	@[ -n "$(POWER_DEF_$(POWER_RUN))" ] || { echo "power breakdown: FAIL no layout is known for the run $(POWER_RUN)"; exit 2; }
	python3 tests/cases/power_breakdown_bad.py build/signoff/$(POWER_RUN)
	python3 flow/power_breakdown.py build/signoff/$(POWER_RUN) --def $(POWER_DEF_$(POWER_RUN)) --limits $(POWER_LIMITS) \
	    --out $(POWER_OUT) --threads $(THREADS)

.DEFAULT_GOAL := $(power_goal)
