"""Timing model with the clock-to-output arc of fe_dac_valid 100 ps slower."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r'pin\("fe_dac_valid"\) \{.*?\n    \}\n', text, flags=re.S)
assert pin, "no pin fe_dac_valid"


def slower(match):
    values = ",".join(f"{float(value) + 0.1:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}");'


block, shifted = re.subn(r'((?:cell_rise|cell_fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\);',
                         slower, pin.group(0))
assert shifted, "no delay table in fe_dac_valid"
open(target, "w").write(text[:pin.start()] + block + text[pin.end():])
