{
  "top": "lugger_ise",
  "files": [
    "rtl/lugger_ise_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/index_ram.sv",
    "rtl/key_ram.sv",
    "rtl/context_ram.sv",
    "rtl/track_ram.sv",
    "rtl/csr_unit.sv",
    "rtl/tx_pipe.sv",
    "rtl/hdr_unit.sv",
    "rtl/key_cache.sv",
    "rtl/put_ctx.sv",
    "rtl/fetch_unit.sv",
    "rtl/index_buf.sv",
    "rtl/index_unpack.sv",
    "rtl/pld_unit.sv",
    "rtl/lane.sv",
    "rtl/xbar.sv",
    "rtl/wr_chan.sv",
    "rtl/cpl_unit.sv",
    "rtl/lugger_ise.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "clk_fabric",
      "period_ns": 0.9523,
      "target_ns": 0.9523
    },
    {
      "port": "clk_csr",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lugger_ise_tb",
    "files": [
      "tb/lugger_ise_tb_pkg.sv",
      "tb/tb_handshake_check.sv",
      "tb/tb_header_source.sv",
      "tb/tb_payload_source.sv",
      "tb/tb_completion_sink.sv",
      "tb/tb_axi_read_slave.sv",
      "tb/tb_axi_write_slave.sv",
      "tb/tb_csr_driver.sv",
      "tb/tb_pass_through.sv",
      "tb/lugger_ise_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random_index",
      "+test=latency",
      "+test=formats",
      "+test=keys",
      "+test=errors",
      "+test=dropped",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets",
      "+test=wrap",
      "+test=passthrough"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "refmodel/lugger_ise_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lugger_ise_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
