# Wire estimate at global route against extraction

RC_ROUTED_DB ?= $(BUILD)/8_final.odb
RC_SPEF ?= $(VIEWS_DIR)/trg_slow.spef
RC_GRT_DB ?= $(BUILD)/6_grt.odb
RC_LAYER_RC ?= flow/layer_rc.tcl
RC_DIR ?= $(BUILD)/rc_compare
RC_PATHS ?= 200

.PHONY: rc-compare rc-compare-case

# One session reads the extraction, then the global-route database is timed on the same endpoints
# with the kit's RC alone and with RC_LAYER_RC on top.
define rc_session
	RC_VIEW=$(2) RC_DB=$(3) RC_OUT=$(RC_DIR)/$(1) $(4) $(OPENROAD) scripts/rc_compare.tcl > $(RC_DIR)/$(1).log 2>&1 \
	  || { tail -n 5 $(RC_DIR)/$(1).log; exit 1; }
endef

rc-compare:
	@mkdir -p $(RC_DIR)
	python3 scripts/rc_compare.py check-spef $(RC_SPEF)
	$(call rc_session,extracted,extracted,$(RC_ROUTED_DB),RC_SPEF=$(RC_SPEF) RC_PATHS=$(RC_PATHS))
	python3 scripts/rc_compare.py endpoints $(RC_DIR)/extracted.paths.tsv --count $(RC_PATHS) > $(RC_DIR)/endpoints.txt
	$(call rc_session,kit,estimated,$(RC_GRT_DB),RC_ENDPOINTS=$(RC_DIR)/endpoints.txt RC_GRT_LENGTHS=1)
	$(call rc_session,layer_rc,estimated,$(RC_GRT_DB),RC_ENDPOINTS=$(RC_DIR)/endpoints.txt RC_LAYER_RC=$(RC_LAYER_RC))
	python3 scripts/rc_compare.py nets --def $(RC_DIR)/extracted.def --spef $(RC_SPEF) \
	  --rc $(PLATFORM_DIR)/setRC.tcl --estimated $(RC_DIR)/kit.nets.tsv --grt-lengths $(RC_DIR)/kit.grt_lengths.tsv \
	  --out $(RC_DIR)/nets.txt
	python3 scripts/rc_compare.py paths --extracted $(RC_DIR)/extracted.paths.tsv --count $(RC_PATHS) \
	  --estimated kit=$(RC_DIR)/kit.matched.tsv --estimated layer_rc=$(RC_DIR)/layer_rc.matched.tsv \
	  --out $(RC_DIR)/paths.txt

# A SPEF cut off inside a net must stop the comparison before any session starts
RC_CASE_DIR := $(RC_DIR)/cases

rc-compare-case:
	@rm -rf $(RC_CASE_DIR) && mkdir -p $(RC_CASE_DIR)
	python3 tests/cases/rc_compare_truncated_spef.py $(RC_CASE_DIR)/truncated.spef
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rc-compare \
	  RC_SPEF=$(RC_CASE_DIR)/truncated.spef RC_DIR=$(RC_CASE_DIR) > $(RC_CASE_DIR)/case.log 2>&1
	while read -r line; do grep -qF "$$line" $(RC_CASE_DIR)/case.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/rc_compare_truncated_spef.expect
	! test -e $(RC_CASE_DIR)/extracted.log
