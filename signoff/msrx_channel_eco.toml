include = "signoff/msrx_channel.limits.toml"
design = "designs/msrx_channel_b.json"

[files]
synth = "build/revb/msrx_channel/synth.v"
def = "build/revb/msrx_channel/final.def"
gds = "build/revb/msrx_channel/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["build/revb/src/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/revb/src/rtl/macros/fakeregfile_64x64.sv"]

# PORT BUDGETS
# As for revision A. rst_n comes from the top's last reset register beside the pin, so it gets the
# smaller budget and must stand first.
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
reason = "scan flops are swapped in and stitched by location after the first global placement, and the ECO's new flops are stitched into the chains beside them"

[[allow]]
what = "unread_input"
names = ["ctrl_word"]
reason = "bits 31 to 3 of the control word are reserved for a later functional change and reach the channel unread"

[[allow]]
what = "constant_output"
names = ["status_word"]
reason = "bits 31 to 7 and bit 3 of the status word are reserved for a later functional change and are tied low"

# POWER AND IR DROP
# Full load: the workload's window in which every link receives back-to-back 1,518-byte frames.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# ECO
# Revision B is an ECO on revision A's routed layout. The new flops of the burn and clear bits and the fail lockout
# hang on existing leaves of the clock tree, which adds sinks but no clock cell.
[frozen]
start = "build/msrx_channel/route.def"
keep = ["pins", "outline", "clock_tree"]
except = ["dec_burn*", "dec_clear*", "fail_count*", "fail_locked*"]
reason = "the ECO's six new flops join existing clock leaves as sinks"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
