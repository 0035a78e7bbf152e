{
  "top": "msrx_top",
  "files": ["rtl/common/msrx_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "msrx_tb", "files": ["tb/msrx_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/msrx_model.py",
  "macros": ["msrx_channel"],
  "platform": "asap7",
  "flow": {"config": "tools/tools.mk", "sdc": ["flow/msrx_top.sdc"]},
  "goal": {"figure": "bench_rx_gbps", "claimed": 49.5},
  "lineage": {"kind": "own", "documents": []}
}
