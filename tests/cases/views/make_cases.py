#!/usr/bin/env python3
import os
import re
import sys

slow_model, out = sys.argv[1:3]
os.makedirs(out, exist_ok=True)
with open(slow_model) as stream:
    text = stream.read()

# the slow model under the fast model's name, as a session with both corners
# loaded would write it
fast, count = re.subn(r"^library \(epd_node_ss\)", "library (epd_node_ff)", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{slow_model}: no library epd_node_ss")
with open(os.path.join(out, "slow_as_fast.lib"), "w") as stream:
    stream.write(fast)

# a model in which one input has lost its setup and hold arcs
pattern = re.compile(r'^(    pin\("chan0_tvalid"\) \{\n      direction : input;\n      capacitance : [\d.]+;\n).*?^(    \})$', re.M | re.S)
lost, count = pattern.subn(r"\1\2", text, count=1)
if count != 1:
    sys.exit(f"{slow_model}: no input pin chan0_tvalid")
with open(os.path.join(out, "lost_arc.lib"), "w") as stream:
    stream.write(lost)
