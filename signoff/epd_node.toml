include = ["signoff/epd_node.limits.toml", "signoff/epd_node.bumps.toml"]
design = "design.json"
patience = 4
# cfg_clk is core_clk divided by two outside the node, with rising edges
# aligned, and is timed synchronously with it (specification, clocks)
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/epd_node/synth/1_synth.v"
odb = "build/epd_node/final.odb"
gds = "build/epd_node/final.gds"

[[macro]]
name = "epd_panel"
lef = "build/epd_panel/views/epd_panel.lef"
gds = "build/epd_panel/final.gds"
lib = { slow = "build/epd_panel/views/epd_panel_ss.lib", typical = "build/epd_panel/views/epd_panel_tt.lib", fast = "build/epd_panel/views/epd_panel_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/epd_node.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/epd_node.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"

# ports that the locked budgets do not name: scan, clocks, resets, and at the
# panel every port; half a period, as derived in the specification
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ports that the design does not use, and outputs that it holds at zero
[[allow]]
what = "unread_input"
names = ["axil_arprot", "axil_awprot", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]",
  "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]",
  "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "the AXI4-Lite protection bits carry no meaning for the register file, and no writable register field lies above bit 15 of the word (interface, configuration)"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "soft_tdata[56]", "soft_tdata[57]", "soft_tdata[58]", "soft_tdata[59]",
  "soft_tdata[60]", "soft_tdata[61]", "soft_tdata[62]", "soft_tdata[63]"]
reason = "the slave answers only OKAY and SLVERR, whose low bit is 0, and bits 63 to 56 of a soft symbol beat are zero (interface, soft symbols and configuration)"

# clock-domain crossings at the top: the reset synchronisers, the fh reset's
# synchroniser on core_clk, and the raw reset ports that each panel
# synchronises inside (proved at its own level)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.u_stage1", "u_reset.u_core_sync.u_stage2"]
modes = ["func"]
reason = "asynchronous reset input into the two asynchronously reset stages of epd_reset_sync, followed by two retime flops on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset.u_cfg_sync.u_stage1", "u_reset.u_cfg_sync.u_stage2"]
modes = ["func"]
reason = "asynchronous reset input into the two asynchronously reset stages of epd_reset_sync, followed by two retime flops on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["fh_rst_n"]
to = ["u_reset.u_fh_sync.stage1"]
modes = ["func"]
reason = "the fh reset port taken as a level through epd_sync2 on core_clk (two flops with no reset, the first feeding only the second), whose output tells node_seq that the fh side is in reset, for the stream history's clear only (specification, Interface, Resets)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fh_rst_n"]
to = ["u_panel*.core_rst_n", "u_panel*.fh_rst_n"]
modes = ["func"]
reason = "each panel takes the raw reset ports and synchronises them itself in epd_reset_sync, whose crossings its own sign-off run judges"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "fh_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so that the reset ports reach the registers directly, and while scan_en is high the scan flops take their scan inputs"
