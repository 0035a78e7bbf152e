{
  "top": "msrx_channel",
  "files": [
    "rtl/common/msrx_pkg.sv",
    "rtl/common/msrx_clock_gate.sv",
    "rtl/common/msrx_reset_sync.sv",
    "rtl/common/msrx_sync.sv",
    "rtl/channel/msrx_aes_mixcolumns.sv",
    "rtl/channel/msrx_aes_sbox.sv",
    "rtl/channel/msrx_aes_unit.sv",
    "rtl/channel/msrx_channel.sv",
    "rtl/channel/msrx_config.sv",
    "rtl/channel/msrx_egress.sv",
    "rtl/channel/msrx_ghash_feed.sv",
    "rtl/channel/msrx_ghash_key.sv",
    "rtl/channel/msrx_ghash_unit.sv",
    "rtl/channel/msrx_ingress_fifo.sv",
    "rtl/channel/msrx_keystream.sv",
    "rtl/channel/msrx_mask_store.sv",
    "rtl/channel/msrx_ram_key.sv",
    "rtl/channel/msrx_ram_pn.sv",
    "rtl/channel/msrx_ram_sa.sv",
    "rtl/channel/msrx_replay.sv",
    "rtl/channel/msrx_sci_table.sv",
    "rtl/channel/msrx_wake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "msrx_tb",
    "files": [
      "rtl/top/msrx_apb_bridge.sv",
      "rtl/top/msrx_apb_target.sv",
      "rtl/top/msrx_cpl_merge.sv",
      "rtl/top/msrx_cpl_queue.sv",
      "rtl/top/msrx_gearbox.sv",
      "rtl/top/msrx_pipe.sv",
      "rtl/top/msrx_reg_slice.sv",
      "rtl/top/msrx_rr_arbiter.sv",
      "rtl/top/msrx_stream_merge.sv",
      "rtl/top/msrx_top.sv",
      "tb/msrx_tb_gcm_pkg.sv",
      "tb/msrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=minsize",
      "+test=residue",
      "+test=verdicts",
      "+test=replay",
      "+test=install",
      "+test=stall",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=idle_config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/msrx_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "flow/msrx_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
