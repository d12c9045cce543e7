# Extracted parasitics of the routed database for the timing ECO
#
# The extraction runs in a session of its own: extract_parasitics reorders the nets' wires in the
# database, and a detailed route in the same session after it read them as unsupported
# non-orthogonal wires (DRT-1010) and then found hundreds of thousands of violations on the
# second pass. The corners are scaled as for the hand-off SPEF (flow/views.tcl).
read_db $::env(BUILD)/7_route.odb
source flow/common.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -gndc_factor 1.12 -cc_factor 1.12
write_spef $::env(BUILD)/7_route_slow.spef
adjust_rc -gndc_factor 0.88 -cc_factor 0.88
write_spef $::env(BUILD)/7_route_fast.spef
