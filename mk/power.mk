# Power breakdown of a sign-off run's report

POWER_FLAGS ?=

.PHONY: power-breakdown

power-breakdown:
	@if [ -z "$(POWER_RUN)" ]; then \
	  echo "power-breakdown: give POWER_RUN, a sign-off run folder (report.json and power/instances.tsv)"; \
	  exit 1; \
	fi
	python3 scripts/power_breakdown.py $(POWER_RUN) $(POWER_FLAGS)
