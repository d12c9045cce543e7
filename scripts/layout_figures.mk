# Cell census and layout picture of the final database

CENSUS_DB ?= $(BUILD)/8_final.odb
PICTURE_DEF ?= $(BUILD)/8_final.def
PICTURE_PNG ?= $(REPORT_DIR)/layout.png

.PHONY: cell-census layout-picture

cell-census: $(CENSUS_DB)
	@mkdir -p $(REPORT_DIR)
	$(OPENROAD_PYTHON) scripts/cell_census.py $(CENSUS_DB) 2>&1 | grep -v '^swig/python detected' \
	  | tee $(REPORT_DIR)/cell_census.txt

# The DEF is written beside the GDS.
$(BUILD)/8_final.def: $(BUILD)/8_final.gds ;

layout-picture: $(PICTURE_DEF)
	@mkdir -p $(dir $(PICTURE_PNG))
	python3 scripts/layout_picture.py $(PICTURE_DEF) $(PICTURE_PNG)
