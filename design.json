{
  "top": "l1d",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x32.v",
    "rtl/cell_mapper.v",
    "rtl/preamble_writer.v",
    "rtl/preamble_reader.v",
    "rtl/l1_parser.v",
    "rtl/slice_order.v",
    "rtl/slice_buffer.v",
    "rtl/header_tracker.v",
    "rtl/rm_header_fill.v",
    "rtl/rm_header_store.v",
    "rtl/rm_fht_stage.v",
    "rtl/rm_fht_unit.v",
    "rtl/rm_peak_search.v",
    "rtl/rm_decoder.v",
    "rtl/ring_node.v",
    "rtl/reg_bank.v",
    "rtl/l1d.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.15,
      "target_ns": 12.15
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1d_tb",
    "files": [
      "tb/l1d_tb_pkg.sv",
      "tb/eq_source.sv",
      "tb/tdi_partner.sv",
      "tb/fec_partner.sv",
      "tb/dmp_partner.sv",
      "tb/ring_master.sv",
      "tb/l1d_tb.sv",
      "tb/models/*.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slice_narrow",
      "+test=slice_notch",
      "+test=tables_max",
      "+test=l1_change",
      "+test=fec_stalls",
      "+test=reset_core",
      "+test=reset_partners",
      "+test=ring_resets",
      "+test=conflict",
      "+test=csi",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/l1d_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
