"""Abstract of trg without the pin of ser_ready and with fe_thermo[7] moved to Metal5."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, removed = re.subn(r"  PIN ser_ready\n.*?  END ser_ready\n", "", text, flags=re.S)
pin = re.search(r"  PIN fe_thermo\[7\]\n.*?  END fe_thermo\[7\]\n", text, flags=re.S)
assert removed == 1 and pin, "ser_ready or fe_thermo[7] not found"
text = text[:pin.start()] + pin.group(0).replace("LAYER Metal4", "LAYER Metal5") + text[pin.end():]
open(target, "w").write(text)
