#!/usr/bin/env python3
"""usage: model_arcs.py RAW_LIB ARCS_TABLE OUT_LIB

Folds the derates that write_timing_model sets aside into its arcs, from
the table of flow/views/node_model.tcl.
"""

import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def parse(lines, index):
    header = lines[index]
    children = []
    index += 1
    while index < len(lines):
        text = lines[index].strip()
        if text == "}":
            return [header, children, lines[index]], index + 1
        if text.endswith("{"):
            node, index = parse(lines, index)
            children.append(node)
        else:
            children.append(lines[index])
            index += 1
    raise SystemExit(f"unclosed group: {header.strip()}")


def emit(node, out):
    header, children, footer = node
    out.append(header)
    for child in children:
        if isinstance(child, list):
            emit(child, out)
        else:
            out.append(child)
    out.append(footer)


def attribute(node, name):
    for child in node[1]:
        if isinstance(child, str):
            match = re.match(rf"\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", child)
            if match:
                return match.group(1)
    return None


def shift_values(node, tables, delta):
    shifted = 0
    for child in node[1]:
        if not isinstance(child, list):
            continue
        if not re.match(r"\s*(" + "|".join(tables) + r")\s*\(", child[0]):
            continue
        for position, line in enumerate(child[1]):
            if isinstance(line, str) and line.strip().startswith("values("):
                child[1][position] = NUMBER.sub(lambda m: f"{float(m.group(0)) + delta:.5f}", line)
                shifted += 1
    if not shifted:
        raise SystemExit(f"no {' or '.join(tables)} values in {node[0].strip()}")


def read_table(path):
    ports = {}
    clocks = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "port" and len(fields) == 5 and fields[4] == "none":
                ports[(fields[1], fields[3])] = None
            elif fields[0] == "port" and len(fields) == 6:
                ports[(fields[1], fields[3])] = (float(fields[4]), float(fields[5]))
            elif fields[0] == "clock" and len(fields) == 6:
                clocks[fields[1]] = tuple(float(field) for field in fields[2:])
            else:
                raise SystemExit(f"{path}: cannot parse '{line.strip()}'")
    return ports, clocks


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__.split("\n\n")[0])
    raw, table, out_path = sys.argv[1:]
    ports, clocks = read_table(table)
    with open(raw) as stream:
        lines = stream.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("library"))
    library, end = parse(lines, start)

    def shifted(name, check):
        key = (name, check)
        if key not in ports:
            raise SystemExit(f"{table} has no {check} line for {name}")
        if ports[key] is None:
            raise SystemExit(f"the model has an arc at {name}, but no {check} path reaches it")
        return ports[key]

    counts = {"setup": 0, "hold": 0, "output": 0, "insertion": 0}

    def visit(node):
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", node[0])
        if match:
            pin(node, match.group(1))
            return
        for child in node[1]:
            if isinstance(child, list):
                visit(child)

    def pin(node, name):
        for child in node[1]:
            if not isinstance(child, list) or not re.match(r"\s*timing\s*\(", child[0]):
                continue
            kind = attribute(child, "timing_type")
            if kind in ("setup_rising", "setup_falling"):
                derated, nominal = shifted(name, "max")
                shift_values(child, ["rise_constraint", "fall_constraint"], nominal - derated)
                counts["setup"] += 1
            elif kind in ("hold_rising", "hold_falling"):
                derated, nominal = shifted(name, "min")
                shift_values(child, ["rise_constraint", "fall_constraint"], nominal - derated)
                counts["hold"] += 1
            elif kind in ("rising_edge", "falling_edge"):
                derated, nominal = shifted(name, "max")
                shift_values(child, ["cell_rise", "cell_fall"], nominal - derated)
                counts["output"] += 1
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if name not in clocks:
                    raise SystemExit(f"{table} has no sink arrivals of {name}")
                early, late, nominal_early, nominal_late = clocks[name]
                delta = early - nominal_early if kind.startswith("min") else late - nominal_late
                shift_values(child, ["cell_rise", "cell_fall"], delta)
                counts["insertion"] += 1
            else:
                raise SystemExit(f"{name}: no rule for an arc of type {kind}")

    visit(library)
    for position, child in enumerate(library[1]):
        if isinstance(child, str) and re.match(r"\s*comment\s*:", child):
            library[1][position] = re.sub(r":.*", ": \"write_timing_model, with the derates "
                                          "added by flow/views/model_arcs.py\";", child)
    out = lines[:start]
    emit(library, out)
    out.extend(lines[end:])
    with open(out_path, "w") as stream:
        stream.write("\n".join(out))
    print(f"model_arcs: {counts['setup']} setup, {counts['hold']} hold, {counts['output']} output "
          f"and {counts['insertion']} clock insertion arcs derated")


if __name__ == "__main__":
    main()
