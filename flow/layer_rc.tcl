# Wire RC fitted to sign-off extraction, sourced after the kit's setRC.tcl (kohm and pF per um)
#
# The values come from the fourth pass's routed nets against its slow-corner SPEF, which carries
# the corner's 1.12 on every capacitance and counts coupling as capacitance to ground. The fast
# corner gets the same wires at 0.88 instead. Metal1 keeps the kit's values, since no net is
# routed on it.

# Signal layers
#
# Extracted against the kit, capacitance per um read 1.00 (Metal2), 1.02 (Metal3), 1.05 (Metal4)
# and 2.26 (Metal5) times, and resistance 0.17, 0.29, 0.69 and 0.64 times. The kit sets nothing
# for TopMetal1, so the estimate took its wires as free.
set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.694E-04
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 1.870E-04
set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 1.754E-04
set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 1.942E-04
set_layer_rc -layer TopMetal1 -resistance 1.1E-05 -capacitance 1.355E-04

# Vias
#
# Extraction charges 20 ohm a cut (TopVia1 4 ohm), ten times the kit's figure.
set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# Wires before routing
#
# Per um of routed wire with its vias. The kit had 1.73E-04 and 2.07E-03 for signal nets.
set_wire_rc -signal -resistance 2.47E-03 -capacitance 1.83E-04
set_wire_rc -clock -resistance 2.98E-03 -capacitance 1.59E-04

# Fast corner
if { [sta::find_scene fast] ne "NULL" } {
  set_layer_rc -corner fast -layer Metal2 -resistance 4.4E-04 -capacitance 1.331E-04
  set_layer_rc -corner fast -layer Metal3 -resistance 4.4E-04 -capacitance 1.469E-04
  set_layer_rc -corner fast -layer Metal4 -resistance 4.4E-04 -capacitance 1.378E-04
  set_layer_rc -corner fast -layer Metal5 -resistance 4.4E-04 -capacitance 1.526E-04
  set_layer_rc -corner fast -layer TopMetal1 -resistance 1.1E-05 -capacitance 1.065E-04
  set_wire_rc -corner fast -signal -resistance 2.47E-03 -capacitance 1.44E-04
  set_wire_rc -corner fast -clock -resistance 2.98E-03 -capacitance 1.25E-04
}
