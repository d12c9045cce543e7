# Own simulation checks: four-state reset and timed clock switch

CHECK_DIR ?= $(or $(BUILD),build/trg)/checks
NETLIST ?=
SWITCH_SEED ?= 1
SWITCH_PLUSARGS ?=

.PHONY: check-reset-x check-reset-x-case check-switch check-switch-case

check-reset-x:
	python3 scripts/check_reset_x.py --out $(CHECK_DIR)/reset_x$(if $(NETLIST),_netlist) $(if $(NETLIST),--netlist $(NETLIST))

check-switch:
	python3 scripts/check_switch.py --out $(CHECK_DIR)/switch --seed $(SWITCH_SEED) $(SWITCH_PLUSARGS)

# Each check must fail on its bad input and say why
check-reset-x-case:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/check_reset_x.py --out $(CHECK_DIR)/reset_x_case \
	  --patch tests/cases/reset_x_valid_unreset.patch > $(CHECK_DIR)/reset_x_case.log 2>&1
	while read -r line; do grep -qF "$$line" $(CHECK_DIR)/reset_x_case.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/reset_x_valid_unreset.expect

check-switch-case:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/check_switch.py --out $(CHECK_DIR)/switch_case --seed $(SWITCH_SEED) \
	  --patch tests/cases/clock_switch_early_enable.patch > $(CHECK_DIR)/switch_case.log 2>&1
	while read -r line; do grep -qF "$$line" $(CHECK_DIR)/switch_case.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/clock_switch_early_enable.expect

# TopMetal2 spacing beside wide lines, on the streamed layout
GDS ?= $(BUILD)/8_final.gds

.PHONY: check-tm2 check-tm2-case

check-tm2: $(GDS)
	python3 scripts/check_tm2_spacing.py $(GDS)

check-tm2-case:
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/tm2_wide_pair.py $(CHECK_DIR)/tm2_wide_pair.gds
	! python3 scripts/check_tm2_spacing.py $(CHECK_DIR)/tm2_wide_pair.gds > $(CHECK_DIR)/tm2_case.log 2>&1
	while read -r line; do grep -qF "$$line" $(CHECK_DIR)/tm2_case.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/tm2_wide_pair.expect
