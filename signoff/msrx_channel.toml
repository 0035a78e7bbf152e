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

[[allow]]
what = "unread_input"
names = ["ctrl_word"]
reason = "bits 31 to 1 of the control word are reserved for a later functional change and reach the channel unread"

[[allow]]
what = "constant_output"
names = ["status_word"]
reason = "bits 31 to 2 of the status word are reserved for a later functional change and are tied low"
