{
  "top": "cuero_lzd",
  "files": [
    "build/metal/spare_gates/src/rtl/cuero_datapath_pkg.sv",
    "build/metal/spare_gates/src/rtl/cuero_bit_sync.sv",
    "build/metal/spare_gates/src/rtl/cuero_block_fifo.sv",
    "build/metal/spare_gates/src/rtl/cuero_chunk_planner.sv",
    "build/metal/spare_gates/src/rtl/cuero_clock_gate.sv",
    "build/metal/spare_gates/src/rtl/cuero_command_buffer.sv",
    "build/metal/spare_gates/src/rtl/cuero_command_crossing.sv",
    "build/metal/spare_gates/src/rtl/cuero_command_decoder.sv",
    "build/metal/spare_gates/src/rtl/cuero_copy_engine.sv",
    "build/metal/spare_gates/src/rtl/cuero_counters.sv",
    "build/metal/spare_gates/src/rtl/cuero_datapath.sv",
    "build/metal/spare_gates/src/rtl/cuero_fabric_stage.sv",
    "build/metal/spare_gates/src/rtl/cuero_forward_align.sv",
    "build/metal/spare_gates/src/rtl/cuero_history.sv",
    "build/metal/spare_gates/src/rtl/cuero_job_control.sv",
    "build/metal/spare_gates/src/rtl/cuero_literal_buffer.sv",
    "build/metal/spare_gates/src/rtl/cuero_lzd.sv",
    "build/metal/spare_gates/src/rtl/cuero_metal_revision.sv",
    "build/metal/spare_gates/src/rtl/cuero_offset_buffer.sv",
    "build/metal/spare_gates/src/rtl/cuero_output_packer.sv",
    "build/metal/spare_gates/src/rtl/cuero_packed_fifo.sv",
    "build/metal/spare_gates/src/rtl/cuero_reset_sync.sv",
    "build/metal/spare_gates/src/rtl/cuero_ring_node.sv",
    "build/metal/spare_gates/src/rtl/cuero_sram_256x128.sv",
    "build/metal/spare_gates/src/rtl/cuero_sram_256x64.sv",
    "build/metal/spare_gates/src/rtl/cuero_sram_64x256.sv",
    "build/metal/spare_gates/src/rtl/cuero_status_crossing.sv",
    "build/metal/spare_gates/src/rtl/cuero_stream_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cuero_lzd_tb",
    "files": [
      "build/metal/spare_gates/src/tb/cuero_lzd_tb_pkg.sv",
      "build/metal/spare_gates/src/tb/cuero_lzd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": {
      "METAL_REVISION_EXPECTED": 0
    },
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=near",
      "+test=delta",
      "+test=history",
      "+test=backpressure",
      "+test=errors",
      "+test=abort",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring_fabric",
      "+test=consecutive"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cuero_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cuero_lzd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
