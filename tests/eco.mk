# The timing ECO's clock-wire guard must fail on a clock branch cut as on the third layout
ECO_CASE_DIR := $(BUILD)/cases/eco_clock_wire_cut

.PHONY: check-eco-case

check-eco-case: $(BUILD)/7_route.odb
	@mkdir -p $(ECO_CASE_DIR)
	$(OPENROAD_PYTHON) tests/cases/eco_clock_wire_cut.py $< $(ECO_CASE_DIR) > $(ECO_CASE_DIR)/case.log 2>&1
	! BUILD=$(ECO_CASE_DIR) $(OPENROAD) flow/eco.tcl > $(ECO_CASE_DIR)/check.log 2>&1
	while read -r line; do grep -qF "$$line" $(ECO_CASE_DIR)/check.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/eco_clock_wire_cut.expect
