# Hand-off checks: timing models against the flat netlist, the abstract, and the north pin order

FINAL_DB ?= $(BUILD)/8_final.odb
HANDOFF_DIR ?= $(BUILD)/handoff
COMPARE_DIR := $(HANDOFF_DIR)/model_compare
COMPARE_MODES := func_fast func_slow
COMPARE_CORNERS := slow fast

.PHONY: model-compare model-compare-case check-lef check-lef-case pin-order check-pin-order check-pin-order-case

# Timing models
#
# One session for the flat netlist and one for the model, for each functional mode and corner. The
# model's session takes the flat session's reference arrivals, so the two run in that order.
define compare_session
	MODE=$(2) CORNER=$(3) SIDE=$(4) OUT=$(1)/$(4)_$(2)_$(3).txt FLAT_REPORT=$(1)/flat_$(2)_$(3).txt MODEL_LIB=$(5) \
	  $(OPENROAD) scripts/model_compare.tcl > $(1)/$(4)_$(2)_$(3).log 2>&1 \
	  || { tail -n 5 $(1)/$(4)_$(2)_$(3).log; exit 1; }
endef

model-compare:
	@mkdir -p $(COMPARE_DIR)
	for mode in $(COMPARE_MODES); do \
	  for corner in $(COMPARE_CORNERS); do \
	    $(call compare_session,$(COMPARE_DIR),$${mode},$${corner},flat,); \
	    $(call compare_session,$(COMPARE_DIR),$${mode},$${corner},model,); \
	  done; \
	done
	python3 scripts/model_compare.py --dir $(COMPARE_DIR) --sdc-dir $(VIEWS_DIR) --table $(REPORT_DIR)/model_compare.txt

# The comparison must fail on a model whose fe_dac_valid arc is 100 ps slow
MODEL_CASE_DIR := $(HANDOFF_DIR)/cases/model_arc_shifted

model-compare-case:
	@mkdir -p $(MODEL_CASE_DIR)
	python3 tests/cases/model_arc_shifted.py $(VIEWS_DIR)/trg_func_fast_slow.lib $(MODEL_CASE_DIR)/trg_func_fast_slow.lib
	$(call compare_session,$(MODEL_CASE_DIR),func_fast,slow,flat,)
	$(call compare_session,$(MODEL_CASE_DIR),func_fast,slow,model,$(MODEL_CASE_DIR)/trg_func_fast_slow.lib)
	! python3 scripts/model_compare.py --dir $(MODEL_CASE_DIR) --sdc-dir $(VIEWS_DIR) --modes func_fast --corners slow \
	  > $(MODEL_CASE_DIR)/check.log 2>&1
	while read -r line; do grep -qF "$$line" $(MODEL_CASE_DIR)/check.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/model_arc_shifted.expect

# Abstract against the final database
check-lef:
	$(OPENROAD_PYTHON) scripts/check_lef.py $(VIEWS_DIR)/trg.lef $(FINAL_DB) 2>&1 | grep -v '^swig/python detected'

LEF_CASE_DIR := $(HANDOFF_DIR)/cases/lef_pin_moved

check-lef-case:
	@mkdir -p $(LEF_CASE_DIR)
	python3 tests/cases/lef_pin_moved.py $(VIEWS_DIR)/trg.lef $(LEF_CASE_DIR)/trg.lef
	! $(OPENROAD_PYTHON) scripts/check_lef.py $(LEF_CASE_DIR)/trg.lef $(FINAL_DB) > $(LEF_CASE_DIR)/check.log 2>&1
	while read -r line; do grep -qF "$$line" $(LEF_CASE_DIR)/check.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/lef_pin_moved.expect

# North pin order
#
# pin-order writes the repository's copy. The check compares a fresh one with the interface
# specification and with that copy.
pin-order:
	$(OPENROAD_PYTHON) scripts/pin_order.py $(FINAL_DB) doc/north_pins.csv 2>&1 | grep -v '^swig/python detected'

check-pin-order:
	@mkdir -p $(HANDOFF_DIR)
	$(OPENROAD_PYTHON) scripts/pin_order.py $(FINAL_DB) $(HANDOFF_DIR)/north_pins.csv 2>&1 | grep -v '^swig/python detected'
	python3 scripts/check_pin_order.py $(HANDOFF_DIR)/north_pins.csv --committed doc/north_pins.csv

PIN_CASE_DIR := $(HANDOFF_DIR)/cases/pin_order_swapped

check-pin-order-case:
	@mkdir -p $(PIN_CASE_DIR)
	$(OPENROAD_PYTHON) tests/cases/pin_order_swapped.py $(FINAL_DB) $(PIN_CASE_DIR) > /dev/null 2>&1
	$(OPENROAD_PYTHON) scripts/pin_order.py $(PIN_CASE_DIR)/8_final.odb $(PIN_CASE_DIR)/north_pins.csv > /dev/null 2>&1
	! python3 scripts/check_pin_order.py $(PIN_CASE_DIR)/north_pins.csv > $(PIN_CASE_DIR)/check.log 2>&1
	while read -r line; do grep -qF "$$line" $(PIN_CASE_DIR)/check.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/pin_order_swapped.expect
