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

# Mutant 16 of the sign-off draw (count_loc[1] read inverted) against the clock multiplexer as
# written. abc pdr either finds an invariant, which proves the outputs equal in every reachable
# state, or a trace. A time-out leaves no "Property proved" line, so it fails the check.
CLOCK_MUX_PROOF_DIR := $(CHECK_DIR)/clock_mux_equiv
CLOCK_MUX_PDR_SECONDS := 300

.PHONY: check-clock-mux-equiv check-clock-mux-equiv-case

define clock_mux_proof
	@rm -rf $(CLOCK_MUX_PROOF_DIR)/$(1) && mkdir -p $(CLOCK_MUX_PROOF_DIR)/$(1)/rtl
	cp rtl/trg_clock_mux.sv $(CLOCK_MUX_PROOF_DIR)/$(1)/rtl/
	patch -s -d $(CLOCK_MUX_PROOF_DIR)/$(1) -p1 < tests/cases/$(1).patch
	MUTATED=$(CLOCK_MUX_PROOF_DIR)/$(1)/rtl/trg_clock_mux.sv AIGER=$(CLOCK_MUX_PROOF_DIR)/$(1)/miter.aig \
	  yosys -q -l $(CLOCK_MUX_PROOF_DIR)/$(1)/miter.log -c scripts/clock_mux_miter.tcl > /dev/null 2>&1 \
	  || { tail -n 5 $(CLOCK_MUX_PROOF_DIR)/$(1)/miter.log; exit 1; }
	cd $(CLOCK_MUX_PROOF_DIR)/$(1) && yosys-abc -c "read_aiger miter.aig; fold; strash; pdr -T $(CLOCK_MUX_PDR_SECONDS)" \
	  > pdr.log 2>&1
	grep -E '^(Invariant|Property|Output)' $(CLOCK_MUX_PROOF_DIR)/$(1)/pdr.log || true
endef

check-clock-mux-equiv:
	$(call clock_mux_proof,clock_mux_count_loc_bit1)
	grep -q '^Property proved' $(CLOCK_MUX_PROOF_DIR)/clock_mux_count_loc_bit1/pdr.log

# The same proof must fail on count_loc[0] read inverted, which halves the divider's period
check-clock-mux-equiv-case:
	$(call clock_mux_proof,clock_mux_count_loc_bit0)
	! grep -q '^Property proved' $(CLOCK_MUX_PROOF_DIR)/clock_mux_count_loc_bit0/pdr.log
	while read -r line; do grep -qF "$$line" $(CLOCK_MUX_PROOF_DIR)/clock_mux_count_loc_bit0/pdr.log \
	  || { echo "missing: $$line"; exit 1; }; done < tests/cases/clock_mux_count_loc_bit0.expect

# Core access in the first cycles after a core reset, with clk_core stopped there. A bank that
# answers without a request completes the write early and without PSLVERR, which is how mutant 30
# of the clock-gating draw (read_waiting set by the reset) shows at the ports.
BANK_READ_WAITING_DIR := $(CHECK_DIR)/bank_read_waiting
STDCELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: check-bank-read-waiting check-bank-read-waiting-case

define bank_read_waiting_run
	@rm -rf $(BANK_READ_WAITING_DIR)/$(1) && mkdir -p $(BANK_READ_WAITING_DIR)/$(1)/rtl
	cp $(RTL_FILES) $(BANK_READ_WAITING_DIR)/$(1)/rtl/
	$(if $(2),patch -s -d $(BANK_READ_WAITING_DIR)/$(1) -p1 < tests/cases/$(2).patch)
	iverilog -g2012 -gsupported-assertions -o $(BANK_READ_WAITING_DIR)/$(1)/bench.vvp -s bank_read_waiting_tb \
	  -l $(STDCELL_VERILOG)/sg13g2_stdcell.v -l $(STDCELL_VERILOG)/sg13g2_udp.v tb/models/$(SRAM_CELL).v \
	  $(BANK_READ_WAITING_DIR)/$(1)/rtl/*.sv tests/bank_read_waiting_tb.sv > $(BANK_READ_WAITING_DIR)/$(1)/compile.log 2>&1 \
	  || { grep -E 'error|Error' $(BANK_READ_WAITING_DIR)/$(1)/compile.log | head -n 5; exit 1; }
	vvp -n $(BANK_READ_WAITING_DIR)/$(1)/bench.vvp > $(BANK_READ_WAITING_DIR)/$(1)/run.log 2>&1 || true
	grep -E '^(CHECK|ERROR|FATAL)' $(BANK_READ_WAITING_DIR)/$(1)/run.log || true
endef

check-bank-read-waiting:
	$(call bank_read_waiting_run,as_written)
	! grep -qE '^(ERROR|FATAL)' $(BANK_READ_WAITING_DIR)/as_written/run.log
	test "$$(grep '^CHECK' $(BANK_READ_WAITING_DIR)/as_written/run.log | tail -n 1)" = "CHECK PASS"

# The same run must fail on the mutant, at the three stops that it can reach
check-bank-read-waiting-case:
	$(call bank_read_waiting_run,bank_read_waiting_reset_value,bank_read_waiting_reset_value)
	! grep -q '^CHECK PASS' $(BANK_READ_WAITING_DIR)/bank_read_waiting_reset_value/run.log
	while read -r line; do grep -qF "$$line" $(BANK_READ_WAITING_DIR)/bank_read_waiting_reset_value/run.log \
	  || { echo "missing: $$line"; exit 1; }; done < tests/cases/bank_read_waiting_reset_value.expect

# The bench's run test=backpressure on a former whose drop strobe keeps its value through a core
# reset (tests/cases/former_drop_strobe_reset.patch). The strobe of the last drop before the reset
# then reaches TRIG_DROPPED when the reset ends, which the run's core reset during a flood of
# drops must show. The bench is built with Verilator, as the signoff command builds it, with the
# kit's cell models for the cells that the RTL instantiates.
DROP_RESET_DIR := $(CHECK_DIR)/former_drop_strobe_reset

.PHONY: check-drop-reset-case

check-drop-reset-case:
	@rm -rf $(DROP_RESET_DIR) && mkdir -p $(DROP_RESET_DIR)/rtl
	cp $(RTL_FILES) $(DROP_RESET_DIR)/rtl/
	patch -s -d $(DROP_RESET_DIR) -p1 < tests/cases/former_drop_strobe_reset.patch
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(DROP_RESET_DIR)/obj --top-module trg_tb -o bench -Itb -I$(DROP_RESET_DIR)/rtl \
	  -v $(STDCELL_VERILOG)/sg13g2_udp.v -v $(STDCELL_VERILOG)/sg13g2_stdcell.v tb/models/$(SRAM_CELL).v \
	  $(addprefix $(DROP_RESET_DIR)/rtl/,$(notdir $(RTL_FILES))) tb/trg_tb_pkg.sv tb/trg_tb.sv \
	  > $(DROP_RESET_DIR)/compile.log 2>&1 || { tail -n 5 $(DROP_RESET_DIR)/compile.log; exit 1; }
	$(DROP_RESET_DIR)/obj/bench +verilator+seed+1 +test=backpressure +period_ns=7.5 > $(DROP_RESET_DIR)/run.log 2>&1 || true
	grep -E 'BENCH (PASS|FAIL)' $(DROP_RESET_DIR)/run.log | head -n 3 || true
	! grep -q 'BENCH PASS' $(DROP_RESET_DIR)/run.log
	while read -r line; do grep -qF "$$line" $(DROP_RESET_DIR)/run.log || { echo "missing: $$line"; exit 1; }; \
	  done < tests/cases/former_drop_strobe_reset.expect

# Strict antenna check of the final GDS (scripts/check_antenna_strict.py): the kit's antenna deck,
# changed at run time so that a diode or driver counts only from the metal that joins it, on the
# layout with the metal and gates inside the SRAMs. It takes about half an hour on trg.
ANTENNA_DIR := $(CHECK_DIR)/antenna_strict
ANTENNA_GDS ?= $(BUILD)/8_final.gds
ANTENNA_THREADS ?= 4

.PHONY: check-antenna-strict check-antenna-strict-case

check-antenna-strict:
	@mkdir -p $(ANTENNA_DIR)
	python3 scripts/check_antenna_strict.py --gds $(ANTENNA_GDS) --top $(DESIGN_TOP) --out $(ANTENNA_DIR)/final \
	  --threads $(ANTENNA_THREADS) | tee $(ANTENNA_DIR).txt

# and on one SRAM with a 400 um Metal2 wire on an address pin and no diode
# (tests/cases/antenna_long_wire.py), which it must report under Ant.b_Metal2
check-antenna-strict-case:
	@mkdir -p $(ANTENNA_DIR)/case
	python3 tests/cases/antenna_long_wire.py $(SRAM_GDS) $(ANTENNA_DIR)/case/antenna_long_wire.gds
	! python3 scripts/check_antenna_strict.py --gds $(ANTENNA_DIR)/case/antenna_long_wire.gds --top antenna_long_wire \
	  --out $(ANTENNA_DIR)/case --threads $(ANTENNA_THREADS) > $(ANTENNA_DIR)/case.txt 2>&1
	while read -r line; do grep -qF "$$line" $(ANTENNA_DIR)/case.txt || { echo "missing: $$line"; exit 1; }; \
	  done < tests/cases/antenna_long_wire.expect
