{
  "top": "dfa_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sync_bit.sv",
    "rtl/group/group_address_generator.sv",
    "rtl/group/group_bank_arbiter.sv",
    "rtl/group/group_bank_crossbar.sv",
    "rtl/group/group_carry_save_tree.sv",
    "rtl/group/group_lane.sv",
    "rtl/group/group_prefix_adder.sv",
    "rtl/group/group_result_port.sv",
    "rtl/group/group_tap_fifo.sv",
    "rtl/group/group_tile_writer.sv",
    "rtl/group/dfa_group.sv",
    "rtl/top/arith_compress.sv",
    "rtl/top/arith_prefix_adder.sv",
    "rtl/top/bf16_to_fixed.sv",
    "rtl/top/control_ring.sv",
    "rtl/top/dfa_core.sv",
    "rtl/top/feature_ingress.sv",
    "rtl/top/feature_slot_table.sv",
    "rtl/top/feature_tile_dispatch.sv",
    "rtl/top/frame_control.sv",
    "rtl/top/fuse_requant.sv",
    "rtl/top/fuse_unit.sv",
    "rtl/top/fused_egress.sv",
    "rtl/top/lateral_buffer.sv",
    "rtl/top/link_pipeline.sv",
    "rtl/top/offset_buffer.sv",
    "rtl/top/offset_ingress.sv",
    "rtl/top/pixel_convert.sv",
    "rtl/top/port_reset_sync.sv",
    "rtl/top/result_buffer.sv",
    "rtl/top/ring_crc32.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/ring_registers.sv",
    "rtl/top/ring_settings_sender.sv",
    "rtl/top/settings_core.sv",
    "rtl/top/softmax_divider.sv",
    "rtl/top/softmax_exponent.sv",
    "rtl/top/tap_sequencer.sv",
    "rtl/top/dfa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "dfa_tb",
    "files": [
      "tb/dfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=bf16",
      "+test=window",
      "+test=order",
      "+test=settings",
      "+test=resets",
      "+test=ring",
      "+test=pixel18",
      "+test=edges",
      "+test=datapath"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfa_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "dfa_group"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "workload_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
