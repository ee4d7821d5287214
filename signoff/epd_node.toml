include = "signoff/epd_node.limits.toml"
design = "design.json"
patience = 4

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
