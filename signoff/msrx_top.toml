include = ["signoff/msrx_top.limits.toml", "signoff/msrx_top_power.toml"]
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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_target.ack", "u_apb_target.armed", "u_apb_target.core_up"]
reason = "levels of the four-phase APB handshake and each side's reset state, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_port_reset.stage1", "u_port_reset.stage2"]
reason = "core reset synchronizers: asserted at once, released after two clk edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "APB reset synchronizer: asserted at once, released after two pclk edges"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_word", "u_apb_bridge.req_wdata", "u_apb_bridge.req_block"]
to = ["u_apb_target.bus_write", "u_apb_target.bus_word", "u_apb_target.bus_wdata", "u_apb_target.bus_block", "u_apb_target.bus_valid", "u_apb_target.local_valid"]
reason = "access held by the bridge while its request is high; the core side takes it only once its synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_target.ack_rdata"]
to = ["u_apb_bridge.apb_prdata"]
reason = "read data held while the acknowledge is high; the bridge takes it only once its synchronizer shows the acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_lane[*].u_channel_reset.stage", "u_east_reset.stage", "u_target_reset.stage"]
reason = "the synchronized core reset is asserted asynchronously and released on a clk edge; these pipelines carry it to the channels and merges, and an assertion that meets an edge only reaches them a cycle later"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb_bridge.*"]
reason = "the synchronized APB reset is asserted asynchronously and released on a pclk edge; the bridge's registers take the asserted reset at the next pclk edge"

[[crossing]]
scheme = "static"
from = ["u_channel*.status_word"]
to = ["g_lane[*].u_slice.rsp_rdata"]
reason = "bits 31 to 2 of the status word are tied low in the channel, reserved for a later functional change, so its view has no arc for them"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
reason = "scan inputs, which the functional SDC leaves untimed for setup; with scan_en at 0 no flop takes them"

# POWER AND IR DROP
# Full load: the workload's window in which every link receives back-to-back 1,518-byte frames. The
# channels draw their current through the top's grid, each at its own sign-off run's power in that window,
# since its Liberty view carries none. The feed points under the bump pads are in signoff/msrx_top_power.toml.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
macro_mw.msrx_channel = 76.492
