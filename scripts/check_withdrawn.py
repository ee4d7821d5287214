#!/usr/bin/env python3
import gzip
import re
import struct
import sys

WITHDRAWN = "fakeram_256x128"

# gds record types
ENDLIB = 0x04
STRNAME = 0x06
SNAME = 0x12


def gds_names(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as stream:
        data = stream.read()
    if len(data) < 4:
        raise ValueError("too short for GDS")
    position = 0
    structure = None
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise ValueError(f"bad record length at byte {position}")
        body = data[position + 4:position + length]
        if kind in (STRNAME, SNAME):
            name = body.rstrip(b"\0").decode("ascii", "replace")
            if kind == STRNAME:
                structure = name
            yield kind, name, structure
        position += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError("no ENDLIB record")
    # tape-block padding after ENDLIB is zeros
    if data[position:].strip(b"\0"):
        raise ValueError("data after ENDLIB")


def check_gds(path):
    found = []
    for kind, name, structure in gds_names(path):
        if name != WITHDRAWN:
            continue
        if kind == STRNAME:
            found.append(f"{path}: structure {name} is defined")
        else:
            found.append(f"{path}: structure {structure} places {name}")
    return found


def check_netlist(path):
    found = []
    opener = gzip.open if path.endswith(".gz") else open
    pattern = re.compile(r"\b" + WITHDRAWN + r"\b")
    module = None
    with opener(path, "rt") as stream:
        for number, line in enumerate(stream, 1):
            header = re.match(r"\s*module\s+(\S+)", line)
            if header:
                module = header.group(1)
            if pattern.search(line):
                found.append(f"{path}:{number}: {WITHDRAWN} in module {module}: {line.strip()}")
    if module is None:
        raise ValueError("no module in the netlist")
    return found


def main(paths):
    if not paths:
        print("usage: check_withdrawn.py NETLIST_OR_GDS...", file=sys.stderr)
        return 2
    failed = False
    for path in paths:
        try:
            if re.search(r"\.gds(\.gz)?$", path):
                found = check_gds(path)
            else:
                found = check_netlist(path)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            print(f"FAIL {path}: cannot be read ({error})")
            failed = True
            continue
        for line in found:
            print(f"FAIL {line}")
        if found:
            failed = True
        else:
            print(f"pass {path}: no {WITHDRAWN}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
