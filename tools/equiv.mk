# Equivalence of the synthesized and layout netlists with the RTL

EQUIV_SCRIPT := tools/equiv.sh
EQUIV_DIR := $(SYNTH_DIR)/equiv

.PHONY: equiv equiv-layout

equiv: $(SYNTH_DIR)/synth.v $(EQUIV_SCRIPT)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(EQUIV_SCRIPT) synth "$(or $(EQUIV_NETLIST),$<)" \
	  $(EQUIV_DIR)/synth $(SYNTH_DIR)/stages $(THREADS)

# The layout netlist written last, from 3_place.v to 6_final.v. A newer placement makes an older
# final netlist stale, so the date decides, not the stage. The ECO netlist is left out because a
# functional ECO is proved against its patched RTL.
EQUIV_LAYOUT_NETLISTS = $(wildcard $(SYNTH_DIR)/[3-6]_[a-z]*.v)

equiv-layout: $(EQUIV_SCRIPT)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(EQUIV_SCRIPT) layout \
	  "$(or $(EQUIV_NETLIST),$(if $(EQUIV_LAYOUT_NETLISTS),$(firstword $(shell ls -t $(EQUIV_LAYOUT_NETLISTS)))))" \
	  $(EQUIV_DIR)/layout $(SYNTH_DIR)/stages $(THREADS)
