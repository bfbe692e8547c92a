# Release 5.0: clock edges at every SRAM macro per frame of the bench's workload, against the line buffers'
# accesses, on release 5.0's RTL and on release 4.1's

# C0_BUILD and C0_SRC come from mk/c0.mk, B1_SRC from mk/b1.mk
C0_EDGES_OUT = $(C0_BUILD)/edges
C0_EDGES_REPORT = $(C0_BUILD)/checks/sram_edges.txt
C0_EDGES_ON_B1 = $(C0_BUILD)/edges_on_b1

# Macros in the three line buffers
C0_EDGES_MACROS = 14

# Each copy runs its own RTL and patched bench with the project's SRAM models
C0_SRAM_EDGES = python3 scripts/sram_edges.py --simulator $(SIM_BENCH) --models tb/models

.PHONY: c0-sram-edges c0-sram-edges-on-b1

c0-sram-edges: c0-src
	$(C0_SRAM_EDGES) --copy $(C0_SRC) --out $(C0_EDGES_OUT) --report $(C0_EDGES_REPORT)

# Release 4.1 clocks its macros at every edge of clk_pix. The count must fail there on a miss of the rule
# (exit 1, where 2 is a count that could not run), at every macro, with an edge in every cycle without an
# access, and on nothing else.

# Another copy in place of release 4.1's, to see this target fail
C0_EDGES_ON_B1_SRC ?= $(B1_SRC)

c0-sram-edges-on-b1: b1-src
	@rm -rf $(C0_EDGES_ON_B1)
	@mkdir -p $(C0_EDGES_ON_B1)
	@log=$(C0_EDGES_ON_B1)/sram_edges.log; status=0; \
	  $(C0_SRAM_EDGES) --copy $(C0_EDGES_ON_B1_SRC) --out $(C0_EDGES_ON_B1) \
	    --report $(C0_EDGES_ON_B1)/sram_edges.txt > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  if [ $$status -ne 1 ]; then \
	    echo "C0 SRAM EDGES ON B1 FAIL: the count exits $$status, not 1 for a miss of the rule"; exit 1; fi; \
	  idle='^FAIL .*: ([0-9]+) edges beyond its accesses, in \1 cycles without one$$'; \
	  other=$$(grep '^FAIL ' $$log | grep -vE "$$idle"); \
	  if [ -n "$$other" ]; then \
	    echo "C0 SRAM EDGES ON B1 FAIL: the count fails on more than idle edges:"; echo "$$other"; exit 1; fi; \
	  macros=$$(grep -cE "$$idle" $$log); \
	  if [ "$$macros" -ne $(C0_EDGES_MACROS) ]; then \
	    echo "C0 SRAM EDGES ON B1 FAIL: $$macros of the $(C0_EDGES_MACROS) macros see an edge in every idle cycle"; \
	    exit 1; fi; \
	  echo "C0 SRAM EDGES ON B1 PASS: the count fails on release 4.1's RTL, with $$macros macros clocked in every idle cycle"
