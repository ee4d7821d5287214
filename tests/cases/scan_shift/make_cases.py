#!/usr/bin/env python3
import os
import re
import sys

with open("rtl/epd_pkg.sv") as stream:
    package = stream.read()
CORE = int(re.search(r"PANEL_CORE_CHAINS\s*=\s*(\d+)", package).group(1))
FH = int(re.search(r"PANEL_FH_CHAINS\s*=\s*(\d+)", package).group(1))
CHAINS = CORE + FH
FLOPS = 4


def netlist(fault):
    lines = []
    cells = []
    lengths = [601 if fault == "long" and chain == 2 else FLOPS for chain in range(CHAINS)]
    for chain in range(CHAINS):
        clock = "core_clk" if chain < CORE else "fh_clk"
        if chain == 0:
            scan_enable = "1'b0" if fault == "gate_closed" else "scan_en"
            cells.append(f"  ICGx1_ASAP7_75t_R gate0 (.CLK(core_clk), .ENA(1'b0), .SE({scan_enable}), .GCLK(gated_clk));")
            clock = "gated_clk"
        previous = f"scan_in[{chain}]"
        for flop in range(lengths[chain]):
            name = f"c{chain}_f{flop}"
            scan_input = previous
            if fault == "broken" and chain == 3 and flop == 2:
                scan_input = "1'b0"
            enable = "1'b0" if fault == "se_low" and chain == 1 and flop == 1 else "scan_en"
            cells.append(f"  SDFHx1_ASAP7_75t_R {name} (.CLK({clock}), .D(1'b0), .SE({enable}), .SI({scan_input}), .QN({name}_qn));")
            lines.append(f"  wire {name}_qn;")
            previous = f"{name}_qn"
            if chain == 1 and flop == 1:
                cells.append(f"  BUFx2_ASAP7_75t_R c1_buffer (.A({previous}), .Y(c1_buffered));")
                cells.append(f"  INVx1_ASAP7_75t_R c1_inverter (.A(c1_buffered), .Y(c1_inverted));")
                lines.append("  wire c1_buffered;")
                lines.append("  wire c1_inverted;")
                previous = "c1_inverted"
        target = chain
        if fault == "crossed" and chain in (4, 5):
            target = 9 - chain
        cells.append(f"  BUFx2_ASAP7_75t_R out{chain} (.A({previous}), .Y(scan_out[{target}]));")
    return "\n".join([
        "module epd_panel (core_clk, fh_clk, core_rst_n, fh_rst_n, scan_en, test_mode, scan_in, scan_out);",
        "  input core_clk;",
        "  input fh_clk;",
        "  input core_rst_n;",
        "  input fh_rst_n;",
        "  input scan_en;",
        "  input test_mode;",
        f"  input [{CHAINS - 1}:0] scan_in;",
        f"  output [{CHAINS - 1}:0] scan_out;",
        "  wire gated_clk;",
    ] + lines + cells + ["endmodule", ""])


# a small epd_panel with the package's chain count, good and with one fault each
out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for case in ["good", "se_low", "gate_closed", "broken", "long", "crossed"]:
    with open(os.path.join(out, f"{case}.v"), "w") as stream:
        stream.write(netlist(case))
