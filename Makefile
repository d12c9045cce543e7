# Liardel-TRG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all exception-endpoints exception-endpoints-case rtl-lint rtl-lint-case synth floorplan pdn place scan cts repair grt route eco finish clock-report check-floorplan check-floorplan-case check-floorplan-spare-case \
        check-scan check-scan-case check-capture-hold place-timing \
        ci ci-function ci-place ci-early FORCE

all: place

# Design and kit
export DESIGN_TOP := trg
export BUILD ?= build/trg
export REPORT_DIR := $(BUILD)/reports
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_CELL := RM_IHPSG13_2P_256x32_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM_CELL).lef
export LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_SLOW := $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export SRAM_LIB_FAST := $(SRAM_DIR)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export THREADS ?= 8

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -no_init -no_splash -exit -threads $(THREADS) -python

# Synthesis
export POSITIONS ?= 4
export CLOCK_PERIOD_PS := 7500
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*
export AREA_NEEDED_MM2 := 0.73
export SERVO_MODULE := trg_servo
export SERVO_INSTANCE := u_servo

# Floorplan
# Core frozen at RTL freeze: 4:1, filled to 48% by the frozen netlist
export CORE_WIDTH_UM := 4203.36
export CORE_HEIGHT_UM := 1050.84
export CORE_MIN_HEIGHT_UM := 880
export CORE_MARGIN_UM := 10
export WEST_END_UM := 250
export SLICES := 8
export MACRO_HALO_UM := 20
export SCAN_EXCLUDE := u_system.u_clock_mux.* u_system.enable_* u_system.divider_*
export KEEP_INSTANCES := *.u_cell
export CLOCK_ROOT_CELLS := u_system.u_clock_mux.*.u_cell
# The servo's registers (their names end in Yosys's cell suffix, such as $_DFF_P_) and its clock
# gate. Holding its logic gates in the region too took setup at placement from -0.29 to -1.09 ns
# (runs/fifth_pass.rst).
export WEST_END_CELLS := u_servo.*$$_* u_servo_gate.*
export WEST_END_REGION_UM := 150
export MIN_ROUTING_LAYER := Metal1
export MAX_ROUTING_LAYER := TopMetal1

# Power grid
export SUPPLY_LAYER := TopMetal2
export TM2_WIDTH_UM := 4.0
export TM2_PITCH_UM := 91.0
export TM1_WIDTH_UM := 2.2
export TM1_PITCH_UM := 75.6
export M5_WIDTH_UM := 1.6
export M5_PITCH_UM := 30.24

# Placement and timing
export PLACE_DENSITY := 0.60
export PLACE_ROUTABILITY ?= 0
export PLACE_TIMING ?= 1
export SRAM_OUTPUT_BUFFER := sg13g2_buf_2
# Spare groups: columns and rows of groups in the west end, in each band and in each channel
export SPARE_CELLS := sg13g2_dfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 \
  sg13g2_mux2_1 sg13g2_and2_1 sg13g2_buf_4
export SPARE_GROUPS := 1,8,3,2,1,4
# Shared ties (flow/ties.tcl, TIE_SHARING=1): loads per tie (the kit's default_max_fanout) and the
# largest half-perimeter of the box round a tie's pins. Off in the release layouts so far, which
# take one tie a pin as repair_tie_fanout gives it.
export TIE_SHARING ?= 0
export TIE_MAX_FANOUT := 8
export TIE_SPAN_UM := 80
export FORWARDED_CLOCKS := fe_clk ser_clk
# Inputs that the neighbours launch on the forwarded clocks. Their model arcs take the clock
# reconvergence credit at the tree root (flow/views.tcl).
export FORWARDED_INPUTS := fe_thermo* ser_ready
export SDC_FLOW ?= constraints/flow.sdc
export SDC_FAST ?= constraints/func_fast.sdc
export SDC_SLOW ?= constraints/func_slow.sdc

# Clock tree
export CTS_ROOT_PIN := u_system.u_clock_mux.u_core_bypass.u_cell/Y
export CTS_APB_ROOT_PIN := u_system.u_clock_mux.u_apb_bypass.u_cell/X
export CTS_SOURCE_CLOCKS := clk_bp clk_loc
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_BUFFER := sg13g2_buf_8
export CTS_CLUSTER_SIZE := 8
export CTS_ROOT_OFFSET_UM := 24
export CTS_TRUNK_SPACING_UM := 2500
export CTS_SLICES_PER_BRANCH := 2
export CTS_JOIN_RADIUS_UM := 500
export CTS_JOIN_NS_PER_UM := 0.00025
export CTS_JOIN_DELAY_NS := 0.11
export CTS_JOIN_TRIALS := 4
export CTS_PAD_ROUNDS := 16
export CTS_PAD_MIN_NS := 0.12
export CTS_PAD_OVER_NS := 0.02
export CTS_CORRELATION := flow/clock_correlation.csv
export CTS_BRANCH_MAX_SINKS := 448
export CTS_LEAF_SPAN_UM := 200
export CTS_TRUNK_WIDTH := 2
export INSERTION_LIMIT_NS := 2.7
export SKEW_LIMIT_NS := 0.6
export FORWARDED_OFFSET_NS := 0.3

# Content stamps: a stage reruns when the hash of its inputs and settings changes. The temporary
# file is named by the shell's process, so that two make runs side by side do not race on it.
define stamp
	@mkdir -p $(@D) $(REPORT_DIR)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach v,$(1),'$(v)=$($(v))'); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Lint
#
# The cell and SRAM models only stand in for the macros, so their own warnings are switched off.
# Verilator -Wall on the RTL; rtl/lint_waivers.vlt waives eight warnings by rule, file and signal,
# each with its reason.
RTL_LINT_WAIVERS ?= rtl/lint_waivers.vlt
LINT_CASE_DIR := $(BUILD)/cases/lint_unused_signal

rtl-lint:
	@mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "%s"\nlint_off -file "%s"\n' \
	  $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v tb/models/$(SRAM_CELL).v > $(BUILD)/kit_cells.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --timescale 1ns/1ps -Wno-SPECIFYIGN --top-module $(DESIGN_TOP) \
	  $(BUILD)/kit_cells.vlt $(RTL_LINT_WAIVERS) -v $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v -v tb/models/$(SRAM_CELL).v $(RTL_FILES)

# The waivers must not hide a new unused signal in a file that they name.
rtl-lint-case:
	@rm -rf $(LINT_CASE_DIR) && mkdir -p $(LINT_CASE_DIR)
	cp -r rtl $(LINT_CASE_DIR)/rtl
	patch -s -d $(LINT_CASE_DIR) -p1 < tests/cases/lint_unused_signal.patch
	! $(MAKE) --no-print-directory rtl-lint RTL_FILES="$$(ls $(LINT_CASE_DIR)/rtl/*.sv | sort | tr '\n' ' ')" \
	  BUILD=$(LINT_CASE_DIR) > $(LINT_CASE_DIR)/check.log 2>&1
	while read -r line; do grep -qF "$$line" $(LINT_CASE_DIR)/check.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/lint_unused_signal.expect

# Synthesis
$(BUILD)/1.hash: $(RTL_FILES) flow/synth.tcl flow/synth_report.py FORCE
	$(call stamp,POSITIONS CLOCK_PERIOD_PS DONT_USE_CELLS LIB_SLOW SRAM_LIB_SLOW SERVO_MODULE SERVO_INSTANCE)

$(BUILD)/1_synth.v: $(BUILD)/1.hash
	yosys -q -l $(BUILD)/1_synth.log -c flow/synth.tcl
	python3 flow/synth_report.py $(BUILD)/synth_stat.json | tee $(REPORT_DIR)/synth_area.txt

synth: $(BUILD)/1_synth.v

# Floorplan, macros, pins and scan flops
$(BUILD)/2.hash: $(BUILD)/1.hash flow/floorplan.py flow/common.tcl FORCE
	$(call stamp,CORE_WIDTH_UM CORE_HEIGHT_UM CORE_MIN_HEIGHT_UM CORE_MARGIN_UM WEST_END_UM SLICES \
	  MACRO_HALO_UM SCAN_EXCLUDE KEEP_INSTANCES CLOCK_ROOT_CELLS WEST_END_CELLS WEST_END_REGION_UM MIN_ROUTING_LAYER \
	  MAX_ROUTING_LAYER)

$(BUILD)/2_floorplan.odb: $(BUILD)/2.hash | $(BUILD)/1_synth.v
	$(OPENROAD_PYTHON) flow/floorplan.py 2>&1 | tee $(BUILD)/2_floorplan.log

floorplan: $(BUILD)/2_floorplan.odb

# Power grid
$(BUILD)/3.hash: $(BUILD)/2.hash flow/pdn.tcl flow/common.tcl FORCE
	$(call stamp,SUPPLY_LAYER TM2_WIDTH_UM TM2_PITCH_UM TM1_WIDTH_UM TM1_PITCH_UM M5_WIDTH_UM M5_PITCH_UM)

$(BUILD)/3_pdn.odb: $(BUILD)/3.hash | $(BUILD)/2_floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/3_pdn.log

pdn: $(BUILD)/3_pdn.odb

# Placement
$(BUILD)/4.hash: $(BUILD)/3.hash flow/place.tcl flow/sram_outputs.tcl flow/ties.tcl flow/spares.tcl flow/moves.tcl \
  flow/common.tcl $(wildcard constraints/*) FORCE
	$(call stamp,PLACE_DENSITY PLACE_ROUTABILITY PLACE_TIMING THREADS SRAM_OUTPUT_BUFFER TIE_SHARING TIE_MAX_FANOUT TIE_SPAN_UM \
	  SPARE_CELLS SPARE_GROUPS)

$(BUILD)/4_place.odb: $(BUILD)/4.hash | $(BUILD)/3_pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/4_place.log \
	  || { if [ -f $@ ]; then mv $@ $(BUILD)/4_place.failed.odb; fi; exit 1; }
	$(OPENROAD_PYTHON) flow/picture.py $@ $(REPORT_DIR)/place.png > $(BUILD)/4_picture.log 2>&1
	python3 flow/place_summary.py $(BUILD)/4_place.log | tee $(REPORT_DIR)/place_summary.txt

place: $(BUILD)/4_place.odb

# Trial clock tree
$(BUILD)/5.hash: $(BUILD)/4_scan.hash flow/cts.tcl flow/clock_rc.tcl $(CTS_CORRELATION) flow/common.tcl flow/west_end.tcl flow/moves.tcl FORCE
	$(call stamp,CTS_ROOT_PIN CTS_ROOT_BUFFER CTS_BUFFER CTS_CLUSTER_SIZE CTS_ROOT_OFFSET_UM CTS_TRUNK_SPACING_UM CTS_SLICES_PER_BRANCH \
	  CTS_JOIN_RADIUS_UM CTS_JOIN_NS_PER_UM CTS_JOIN_DELAY_NS CTS_JOIN_TRIALS CTS_PAD_ROUNDS CTS_PAD_MIN_NS CTS_PAD_OVER_NS CTS_CORRELATION CTS_BRANCH_MAX_SINKS CTS_LEAF_SPAN_UM CTS_APB_ROOT_PIN CTS_SOURCE_CLOCKS CTS_TRUNK_WIDTH)

$(BUILD)/5_cts.odb: $(BUILD)/5.hash | $(BUILD)/4_scan.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/5_cts.log

cts: $(BUILD)/5_cts.odb

CLOCK_DB ?= $(BUILD)/5_cts.odb

clock-report: $(CLOCK_DB)
	@failed=0; \
	for mode in func_fast func_slow; do \
	  sdc=$$(if [ $$mode = func_fast ]; then echo $(SDC_FAST); else echo $(SDC_SLOW); fi); \
	  for corner in slow fast; do \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) MODE=$$mode MODE_SDC=$$sdc CORNER=$$corner \
	      openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(BUILD)/clock_$$mode.$$corner.log 2>&1 \
	      || failed=1; \
	    grep -E '^(PASS|FAIL) ' $(BUILD)/clock_$$mode.$$corner.log || { echo "FAIL $$mode $$corner: no figures"; failed=1; }; \
	  done; \
	done | tee $(REPORT_DIR)/clock_report.txt; \
	! grep -q '^FAIL' $(REPORT_DIR)/clock_report.txt

# Per-branch difference between the tree stage's estimate and the extracted clock report of the
# same build (func_fast, slow corner), written to the build for the next layout's padding. The
# committed flow/clock_correlation.csv is a copy of one such file.
CORRELATION_LABEL ?= this build
clock-correlation: $(BUILD)/5_cts.odb $(BUILD)/clock_func_fast.slow.log
	-CLOCK_DB=$(BUILD)/5_cts.odb CLOCK_SPEF= MODE=func_fast MODE_SDC=$(SDC_FAST) CORNER=slow \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(BUILD)/clock_estimate.log 2>&1
	python3 scripts/clock_correlation.py $(BUILD)/clock_estimate.log $(BUILD)/clock_func_fast.slow.log \
	  "$(CORRELATION_LABEL)" > $(BUILD)/clock_correlation.csv

# Clock path to the latest sink, slow corner, both functional modes (CLOCK_PATH_SINKS narrows the
# sinks by name)
CLOCK_PATH_SINKS ?=
CLOCK_OFFSETS_DB ?= $(BUILD)/8_final.odb
CLOCK_OFFSETS_SPEF ?= $(VIEWS_DIR)/trg_CORNER.spef
clock-path:
	@for mode in func_fast func_slow; do \
	  sdc=$$(if [ $$mode = func_fast ]; then echo $(SDC_FAST); else echo $(SDC_SLOW); fi); \
	  CLOCK_DB=$(CLOCK_OFFSETS_DB) CLOCK_SPEF=$(CLOCK_OFFSETS_SPEF) MODE_SDC=$$sdc CORNER=slow \
	  CLOCK_PATH_SINKS='$(CLOCK_PATH_SINKS)' \
	    openroad -no_init -no_splash -exit scripts/clock_path.tcl > $(BUILD)/clock_path.$$mode.log 2>&1 \
	    || echo "FAIL $$mode: scripts/clock_path.tcl stopped"; \
	  echo "== $$mode"; sed -n '/^latest register/,/\/Q (/p' $(BUILD)/clock_path.$$mode.log; \
	done > $(REPORT_DIR)/clock_path.txt; \
	cat $(REPORT_DIR)/clock_path.txt; \
	! grep -q '^FAIL' $(REPORT_DIR)/clock_path.txt

# Port register and SRAM clock offsets at both corners
clock-offsets:
	@for corner in slow fast; do \
	  CLOCK_DB=$(CLOCK_OFFSETS_DB) CLOCK_SPEF=$(CLOCK_OFFSETS_SPEF) MODE=func_fast MODE_SDC=$(SDC_FAST) CORNER=$$corner \
	    openroad -no_init -no_splash -exit scripts/clock_offsets.tcl > $(BUILD)/clock_offsets.$$corner.log 2>&1 \
	    || echo "FAIL $$corner: scripts/clock_offsets.tcl stopped"; \
	  grep -v '^\[' $(BUILD)/clock_offsets.$$corner.log | sed "s/^/$$corner: /"; \
	done > $(REPORT_DIR)/clock_offsets.txt; \
	cat $(REPORT_DIR)/clock_offsets.txt; \
	! grep -q -e '^FAIL' -e 'ERROR' $(REPORT_DIR)/clock_offsets.txt

# Endpoints that each exception with a maximum delay reaches, in each signed-off mode (a census,
# not a check; it fails only when an exception reaches nothing or the session stops)
EXC_DB ?= $(BUILD)/8_final.odb
EXC_MODES := func_fast:$(SDC_FAST) func_slow:$(SDC_SLOW) scan_shift:constraints/scan_shift.sdc
exception-endpoints:
	@for item in $(EXC_MODES); do \
	  mode=$${item%%:*}; sdc=$${item#*:}; \
	  EXC_DB=$(EXC_DB) MODE_SDC=$$sdc EXC_OUT=$(REPORT_DIR)/exception_endpoints.$$mode.txt \
	    openroad -no_init -no_splash -exit scripts/exception_endpoints.tcl > $(BUILD)/exception_endpoints.$$mode.log 2>&1 \
	    || echo "FAIL $$mode: scripts/exception_endpoints.tcl stopped"; \
	  grep -e '^ERROR' -e 'endpoints' $(BUILD)/exception_endpoints.$$mode.log | sed "s/^/$$mode: /"; \
	done > $(REPORT_DIR)/exception_endpoints.txt; \
	cat $(REPORT_DIR)/exception_endpoints.txt; \
	! grep -q -e '^FAIL' -e 'ERROR' $(REPORT_DIR)/exception_endpoints.txt

# and on an exception that reaches nothing
exception-endpoints-case: $(BUILD)/4_place.odb
	! $(MAKE) --no-print-directory exception-endpoints EXC_DB=$(BUILD)/4_place.odb \
	  EXC_MODES=func_fast:tests/cases/exception_unreached.sdc > $(BUILD)/exception_case.log 2>&1
	while read -r line; do grep -qF "$$line" $(BUILD)/exception_case.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/exception_unreached.expect

# Timing repair on the tree, then hold in scan capture
export SETUP_MARGIN_NS := 0.05
export HOLD_MARGIN_NS := 0.05
# Capture-hold repair (flow/capture_hold.tcl): both corners in one session, as in the release
# layouts so far, or the fast corner alone with a hold floor on the crossings
# (CAPTURE_HOLD_FAST_ONLY=1)
export CAPTURE_HOLD_FAST_ONLY ?= 0
export CAPTURE_HOLD_MARGIN_NS := 0.10
# The hold uncertainty that the constraints set, and what the global-route repair adds at the SRAM
# clock pins (flow/grt.tcl)
export HOLD_UNCERTAINTY_NS := 0.05
export SRAM_HOLD_EXTRA_NS := 0.2
# Margins (percent) on the slew and capacitance limits in the global-route repair. With 15% on the
# slew, three SRAM inputs (Liberty limit 0.595 ns) read 0.596 to 0.628 ns at sign-off on the third
# layout, up to 24% over this stage's estimate; set_max_transition takes no pins (STA-0100).
export REPAIR_SLEW_MARGIN := 30
export REPAIR_CAP_MARGIN := 25

$(BUILD)/5_repair.hash: $(BUILD)/5.hash flow/repair.tcl flow/capture_hold.tcl flow/clock_rc.tcl flow/common.tcl \
  flow/port_buffers.tcl flow/west_end.tcl flow/moves.tcl $(wildcard constraints/*) FORCE
	$(call stamp,SETUP_MARGIN_NS HOLD_MARGIN_NS HOLD_UNCERTAINTY_NS CAPTURE_HOLD_FAST_ONLY CAPTURE_HOLD_MARGIN_NS THREADS)

$(BUILD)/5_capture.odb: $(BUILD)/5_repair.hash | $(BUILD)/5_cts.odb
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD)/5_repair.log
	$(OPENROAD) flow/capture_hold.tcl 2>&1 | tee $(BUILD)/5_capture.log

repair: $(BUILD)/5_capture.odb

# Global route
export ROUTE_MIN_LAYER := Metal2
# Setup margin of the global-route repair. On the fourth layout, with the measured wire RC
# (flow/layer_rc.tcl), the estimate was up to 0.35 ns optimistic on the servo's long nets against
# extraction, and 0.34 ns pessimistic on paths of short nets (doc/flow.rst, Parasitic estimate).
export GRT_SETUP_MARGIN_NS := 0.2

$(BUILD)/6.hash: $(BUILD)/5_repair.hash flow/grt.tcl flow/diodes.tcl flow/moves.tcl flow/layer_rc.tcl flow/port_buffers.tcl flow/common.tcl flow/west_end.tcl FORCE
	$(call stamp,ROUTE_MIN_LAYER MAX_ROUTING_LAYER THREADS HOLD_UNCERTAINTY_NS SRAM_HOLD_EXTRA_NS REPAIR_SLEW_MARGIN \
	  REPAIR_CAP_MARGIN GRT_SETUP_MARGIN_NS)

$(BUILD)/6_grt.odb: $(BUILD)/6.hash | $(BUILD)/5_capture.odb
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/6_grt.log

grt: $(BUILD)/6_grt.odb

# Fillers and detailed route
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
export ROUTE_ITERATIONS ?= 64
ROUTE_THREADS ?= 12

$(BUILD)/7.hash: $(BUILD)/6.hash flow/route.tcl flow/common.tcl FORCE
	$(call stamp,FILL_CELLS ROUTE_ITERATIONS ROUTE_THREADS)

$(BUILD)/7_route.odb: $(BUILD)/7.hash | $(BUILD)/6_grt.odb
	openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 | tee $(BUILD)/7_route.log

route: $(BUILD)/7_route.odb

# Timing ECO on the routed database
# 0.02 ns left +0.007 ns after the ECO's routing on the second layout; on the layout with the SRAM
# diodes the ECO ended at +0.024 ns on its own figures and sign-off read -0.018 ns on the same path
# (bus_address[3] to regs_rdata[0]), 42 ps worse, so the margin covers that difference.
export ECO_SETUP_MARGIN_NS := 0.07
export ECO_HOLD_MARGIN_NS := 0.05
# Nets that the ECO routes again with their pins unchanged, and the top layer of the ECO's route.
# On the layout with the SRAM diodes the router left two long nets side by side on TopMetal1 at
# (1290.37, 133.14) um closer than the kit's TM1.b spacing of 1.64 um, which its own checker did
# not report and sign-off's DRC and routing checks did; routed again below TopMetal1 they cannot
# meet there. Net names hold for this flow's inputs only: an ECO with a name that the database
# lacks stops.
export ECO_REROUTE_NETS := net39111 net39352
export ECO_MAX_ROUTING_LAYER := Metal5

$(BUILD)/7_eco.hash: $(BUILD)/7.hash flow/eco_rcx.tcl flow/eco_repair.tcl flow/eco_route.py flow/eco.tcl \
  flow/diodes.tcl flow/eco_diodes.txt flow/clock_wires.tcl flow/common.tcl FORCE
	$(call stamp,ECO_SETUP_MARGIN_NS ECO_HOLD_MARGIN_NS ECO_REROUTE_NETS ECO_MAX_ROUTING_LAYER RCX_RULES ROUTE_THREADS ROUTE_MIN_LAYER MAX_ROUTING_LAYER \
	  FILL_CELLS ROUTE_ITERATIONS)

$(BUILD)/7_eco.odb: $(BUILD)/7_eco.hash | $(BUILD)/7_route.odb
	$(OPENROAD) flow/eco_rcx.tcl 2>&1 | tee $(BUILD)/7_rcx.log
	$(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(BUILD)/7_eco_repair.log
	ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD_PYTHON) flow/eco_route.py 2>&1 | tee $(BUILD)/7_eco_route.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/7_eco.log

eco: $(BUILD)/7_eco.odb

# Final database, from the timing ECO (ECO=1, the default since the fifth pass, where it routed clean
# and kept every clock net's wire) or from the routed database (ECO=0). The ECO's route holds every
# net it was not asked to change as special wires (flow/eco_route.py), since a plain incremental
# route opened clock branch nets on the third layout (runs/third_pass.rst).
export ECO ?= 1
export FINAL_INPUT := $(if $(filter 0,$(ECO)),7_route,7_eco)

$(BUILD)/8.hash: $(BUILD)/$(FINAL_INPUT:7_route=7).hash flow/final.tcl FORCE
	$(call stamp,FINAL_INPUT)

$(BUILD)/8_final.odb: $(BUILD)/8.hash | $(BUILD)/$(FINAL_INPUT).odb
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/8_final.log

finish: $(BUILD)/8_final.odb

# GDS, streamed from the final database with the kit's cell layouts
.PHONY: gds
SC_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM_CELL).gds

$(BUILD)/8_gds.hash: $(BUILD)/8_final.odb flow/gds.py FORCE
	$(call stamp,DESIGN_TOP PLATFORM_DIR TECH_LEF SC_LEF SRAM_LEF SC_GDS SRAM_GDS)

$(BUILD)/8_final.gds: $(BUILD)/8_gds.hash
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/8_final.odb $(BUILD)/8_final.def > $(BUILD)/8_def.tcl
	$(OPENROAD) $(BUILD)/8_def.tcl 2>&1 | tee $(BUILD)/8_def.log
	python3 flow/gds.py $(BUILD)/8_final.def $@ $(SC_GDS) $(SRAM_GDS) 2>&1 | tee $(BUILD)/8_gds.log

gds: $(BUILD)/8_final.gds

# Scan chains, stitched by location on the placed design
$(BUILD)/4_scan.hash: $(BUILD)/4.hash flow/scan_stitch.py FORCE
	$(call stamp,SCAN_EXCLUDE)

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.hash | $(BUILD)/4_place.odb
	$(OPENROAD_PYTHON) flow/scan_stitch.py $(BUILD)/4_place.odb $@ $(BUILD)/scan_chains.txt 2>&1 | tee $(BUILD)/4_scan.log

scan: $(BUILD)/4_scan.odb

# Scan shift through every chain, and its failure on a cut link
SCAN_CASE_DIR := $(BUILD)/cases/scan_broken_link

SCAN_DB ?= $(BUILD)/4_scan.odb

check-scan: $(SCAN_DB)
	python3 scripts/scan_shift.py --db $< --chains $(BUILD)/scan_chains.txt --out $(BUILD)/checks/scan_shift

check-scan-case: $(BUILD)/4_scan.odb
	@mkdir -p $(SCAN_CASE_DIR)
	$(OPENROAD_PYTHON) tests/cases/scan_broken_link.py $< $(BUILD)/scan_chains.txt $(SCAN_CASE_DIR) > /dev/null 2>&1
	! python3 scripts/scan_shift.py --db $(SCAN_CASE_DIR)/4_scan.odb --chains $(BUILD)/scan_chains.txt \
	  --out $(SCAN_CASE_DIR)/sim > $(SCAN_CASE_DIR)/check.log 2>&1
	while read -r line; do grep -qF "$$line" $(SCAN_CASE_DIR)/check.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/scan_broken_link.expect

# Hold in scan capture on the crossings between the APB domain and the core
CLOCK_SPEF ?=

check-capture-hold: $(CLOCK_DB)
	@for corner in slow fast; do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CORNER=$$corner \
	    openroad -no_init -no_splash -exit scripts/capture_hold.tcl > $(BUILD)/capture_hold.$$corner.log 2>&1 \
	    || echo "FAIL $$corner: scripts/capture_hold.tcl failed or stopped"; \
	  grep -e '^PASS' -e '^FAIL' -e '^capture_hold' -e 'ERROR' -e '^Error' $(BUILD)/capture_hold.$$corner.log || true; \
	  spef=$$(grep -c -e 'STA-1650' -e 'STA-1651' -e 'STA-1652' $(BUILD)/capture_hold.$$corner.log || true); \
	  if [ "$$spef" != 0 ]; then echo "FAIL $$corner: $$spef SPEF lines name a net or pin that the database does not have"; fi; \
	done > $(REPORT_DIR)/capture_hold.txt; \
	cat $(REPORT_DIR)/capture_hold.txt; \
	! grep -q -e '^FAIL' -e 'ERROR' -e '^Error' $(REPORT_DIR)/capture_hold.txt

# Setup at placement with the sign-off constraints of each functional mode
place-timing: $(BUILD)/4_place.odb
	for mode in func_fast func_slow; do MODE=$$mode $(OPENROAD) scripts/place_timing.tcl; done 2>&1 \
	  | tee $(REPORT_DIR)/place_timing.txt

# Floorplan and scan targets on the placed and stitched design
CHECK_DB ?= $(BUILD)/4_scan.odb

check-floorplan: $(CHECK_DB)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_DB) 2>&1 | grep -v '^swig/python detected'

# The check must fail on a turned SRAM
CASE_DIR := $(BUILD)/cases/floorplan_sram_turned

check-floorplan-case: $(BUILD)/4_place.odb
	$(OPENROAD_PYTHON) tests/cases/floorplan_sram_turned.py $(BUILD)/4_place.odb $(CASE_DIR) > /dev/null 2>&1
	! $(MAKE) --no-print-directory check-floorplan CHECK_DB=$(CASE_DIR)/4_place.odb > $(CASE_DIR)/check.log 2>&1
	while read -r line; do grep -qF "$$line" $(CASE_DIR)/check.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/floorplan_sram_turned.expect

# and on a spare input that is not tied
SPARE_CASE_DIR := $(BUILD)/cases/floorplan_spare_untied

check-floorplan-spare-case: $(BUILD)/4_place.odb
	$(OPENROAD_PYTHON) tests/cases/floorplan_spare_untied.py $(BUILD)/4_place.odb $(SPARE_CASE_DIR) > /dev/null 2>&1
	! $(MAKE) --no-print-directory check-floorplan CHECK_DB=$(SPARE_CASE_DIR)/4_place.odb > $(SPARE_CASE_DIR)/check.log 2>&1
	while read -r line; do grep -qF "$$line" $(SPARE_CASE_DIR)/check.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/floorplan_spare_untied.expect

# Hand-off views
#
# Every view is written from the final database. Each Liberty model has a session of its own with
# one corner loaded, because with several corners loaded the fast model takes the slow corner's
# clock-to-output. VIEWS_NO_SPEF=1 skips extraction for a trial on an unrouted database.
export VIEWS_DIR := $(BUILD)/views
export LIB_TYPICAL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_LIB_TYPICAL := $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export VIEWS_NO_SPEF ?= 0
VIEW_MODES := func_fast func_slow scan_shift
VIEW_CORNERS := slow fast typical
VIEW_LAYOUT := $(addprefix $(VIEWS_DIR)/,trg.lef trg.v trg.pg.v)
VIEW_SPEF := $(VIEW_CORNERS:%=$(VIEWS_DIR)/trg_%.spef)
VIEW_SDC := $(VIEW_MODES:%=$(VIEWS_DIR)/trg_%.sdc)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/trg_$(mode)_%.lib))
VIEW_PARASITICS := $(if $(filter 1,$(VIEWS_NO_SPEF)),,$(VIEW_SPEF))

# One session of flow/views.tcl, its log beside the views
define view_session
	$(1) $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$(2).log; exit 1; }
	@for file in $(3); do test -s $$file || { echo "FAIL $$file is missing or empty"; exit 1; }; done
endef

$(BUILD)/views.hash: $(BUILD)/8_final.odb flow/views.tcl $(wildcard constraints/*) FORCE
	$(call stamp,LIB_SLOW LIB_FAST LIB_TYPICAL SRAM_LIB_SLOW SRAM_LIB_FAST SRAM_LIB_TYPICAL RCX_RULES VIEWS_NO_SPEF FORWARDED_INPUTS)
	@mkdir -p $(VIEWS_DIR)

$(VIEW_LAYOUT) &: $(BUILD)/views.hash
	$(call view_session,VIEW=layout,layout,$(VIEW_LAYOUT))

$(VIEW_SPEF) &: $(BUILD)/views.hash
	$(call view_session,VIEW=spef,spef,$(VIEW_SPEF))

$(VIEWS_DIR)/trg_%.sdc: $(BUILD)/views.hash $(VIEW_PARASITICS)
	$(call view_session,VIEW=sdc MODE=$*,sdc_$*,$@)

$(VIEWS_DIR)/trg_%.lib: $(BUILD)/views.hash $(VIEW_PARASITICS)
	$(call view_session,VIEW=model MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) CORNER=$(lastword $(subst _, ,$*)),model_$*,$@)

# The model sessions take about five minutes each, so the views are written four at a time.
VIEW_JOBS ?= 4

.PHONY: views view-files
view-files: $(VIEW_LAYOUT) $(VIEW_SDC) $(VIEW_LIBS) $(VIEW_PARASITICS)

views:
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) view-files
ifeq ($(VIEWS_NO_SPEF),1)
	@rm -f $(VIEW_SPEF)
	@echo "SKIPPED $(notdir $(VIEW_SPEF)) (VIEWS_NO_SPEF=1), and the models and SDCs use parasitics estimated from placement"
endif

# Sign-off
#
# Everything from synthesis to GDS and the views, then the signoff command and our own checks on the
# final layout. Every check runs even after a failure, and the target fails if any did.
SIGNOFF_OUT ?= build/signoff/trg
FINAL_SPEF := $(VIEWS_DIR)/trg_CORNER.spef
SERIAL_CHECKS := final-clock-report final-capture-hold final-scan final-reset-x final-floorplan \
  final-tm2 check-switch check-scan-case check-reset-x-case check-switch-case check-tm2-case check-floorplan-case \
  check-floorplan-spare-case model-compare check-lef check-pin-order model-compare-case check-lef-case check-pin-order-case \
  rc-compare rc-compare-case check-eco-case check-switch-netlist-case check-clock-mux-equiv check-clock-mux-equiv-case \
  check-antenna-strict check-antenna-strict-case check-drop-reset-case
FINAL_CHECKS := signoff-command final-switch-netlist-slow final-switch-netlist-fast $(SERIAL_CHECKS)

signoff-command: $(BUILD)/8_final.gds
	signoff run signoff/trg.toml -j $(ROUTE_THREADS) --out $(SIGNOFF_OUT)

final-clock-report: views
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(BUILD)/8_final.odb CLOCK_SPEF=$(FINAL_SPEF)

final-capture-hold: views
	$(MAKE) --no-print-directory check-capture-hold CLOCK_DB=$(BUILD)/8_final.odb CLOCK_SPEF=$(FINAL_SPEF)

final-scan: views
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(BUILD)/8_final.odb

final-reset-x: views
	$(MAKE) --no-print-directory check-reset-x NETLIST=$(VIEWS_DIR)/trg.v

final-floorplan: $(BUILD)/8_final.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/8_final.odb

final-tm2: $(BUILD)/8_final.gds
	$(MAKE) --no-print-directory check-tm2 GDS=$(BUILD)/8_final.gds

# The signoff command and the two netlist switch runs take about an hour each, so they run side by
# side with the other checks, which run one after another. Each lane keeps its own log, and the
# summary lists every check in FINAL_CHECKS order. Both SDF files are written before the lanes
# start, since the slow one is shared by two of them.
.PHONY: signoff signoff-command $(filter final-%,$(FINAL_CHECKS))
signoff: $(BUILD)/8_final.gds views
	@$(MAKE) --no-print-directory $(CHECK_DIR)/sdf/trg_slow.sdf $(CHECK_DIR)/sdf/trg_fast.sdf
	@mkdir -p $(REPORT_DIR)/signoff_lanes
	@for check in signoff-command final-switch-netlist-slow final-switch-netlist-fast; do \
	  { echo "== $$check"; $(MAKE) --no-print-directory $$check || echo "FAILED $$check"; } \
	    > $(REPORT_DIR)/signoff_lanes/$$check.log 2>&1 & \
	done; \
	for check in $(SERIAL_CHECKS); do \
	  { echo "== $$check"; $(MAKE) --no-print-directory $$check || echo "FAILED $$check"; } \
	    > $(REPORT_DIR)/signoff_lanes/$$check.log 2>&1; \
	done; \
	wait
	@for check in $(FINAL_CHECKS); do cat $(REPORT_DIR)/signoff_lanes/$$check.log; done > $(REPORT_DIR)/signoff_log.txt
	@grep -E '^(== |FAILED )' $(REPORT_DIR)/signoff_log.txt > $(REPORT_DIR)/signoff_summary.txt
	@cat $(REPORT_DIR)/signoff_summary.txt
	@! grep '^FAILED' $(REPORT_DIR)/signoff_summary.txt

# Continuous integration
ci-function:
	signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-place: $(BUILD)/4_place.odb
	python3 flow/place_summary.py --strict $(BUILD)/4_place.log

ci-early: $(BUILD)/4_place.odb
	signoff run signoff/trg.toml --early $(BUILD)/4_place.odb --out build/signoff/ci_early

CI_CHECKS := rtl-lint rtl-lint-case check-clock-mux-equiv check-clock-mux-equiv-case check-bank-read-waiting \
  check-bank-read-waiting-case check-drop-reset-case check-antenna-strict-case ci-place ci-early check-floorplan \
  check-floorplan-case check-floorplan-spare-case exception-endpoints-case

# The RTL checks share no file with the flow, so they run beside it and their log follows. The flow
# runs in a folder of its own and places without timing (PLACE_TIMING=0), which none of the CI
# checks depends on: unconstrained endpoints, constraints that match nothing, macros, supplies,
# the early sign-off and the floorplan and scan targets.
CI_BUILD := build/ci
ci:
	@mkdir -p $(CI_BUILD)
	@$(MAKE) --no-print-directory ci-function > $(CI_BUILD)/ci_function.log 2>&1 & function_job=$$!; \
	passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check BUILD=$(CI_BUILD) PLACE_TIMING=0; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "== ci-function"; \
	if wait $$function_job; then passed=$$((passed + 1)); else failed=$$((failed + 1)); function_failed=1; fi; \
	cat $(CI_BUILD)/ci_function.log; \
	if [ -n "$$function_failed" ]; then echo "FAILED ci-function"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include tests/checks.mk
include tests/switch_netlist.mk
include tests/eco.mk
include scripts/layout_figures.mk
include tests/handoff.mk
include tests/rc.mk

FORCE:

# Workload power by unit and cell group, and the histogram SRAMs' accesses

POWER_DIR ?= $(dir $(BUILD))signoff/$(DESIGN_TOP)/power
POWER_DB ?= $(BUILD)/8_final.odb
POWER_GROUPS_DIR ?= $(BUILD)/power_groups
SRAM_ACTIVITY_DIR ?= $(BUILD)/sram_activity

.PHONY: power-groups power-groups-case sram-activity sram-activity-case

power-groups:
	@mkdir -p $(POWER_GROUPS_DIR)
	$(OPENROAD_PYTHON) scripts/power_groups.py $(POWER_DIR) $(POWER_DB) --activity $(POWER_DIR)/../activity/activity.tcl \
	  --liberty $(LIB_TYPICAL) --work $(POWER_GROUPS_DIR) > $(POWER_GROUPS_DIR)/report.txt 2>&1 \
	  || { tail -n 5 $(POWER_GROUPS_DIR)/report.txt; exit 1; }
	grep -v '^\[INFO\|^swig/python detected' $(POWER_GROUPS_DIR)/report.txt

# A table cut off inside a row must stop the run before the database is read
POWER_CASE_DIR := $(POWER_GROUPS_DIR)/cases

power-groups-case:
	@rm -rf $(POWER_CASE_DIR) && mkdir -p $(POWER_CASE_DIR)
	python3 tests/cases/power_groups_truncated_table.py $(POWER_CASE_DIR)/power
	! $(OPENROAD_PYTHON) scripts/power_groups.py $(POWER_CASE_DIR)/power $(POWER_CASE_DIR)/absent.odb \
	  > $(POWER_CASE_DIR)/case.log 2>&1
	while read -r line; do grep -qF "$$line" $(POWER_CASE_DIR)/case.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/power_groups_truncated_table.expect

sram-activity:
	@mkdir -p $(SRAM_ACTIVITY_DIR)
	python3 scripts/sram_activity.py --out $(SRAM_ACTIVITY_DIR) --liberty $(SRAM_LIB_TYPICAL) --power $(POWER_DIR) \
	  > $(SRAM_ACTIVITY_DIR)/report.txt 2>&1 || { tail -n 5 $(SRAM_ACTIVITY_DIR)/report.txt; exit 1; }
	cat $(SRAM_ACTIVITY_DIR)/report.txt

# A workload log in which one port never clocks must not give a figure
SRAM_CASE_DIR := $(SRAM_ACTIVITY_DIR)/cases

sram-activity-case:
	@rm -rf $(SRAM_CASE_DIR) && mkdir -p $(SRAM_CASE_DIR)
	! python3 scripts/sram_activity.py --out $(SRAM_CASE_DIR) --log tests/cases/sram_activity_lost_port.log \
	  --liberty $(SRAM_LIB_TYPICAL) > $(SRAM_CASE_DIR)/case.log 2>&1
	while read -r line; do grep -qF "$$line" $(SRAM_CASE_DIR)/case.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/sram_activity_lost_port.expect
	! grep -q '^bank' $(SRAM_CASE_DIR)/case.log

# Load-enable activity and clock-gate proof
GATING_DIR := $(or $(BUILD),build/trg)/gating

.PHONY: enable-activity enable-activity-case gating-savings clock-gate-equiv clock-gate-equiv-case

# Activity of the release and of the current RTL, each on the bench's workload run
enable-activity:
	python3 scripts/enable_activity.py --commit 883b4ce --out $(GATING_DIR)/activity_release
	python3 scripts/enable_activity.py --out $(GATING_DIR)/activity

gating-savings: enable-activity
	python3 scripts/gating_savings.py $(GATING_DIR)/activity_release/enable_activity.csv \
	  --out $(GATING_DIR)/activity_release/gating_savings.csv

# A bank that drops increments fails the workload, so no activity may be read from it
enable-activity-case:
	@mkdir -p $(GATING_DIR)
	! python3 scripts/enable_activity.py --out $(GATING_DIR)/activity_case \
	  --patch tests/cases/activity_lost_increment.patch > $(GATING_DIR)/activity_case.log 2>&1
	while read -r line; do grep -qF "$$line" $(GATING_DIR)/activity_case.log || { echo "missing: $$line"; exit 1; }; done \
	  < tests/cases/activity_lost_increment.expect

print-%:
	@echo '$($*)'
