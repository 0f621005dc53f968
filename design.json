{
  "top": "gostyn_ecc",
  "files": [
    "rtl/gostyn_pkg.sv",
    "rtl/gf256_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/register_fifo.sv",
    "rtl/encoder.sv",
    "rtl/decoder_syndrome.sv",
    "rtl/decoder_locate.sv",
    "rtl/decoder_correct.sv",
    "rtl/decoder.sv",
    "rtl/host_ingress.sv",
    "rtl/mode_table.sv",
    "rtl/inflight_tracker.sv",
    "rtl/request_queue.sv",
    "rtl/convert_engine.sv",
    "rtl/write_buffer.sv",
    "rtl/read_buffer.sv",
    "rtl/dfi_egress.sv",
    "rtl/dfi_ingress.sv",
    "rtl/host_egress.sv",
    "rtl/failure_history.sv",
    "rtl/csr_block.sv",
    "rtl/ring_node.sv",
    "rtl/gostyn_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gostyn_ecc_tb",
    "files": [
      "tb/bench_code_pkg.sv",
      "tb/bench_types_pkg.sv",
      "tb/dfi_adapter_model.sv",
      "tb/host_agent.sv",
      "tb/ring_master.sv",
      "tb/gostyn_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=errors",
      "+test=poison",
      "+test=convert",
      "+test=forced",
      "+test=backpressure",
      "+test=range",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/codec.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
