include = "signoff/msrx_top.limits.toml"
design = "designs/msrx_top.json"

[files]
synth = "build/msrx_top/synth.v"
def = "build/msrx_top/final.def"
gds = "build/msrx_top/final.gds"

[[macro]]
name = "msrx_channel"
lef = "build/msrx_channel/final/msrx_channel.lef"
gds = "build/msrx_channel/final.gds"
lib = { slow = "build/msrx_channel/final/msrx_channel_slow.lib", typical = "build/msrx_channel/final/msrx_channel_typical.lib", fast = "build/msrx_channel/final/msrx_channel_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# PORT BUDGETS
# The specification's budgets are in the locked limits. Scan ports in functional mode are held like the
# MAC inputs, and every port in shift mode gets 40% of the 10 ns period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[mode]]
name = "func"
sdc = ["flow/msrx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/msrx_top.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
