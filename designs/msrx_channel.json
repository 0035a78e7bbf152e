{
  "top": "msrx_channel",
  "files": ["rtl/common/msrx_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "msrx_tb", "files": ["tb/msrx_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "instance": "dut.u_channel0", "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/msrx_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "tools/tools.mk", "sdc": ["flow/msrx_channel.sdc"]},
  "goal": {"figure": "bench_rx_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
