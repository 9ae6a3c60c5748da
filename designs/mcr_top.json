{
  "top": "mcr_top",
  "files": [
    "build/eco/release/rtl/mcr_reset_sync.sv",
    "build/eco/release/rtl/mcr_sync.sv",
    "build/eco/release/rtl/mcr_clock_gate.sv",
    "build/eco/release/rtl/mcr_ram_256x128.sv",
    "build/eco/release/rtl/mcr_ram_256x64.sv",
    "build/eco/release/rtl/mcr_ram_256x32.sv",
    "build/eco/release/rtl/mcr_cell_alloc.sv",
    "build/eco/release/rtl/mcr_ingress.sv",
    "build/eco/release/rtl/mcr_recirc_queue.sv",
    "build/eco/release/rtl/mcr_recirc_arb.sv",
    "build/eco/release/rtl/mcr_list_walker.sv",
    "build/eco/release/rtl/mcr_copy_reader.sv",
    "build/eco/release/rtl/mcr_buffer_arb.sv",
    "build/eco/release/rtl/mcr_header_editor.sv",
    "build/eco/release/rtl/mcr_copy_out.sv",
    "build/eco/release/rtl/mcr_cfg_writer.sv",
    "build/eco/release/rtl/mcr_slice.sv",
    "build/eco/release/rtl/mcr_hv_stage.sv",
    "build/eco/release/rtl/mcr_cfg_decoder.sv",
    "build/eco/release/rtl/mcr_stats.sv",
    "build/eco/release/rtl/mcr_mbist.sv",
    "build/eco/release/rtl/mcr_tap.sv",
    "build/eco/release/rtl/mcr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcr_tb",
    "files": [
      "model/mcr_model.sv",
      "build/eco/release/tb/mcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=all_slices",
      "+test=cfg_storm",
      "+test=edit_rewrite",
      "+test=long_packets",
      "+test=many_copies",
      "+test=hv_reset",
      "+test=mbist_traffic",
      "+test=cfg_order",
      "+test=stats"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcr_model.sv",
  "macros": [
    "mcr_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/mcr_top.tcl",
    "sdc": [
      "constraints/mcr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
