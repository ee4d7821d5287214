#!/usr/bin/env python3
import os
import re
import sys

MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
THRESHOLDS = ["L", "R", "SL"]
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
MACRO = re.compile(r"^MACRO (\S+)$(.*?)^END \1$", re.M | re.S)


def write_library(platform, out, flop_delay_ns):
    model_dir = os.path.join(platform, "verilog", "stdcell")
    primitives = {}
    modules = []
    for name in MODEL_FILES:
        path = os.path.join(model_dir, name)
        with open(path) as stream:
            text = stream.read()

        # the same UDPs stand in several of the kit's files
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = PRIMITIVE.sub("", text)

        # A register behind more clock buffers than its neighbour would see
        # the neighbour's new value in a zero-delay simulation, so flop and
        # latch outputs are delayed a little.
        if "_SEQ_" in name:
            text, count = FLOP_OUTPUT.subn(rf"\1buf #({flop_delay_ns}) (\2, \3);", text)
            if count < 20:
                raise ValueError(f"{path}: only {count} flop outputs found")
        modules.append(text)
    if len(primitives) < 10:
        raise ValueError("the kit's UDPs were not found")

    # cells with supply pins alone and no model of their own, such as some taps and decaps
    defined = set(re.findall(r"^module (\w+)", "".join(modules), re.M))
    with open(os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")) as stream:
        lef = stream.read()
    for match in MACRO.finditer(lef):
        pins = set(re.findall(r"^\s*PIN (\S+)", match.group(2), re.M))
        if match.group(1) not in defined and pins <= {"VDD", "VSS"}:
            modules.append(f"module {match.group(1)};\nendmodule\n")

    # The kit has RVT models only. LVT and SLVT differ in timing alone, so
    # every module is repeated under their names.
    with open(out, "w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            stream.write(text + "\n")
        for threshold in THRESHOLDS:
            for text in modules:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))


if __name__ == "__main__":
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    write_library(os.path.join(flow_home, "platforms", "asap7"), sys.argv[1], 0.05)
