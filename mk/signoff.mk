# Sign-off of the released configurations. SIGNOFF_FLAGS=--record writes each run's figures to
# runs/signoff.csv, and SIGNOFF_FLAGS_4.1=--record (say) those of one release's run only.

.PHONY: signoff signoff-1.0

# Release 1.0 alone: every stage to GDS with the ECO, the hand-off views, the project's own checks and
# the sign-off command. Every part runs even when an earlier one fails; the target fails if any did.
signoff-1.0:
	$(MAKE) eco views
	status=0; \
	for target in checks check-reset-x check-reset-x-netlist check-floorplan; do \
	  $(MAKE) -k $$target || status=1; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN) || status=1; \
	exit $$status

# Every release from one command: releases 1.0, 1.1, 2.0, 3.0, 4.0, 4.1, 5.0 and 6.0, each with the parts of
# its own sign-off target (layout and views, own checks and proofs, the sign-off command), into its own
# build and sign-off folders. Only real dependencies order the parts: release 1.1's ECO starts from
# release 1.0's database and release 4.1's stepping from release 4.0's, and the checks of every release
# compare LEFs with release 1.0's (4.0's, or for release 6.0 release 3.0's) views. Everything else runs
# side by side, up to SIGNOFF_JOBS parts at a time, each sign-off run on SIGNOFF_CORES cores, so that three runs together keep
# the 15 cores busy. A sign-off run takes up to about 10 GB at its peak, and four side by side ran the
# 47 GB machine out of memory. The layouts keep THREADS, which their results depend on. The sources of
# every release are made first, since several copies start from the same patched copy.
SIGNOFF_JOBS := 3
SIGNOFF_CORES := 5
SIGNOFF_ALL = $(SIGNOFF_OUT)/all
# Longest chains first, so that the runs of releases 6.0 and 5.0 start early and the pairs that wait on
# each other start at once
SIGNOFF_RELEASES := 6.0 5.0 4.0 1.0 4.1 1.1 2.0 3.0

# Targets of each release's parts, each made by a make of its own, in order
SIGNOFF_LAYOUT_1.0 := eco views
SIGNOFF_LAYOUT_1.1 := eco1-views
SIGNOFF_LAYOUT_2.0 := grade-layout grade-views $(GRADE_BUILD)/design.json
SIGNOFF_LAYOUT_3.0 := lane1-layout lane1-views $(LANE1_BUILD)/design.json
SIGNOFF_LAYOUT_4.0 := b0-layout b0-views $(B0_BUILD)/design.json
SIGNOFF_LAYOUT_4.1 := b1-route b1-views $(B1_BUILD)/design.json $(B1_BUILD)/synth.v
SIGNOFF_LAYOUT_5.0 := c0-layout c0-views $(C0_BUILD)/design.json
SIGNOFF_LAYOUT_6.0 := d0-layout d0-views $(D0_BUILD)/design.json
SIGNOFF_CHECKS_1.0 := checks check-reset-x check-reset-x-netlist check-floorplan
SIGNOFF_CHECKS_1.1 := eco1-checks eco1-equiv
SIGNOFF_CHECKS_2.0 := grade-checks grade-equiv
SIGNOFF_CHECKS_3.0 := lane1-checks lane1-equiv
SIGNOFF_CHECKS_4.0 := b0-checks b0-equiv
SIGNOFF_CHECKS_4.1 := b1-checks b1-equiv-route
SIGNOFF_CHECKS_5.0 := c0-checks c0-equiv c0-own-checks
SIGNOFF_CHECKS_6.0 := d0-checks d0-equiv d0-own-checks
SIGNOFF_NAME_1.0 := $(DESIGN)
SIGNOFF_NAME_1.1 := $(ECO)
SIGNOFF_NAME_2.0 := $(GRADE)
SIGNOFF_NAME_3.0 := $(LANE1)
SIGNOFF_NAME_4.0 := $(B0)
SIGNOFF_NAME_4.1 := $(B1)
SIGNOFF_NAME_5.0 := $(C0)
SIGNOFF_NAME_6.0 := $(D0)

# signoff_part(part, part that must have passed or nothing, commands). The commands' output goes to
# the part's log and their result to its status file. The part itself never fails, so that the other
# releases go on; the summary fails instead.
signoff_part = @mkdir -p $(SIGNOFF_ALL); \
  if [ -n "$(2)" ] && [ "$$(cat $(SIGNOFF_ALL)/$(2).status 2>/dev/null)" != PASS ]; then \
    echo "NOT RUN" > $(SIGNOFF_ALL)/$(1).status; echo "$(1): not run, since $(2) did not pass"; \
  else \
    echo "$(1): started at $$(date +%T), log in $(SIGNOFF_ALL)/$(1).log"; \
    if ( $(3) ) > $(SIGNOFF_ALL)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
    echo $$result > $(SIGNOFF_ALL)/$(1).status; echo "$(1): $$result at $$(date +%T)"; \
    [ $$result = PASS ] || grep -E 'FAIL|Error' $(SIGNOFF_ALL)/$(1).log | tail -5 | sed 's/^/  /'; \
  fi

.PHONY: signoff-sources
signoff-sources:
	$(call signoff_part,sources,,$(MAKE) eco1-src lane1-src b0-src b1-src c0-src d0-src)

# release_parts(release, layout part that its layout starts from or nothing, checks part before its
# own, other layout parts that its checks read). The checks parts run one after another, since they
# share the project's check scripts' outputs.
define release_parts
.PHONY: signoff-$(1)-layout signoff-$(1)-checks signoff-$(1)-run
signoff-$(1)-layout: signoff-sources $(if $(2),signoff-$(2)-layout)
	$$(call signoff_part,$(1)-layout,$(if $(2),$(2)-layout,sources),for target in $$(SIGNOFF_LAYOUT_$(1)); do $$(MAKE) $$$$target || exit 1; done)

signoff-$(1)-checks: signoff-$(1)-layout signoff-1.0-layout $(if $(2),signoff-$(2)-layout) $(if $(3),signoff-$(3)-checks) \
  $(foreach part,$(4),signoff-$(part)-layout)
	$$(call signoff_part,$(1)-checks,$(1)-layout,status=0; \
	  for target in $$(SIGNOFF_CHECKS_$(1)); do $$(MAKE) -k $$$$target || status=1; done; exit $$$$status)

signoff-$(1)-run: signoff-$(1)-layout
	$$(call signoff_part,$(1)-run,$(1)-layout,signoff run signoff/$$(SIGNOFF_NAME_$(1)).toml -j $$(SIGNOFF_CORES) \
	  $$(SIGNOFF_FLAGS) $$(SIGNOFF_FLAGS_$(1)) --out $$(SIGNOFF_OUT)/$$(SIGNOFF_NAME_$(1)))
endef
$(eval $(call release_parts,5.0,,))
$(eval $(call release_parts,6.0,,5.0,3.0))
$(eval $(call release_parts,1.0,,6.0))
$(eval $(call release_parts,4.0,,1.0))
$(eval $(call release_parts,1.1,1.0,4.0))
$(eval $(call release_parts,4.1,4.0,1.1))
$(eval $(call release_parts,2.0,,4.1))
$(eval $(call release_parts,3.0,,2.0))

# Runs first: they are the longest parts
SIGNOFF_PARTS := $(foreach part,layout run checks,$(foreach release,$(SIGNOFF_RELEASES),$(release)-$(part)))

signoff:
	rm -rf $(SIGNOFF_ALL)
	@start=$$(date +%s); \
	$(MAKE) -j$(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_PARTS)); \
	echo "Sign-off of every release took $$(( ($$(date +%s) - start) / 60 )) minutes, logs in $(SIGNOFF_ALL):"; \
	status=0; \
	for part in sources $(SIGNOFF_PARTS); do \
	  result=$$(cat $(SIGNOFF_ALL)/$$part.status 2>/dev/null || echo "NOT RUN"); \
	  printf '  %-12s %s\n' $$part "$$result"; \
	  [ "$$result" = PASS ] || status=1; \
	done; \
	exit $$status
