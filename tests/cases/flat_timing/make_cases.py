#!/usr/bin/env python3
import os
import re
import sys

panel_netlist, panel_spef, out = sys.argv[1:4]
os.makedirs(out, exist_ok=True)

# a flop without a timing model
with open(panel_netlist) as stream:
    text = stream.read()
text, count = re.subn(r"^(\s+)(?:SDFH|DFFHQN)x\d_ASAP7_75t_(?:L|R|SL)(\s)", r"\1UNKNOWNx1_ASAP7_75t_R\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{panel_netlist}: no flop to rename")
with open(os.path.join(out, "unlinked.v"), "w") as stream:
    stream.write(text)

# a panel net with two loads and no parasitics
with open(panel_spef) as stream:
    text = stream.read()
dropped = None
for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\s*$\n?", text, re.M | re.S):
    if len(re.findall(r"^\*I \S+ I", match.group(0), re.M)) >= 2:
        dropped = match
        break
if dropped is None:
    sys.exit(f"{panel_spef}: no net with two loads")
with open(os.path.join(out, "unannotated.spef"), "w") as stream:
    stream.write(text[:dropped.start()] + text[dropped.end():])
print(f"unannotated.spef leaves out {dropped.group(1)}")

# a constraint that names nothing, and a core clock too fast to meet
with open("constraints/epd_node.sdc") as stream:
    text = stream.read()
with open(os.path.join(out, "unmatched.sdc"), "w") as stream:
    stream.write(text + "set_false_path -to [get_pins u_panel0/no_such_pin]\n")
fast, count = re.subn(r"^set core_period 1176$", "set core_period 300", text, flags=re.M)
if count != 1:
    sys.exit("constraints/epd_node.sdc: no core_period of 1176")
with open(os.path.join(out, "fast_clock.sdc"), "w") as stream:
    stream.write(fast)
