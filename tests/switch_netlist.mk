# Timed clock switch on the final netlist, with SDF of the routed layout

CHECK_DIR ?= $(or $(BUILD),build/trg)/checks
THREADS ?= 8
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)
SWITCH_SEED ?= 1
SWITCH_PLUSARGS ?=
CORNER ?= slow

SWITCH_NETLIST_DIR = $(CHECK_DIR)/switch_netlist_$(CORNER)
SWITCH_SDF = $(CHECK_DIR)/sdf/trg_$(CORNER).sdf

.PHONY: check-switch-netlist check-switch-netlist-case final-switch-netlist-slow final-switch-netlist-fast

# One corner a session, from that corner's extracted parasitics
$(CHECK_DIR)/sdf/trg_%.sdf: $(BUILD)/8_final.odb $(VIEWS_DIR)/trg_%.spef scripts/write_sdf.tcl constraints/func_fast.sdc
	@mkdir -p $(@D)
	CORNER=$* SDF_DB=$(BUILD)/8_final.odb SDF_SPEF=$(VIEWS_DIR)/trg_$*.spef SDF_OUT=$@ \
	  $(OPENROAD) scripts/write_sdf.tcl > $(@D)/write_$*.log 2>&1 || { tail -n 20 $(@D)/write_$*.log; exit 1; }

check-switch-netlist: $(SWITCH_SDF)
	python3 scripts/check_switch.py --out $(SWITCH_NETLIST_DIR) --seed $(SWITCH_SEED) \
	  --netlist $(VIEWS_DIR)/trg.v --sdf $(SWITCH_SDF) $(SWITCH_PLUSARGS)

final-switch-netlist-slow final-switch-netlist-fast: final-switch-netlist-%: views
	$(MAKE) --no-print-directory check-switch-netlist CORNER=$*

# The check must fail when one clock buffer's rising delay grows by 0.6 ns. The first switch
# each way is enough, because the short high phase comes in every cycle.
SWITCH_CASE_DIR = $(CHECK_DIR)/switch_netlist_case

check-switch-netlist-case: $(SWITCH_SDF)
	@mkdir -p $(SWITCH_CASE_DIR)
	python3 tests/cases/switch_leaf_rise.py $(VIEWS_DIR)/trg.v $(SWITCH_SDF) $(SWITCH_CASE_DIR)/trg_leaf_rise.sdf
	! python3 scripts/check_switch.py --out $(SWITCH_CASE_DIR) --seed $(SWITCH_SEED) \
	  --netlist $(VIEWS_DIR)/trg.v --sdf $(SWITCH_CASE_DIR)/trg_leaf_rise.sdf +switches=1 +stops=0 \
	  > $(SWITCH_CASE_DIR).log 2>&1
	while read -r line; do grep -qF "$$line" $(SWITCH_CASE_DIR).log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/switch_leaf_rise.expect
