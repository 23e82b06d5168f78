{
  "top": "rebun_tlp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/stream_skid.sv",
    "rtl/order_front.sv",
    "rtl/quant_lane.sv",
    "rtl/benes_network.sv",
    "rtl/front_sideband.sv",
    "rtl/stream_front.sv",
    "rtl/bank_address.sv",
    "rtl/conflict_queue.sv",
    "rtl/write_crossbar.sv",
    "rtl/buffer_control.sv",
    "rtl/bank_memory.sv",
    "rtl/read_sequencer.sv",
    "rtl/read_align.sv",
    "rtl/operand_buffer.sv",
    "rtl/tile_store.sv",
    "rtl/rebun_tlp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rebun_tlp_tb",
    "files": [
      "tb/bank_probe.sv",
      "tb/tlp_model.sv",
      "tb/bench_random.sv",
      "tb/rebun_tlp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=planar",
      "+test=interleaved",
      "+test=conflicts",
      "+test=backpressure",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=quantizer",
      "+test=control",
      "+test=patches"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rebun_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_patch_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
