# The whole sign-off: every stage to GDS with the ECO, the hand-off views, the project's own checks and the
# sign-off command. Every part runs even when an earlier one fails; the target fails if any did.

.PHONY: signoff

signoff:
	$(MAKE) eco views
	status=0; \
	for target in checks check-reset-x check-reset-x-netlist check-floorplan; do \
	  $(MAKE) $$target || status=1; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/$(DESIGN) || status=1; \
	exit $$status
