#!/usr/bin/env python3
import os
import sys


def netlist(fault):
    wires = []
    cells = []
    for bank in range(4):
        wires.append(f"  wire [7:0] address{bank};")
        wires.append(f"  wire [63:0] data{bank};")
        for bit in range(8):
            if fault == "port_address" and bank == 2:
                cells.append(f"  BUFx2_ASAP7_75t_R address_buffer{bank}_{bit} (.A(chan_addr[{bit}]), .Y(address{bank}[{bit}]));")
            else:
                cells.append(f"  DFFHQNx1_ASAP7_75t_R \\u_chan_store/addr_q[{bit}]_{bank} (.CLK(core_clk), .D(chan_addr[{bit}]), .QN(address{bank}[{bit}]));")
        cells.append(f"  fakeram_256x64 \\u_chan_store/banks[{bank}].u_bank/u_macro (.clk(core_clk), .ce_in(1'b1), .we_in(1'b0), "
                     f".addr_in(address{bank}), .wd_in(64'd0), .rd_out(data{bank}));")
        for bit in range(2):
            index = 2 * bank + bit
            wires.append(f"  wire selected{index};")
            wires.append(f"  wire read{index};")
            cells.append(f"  AND2x2_ASAP7_75t_R select{index} (.A(data{bank}[{bit}]), .B(select_upper), .Y(selected{index}));")
            cells.append(f"  DFFHQNx1_ASAP7_75t_R \\u_chan_store/read_lower[{index}] (.CLK(core_clk), .D(selected{index}), .QN(read{index}));")
            source = f"read{index}"
            if fault == "extra_stage" and index == 5:
                wires.append("  wire delayed5;")
                cells.append("  DFFHQNx1_ASAP7_75t_R \\u_chan_store/read_delay[5] (.CLK(core_clk), .D(read5), .QN(delayed5));")
                source = "delayed5"
            wires.append(f"  wire operand{index};")
            cells.append(f"  DFFHQNx1_ASAP7_75t_R \\lanes[0].u_lane/operand_a[{index}] (.CLK(core_clk), .D({source}), .QN(operand{index}));")
            cells.append(f"  BUFx2_ASAP7_75t_R result{index} (.A(operand{index}), .Y(result[{index}]));")
    return "\n".join([
        "module epd_panel (core_clk, select_upper, chan_addr, result);",
        "  input core_clk;",
        "  input select_upper;",
        "  input [7:0] chan_addr;",
        "  output [7:0] result;",
    ] + wires + cells + ["endmodule", ""])


# A small epd_panel with the four channel-store banks reads in three cycles.
# extra_stage adds a register before one lane operand, and port_address drives
# one bank's address straight from a port.
out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for case in ["good", "extra_stage", "port_address"]:
    with open(os.path.join(out, f"{case}.v"), "w") as stream:
        stream.write(netlist(case))
