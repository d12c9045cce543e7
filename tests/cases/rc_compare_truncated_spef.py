"""A SPEF of two nets that ends inside the second one."""
import sys

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "trg"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 net_a
*2 net_b
*3 driver_a
*4 load_a
*5 driver_b

"""

COMPLETE = """*D_NET *1 0.0042
*CONN
*I *3:X O
*I *4:A I
*CAP
1 *3:X 0.0021
2 *4:A 0.0021
*RES
1 *3:X *4:A 12.5
*END

"""

# Cut off after the capacitances, as a full disk or a killed writer leaves it
CUT = """*D_NET *2 0.0030
*CONN
*I *5:X O
*CAP
1 *5:X 0.0015
"""

with open(sys.argv[1], "w") as handle:
    handle.write(HEADER + COMPLETE + CUT)
