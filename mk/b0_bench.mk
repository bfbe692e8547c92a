# Release 4.0: design description, model check, bench runs and the revision check's fault, on the base's copy

# B0, B0_BUILD, B0_SRC and REVISION_CHECK come from mk/b0.mk
B0_BENCH_OUT = $(B0_BUILD)/bench_sim
B0_FAULT_OUT = $(B0_BUILD)/revision_fault

.PHONY: b0-design b0-model-check b0-bench-sim b0-check-revision-fault b0-ci-signoff

# Design description for sign-off: the copy's files with release 1.1's cases, which the copy holds
b0-design: $(B0_BUILD)/design.json

$(B0_BUILD)/design.json: $(B0_SRC)/.patched scripts/eco_design_json.py
	python3 scripts/eco_design_json.py --copy $(B0_SRC) --out $@

# The base has release 1.1's function, so release 1.1's model, cases and bench stand for it. Its
# copy must hold them unchanged, and release 1.1's check shows that the cases are what the model
# generates.
b0-model-check: b0-src
	$(MAKE) eco1-model-check
	diff -r $(ECO_SRC)/model $(B0_SRC)/model
	diff -r $(ECO_SRC)/tests $(B0_SRC)/tests
	diff -r $(ECO_SRC)/tb $(B0_SRC)/tb

# The copy's own script, run from the copy, so that the simulator reads the revision wrapper
b0-bench-sim: b0-src
	cd $(B0_SRC) && python3 scripts/bench_sim.py --simulator $(abspath $(SIM_BENCH)) \
	  $(if $(BENCH_MAX_EXTRA_LATENCY),--max-extra-latency $(BENCH_MAX_EXTRA_LATENCY)) \
	  $(if $(BENCH_MIN_PIXELS_PER_LANE_CYCLE),--min-pixels-per-lane-cycle $(BENCH_MIN_PIXELS_PER_LANE_CYCLE)) \
	  --lanes 2 --out $(abspath $(B0_BENCH_OUT))/two_lanes

# The revision check must fail where synthesis folded a bit into the read multiplexer. The folded
# netlist is a copy of synth.v in which every load of bit 1's tie (revision 2 puts it on the TIEHI
# cell) takes the constant instead, so the tie drives nothing. Only bit 1 may fail.
b0-check-revision-fault: $(B0_BUILD)/synth.v
	@mkdir -p $(B0_FAULT_OUT)
	@net=$$(sed -n '/u_revision\.u_bit1_high /,/;/ s/^.*\.H(\([^)]*\)).*$$/\1/p' $<); \
	  [ -n "$$net" ] || { echo "REVISION FAULT FAIL: no net on u_revision.u_bit1_high in $<"; exit 1; }; \
	  sed -E "/\.H\($$net\)/! s/\($$net\)/(1'b1)/" $< > $(B0_FAULT_OUT)/synth_folded.v; \
	  echo "bit 1 folded: the loads of $$net take 1'b1 in $(B0_FAULT_OUT)/synth_folded.v"
	@status=0; $(REVISION_CHECK) $(B0_FAULT_OUT)/synth_folded.v > $(B0_FAULT_OUT)/check.log 2>&1 || status=$$?; \
	  cat $(B0_FAULT_OUT)/check.log; \
	  if [ $$status -eq 0 ]; then echo "REVISION FAULT FAIL: the check passed the folded netlist"; exit 1; fi; \
	  if ! grep -q '^bit 1: FAIL' $(B0_FAULT_OUT)/check.log || grep -qE '^bit [02-7]: FAIL' $(B0_FAULT_OUT)/check.log; then \
	    echo "REVISION FAULT FAIL: the check did not fail on bit 1 alone"; exit 1; fi
	@echo "REVISION FAULT PASS: the check fails on the netlist with bit 1 folded"

# The base's part of the README's test command on its sources: sign-off's design, bench and coverage
b0-ci-signoff: $(B0_BUILD)/design.json
	signoff run signoff/$(B0).toml --only design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/$(B0)_ci
