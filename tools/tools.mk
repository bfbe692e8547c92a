# Tool calls for the flow, included by the top-level Makefile

THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim --threads $(THREADS)
SIM_BENCH := tools/sim_bench.sh

# The equivalence checker takes its thread count from the job file (threads: $(THREADS)).
EQUIV := eqcheck

# Layout hooks: commands and options that only the layout tool has
LAYOUT_HOOKS ?= tools/hooks
export LAYOUT_HOOKS

# Synthesis
SYNTH_DIR := build/giraffine_dms
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SOURCES := $(sort $(wildcard rtl/*.v))
SYNTH_SDC := constraints/giraffine_dms.func.sdc

# Synthesis reruns when the checksum of its inputs changes, not their dates
$(SYNTH_DIR)/synth.stamp: FORCE
	@mkdir -p $(SYNTH_DIR)/logs
	@sha256sum $(SYNTH_SCRIPT) $(SYNTH_SOURCES) $(SYNTH_SDC) tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)/logs
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/logs/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(SYNTH_DIR)/logs/synth.log; exit 1; }
