# The whole sign-off: every stage to GDS with the ECO, the hand-off views, the project's own checks and the
# sign-off command. Every part runs even when an earlier one fails; the target fails if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.

.PHONY: signoff

signoff:
	$(MAKE) eco views
	status=0; \
	for target in checks check-reset-x check-reset-x-netlist check-floorplan; do \
	  $(MAKE) -k $$target || status=1; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN) || status=1; \
	exit $$status
