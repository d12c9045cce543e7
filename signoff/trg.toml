include = "signoff/trg.limits.toml"
design = "design.json"

[files]
synth = "build/trg/1_synth.v"
odb = "build/trg/8_final.odb"
gds = "build/trg/8_final.gds"

# DRC decks
#
# The kit's extra rules are left out, as a release run leaves them out for a block of over 10,000
# cells, and every run prints so. On the first full pass's layout two of their six parts, the
# well and active rules (NW, PWB, Act, ...) and the latch-up rules LU.c and LU.c1, had not
# finished after 180 minutes, so the check could not give a verdict; the other four parts found
# no marker (runs/second_pass.rst). On release 1.0's layout a run of this check alone with
# extra_rules = true and patience = 4 passed: 862 rules, no marker, 3 h 14 min
# (runs/release_1.1.rst). The main deck runs whole.
[decks]
extra_rules = false

# Modes, the main one first
[[mode]]
name = "func_fast"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "func_slow"
sdc = ["constraints/func_slow.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Histogram banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, so the RTL leaves scan_in unread and scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain enters and leaves the APB domain"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register and histogram word is 32 bits wide and word aligned, so the two low byte-address bits select nothing"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
stages = 3
reason = "each pin clears a capture flip-flop in every domain that it resets, followed by two plain flip-flops of that domain"

# Stopped-source clear
[[crossing]]
scheme = "synchroniser"
from = ["u_system.clear_bp*", "u_system.clear_loc*"]
to = ["u_system.u_clock_mux.u_hold_*"]
reason = "the clear level into a two-flop synchronizer on its source, which keeps the enable low until the release has passed it"

[[crossing]]
scheme = "other"
from = ["u_system.clear_bp*", "u_system.clear_loc*"]
reason = "the stopped-source clear resets the source's enable and select synchronizer asynchronously, acts only on a source seen stopped, and is released while both registers take a low input"

# Clock multiplexer
[[crossing]]
scheme = "synchroniser"
from = ["u_system.select_bp*", "u_system.select_loc*"]
reason = "each source's select level, from the clock control into that source's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_system.enable_bp*", "u_system.enable_loc*", "u_system.divider_bp*", "u_system.divider_loc*"]
reason = "enable levels between the sources, and each source's enable and divider into the clock control, through two-flop synchronizers"

# APB bridge and clock-switch drain
[[crossing]]
scheme = "synchroniser"
from = ["u_system.request_toggle*", "u_system.bridge_reset_request*", "u_system.drain_request*"]
reason = "bridge request toggle, bridge reset and drain request, from the APB domain into two-flop synchronizers on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_system.acknowledge_toggle*", "u_system.drained*", "u_system.bridge_reset_taken*", "u_system.core_in_reset*"]
reason = "bridge acknowledge toggle, drain status and reset flags, from clk_core into a two-flop synchronizer in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_system.held_*"]
reason = "address, data and direction held by the APB half from the request toggle until the acknowledge, and taken on clk_core only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_system.result_*"]
reason = "read data and error held by the core half from the acknowledge toggle until the next request, and taken in the APB domain only after the synchronized toggle"

# Activity for power
[power]
mode = "func_fast"
workload = "test=workload"
