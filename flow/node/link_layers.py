"""Wire length by layer of the partial-sum links in the top's routed DEF.

Clock nets and nets of more than 12 pins (enables, resets, scan enable) are
left out."""
import re
import sys
from collections import defaultdict

LINK_CELL = re.compile(r"u_link_rx\d/")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+)\s+\( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")

nets = []
units = 1000
current = None
in_nets = False
with open(sys.argv[1]) as handle:
    for line in handle:
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        if text.startswith("NETS"):
            in_nets = True
            continue
        if text.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if text.startswith("- "):
            current = {"pins": PIN.findall(text), "layers": defaultdict(float), "clock": False}
            nets.append(current)
            continue
        if current is None:
            continue
        if "USE CLOCK" in text:
            current["clock"] = True
        if text.startswith("("):
            current["pins"] += PIN.findall(text)
        match = SEGMENT.search(text)
        if match:
            layer, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            current["layers"][layer] += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / units

if not nets:
    sys.exit("no NETS section read")

every = defaultdict(float)
long_only = defaultdict(float)
count = 0
for net in nets:
    if net["clock"] or len(net["pins"]) > 12:
        continue
    if not any(LINK_CELL.match(inst) for inst, pin in net["pins"]):
        continue
    count += 1
    length = sum(net["layers"].values())
    for layer, value in net["layers"].items():
        every[layer] += value
        if length > 40:
            long_only[layer] += value

if count == 0:
    sys.exit("no link net found")
print(f"link nets: {count}")
for title, table in (("all link nets", every), ("link nets over 40 um", long_only)):
    total = sum(table.values())
    print(f"{title}: {total:.0f} um")
    for layer in sorted(table, key=lambda name: int(name[1:])):
        print(f"  {layer} {table[layer]:.0f} um, {100 * table[layer] / total:.1f}%")
