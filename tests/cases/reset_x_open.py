import re
import sys

# Leaves ahb_hresp undriven in a copy of the final netlist, so that it is
# unknown after every reset.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
text, count = re.subn(r"\.(\w+)\(ahb_hresp\)", r".\1(reset_x_open)", text)
if count == 0:
    sys.exit("no pin drives ahb_hresp")
with open(target, "w") as handle:
    handle.write(text)
