include = "signoff/msrx_channel.limits.toml"
design = "designs/msrx_channel.json"

[files]
synth = "build/msrx_channel/synth.v"
def = "build/msrx_channel/final.def"
gds = "build/msrx_channel/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# PORT BUDGETS
# The channel's budgets are derived from the top's pipeline in the floorplan notes. rst_n comes from the
# top's last reset register beside the pin, so it gets the smaller budget and must stand first.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[mode]]
name = "func"
sdc = ["flow/msrx_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/msrx_channel.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# POWER AND IR DROP
# Full load: the workload's window in which every link receives back-to-back 1,518-byte frames.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "unread_input"
names = ["ctrl_word"]
reason = "bits 31 to 1 of the control word are reserved for a later functional change and reach the channel unread"

[[allow]]
what = "constant_output"
names = ["status_word"]
reason = "bits 31 to 2 of the status word are reserved for a later functional change and are tied low"
