include = "signoff/epd_panel.limits.toml"
design = "designs/epd_panel.json"

[files]
synth = "build/epd_panel/synth/1_synth.v"
odb = "build/epd_panel/final.odb"
gds = "build/epd_panel/final.gds"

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
sdc = ["constraints/epd_panel.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/epd_panel.sdc"]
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

[[allow]]
what = "unread_input"
names = ["ctl_num_groups[3]"]
reason = "group counts are 1 to 8 and the panel keeps them in three bits, where 8 reads as 0 and its last group index 0 - 1 wraps to 7"

# clock-domain crossings in the sample buffer and the reset synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.write_gray", "u_ingest.write_binary[6]", "u_ingest.read_gray", "u_ingest.read_binary[6]", "u_ingest.flush_ack"]
reason = "Gray write and read pointers and the flush acknowledge level, each through epd_sync2; synthesis merged write_gray[6] into write_binary[6] and read_gray[6] into read_binary[6], which the Gray code of a binary count always equals in its top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_fh_reset.retime2_n"]
to = ["u_ingest.u_fh_reset_sync.stage1"]
reason = "the synchronised fh reset is a level that the core side of the sample buffer samples through epd_sync2 to start the flush"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_stage1", "u_core_reset.u_stage2"]
modes = ["func"]
reason = "asynchronous reset input into the two asynchronously reset stages of epd_reset_sync, followed by two retime flops on core_clk"

[[crossing]]
scheme = "reset"
from = ["fh_rst_n"]
to = ["u_fh_reset.u_stage1", "u_fh_reset.u_stage2"]
modes = ["func"]
reason = "asynchronous reset input into the two asynchronously reset stages of epd_reset_sync, followed by two retime flops on fh_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fh_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so that the reset ports reach the registers directly, and while scan_en is high the scan flops take their scan inputs"
