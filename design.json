{
  "top": "magway_ilf",
  "files": [
    "rtl/magway_alf_class.sv",
    "rtl/magway_alf_class_map.sv",
    "rtl/magway_alf_fixed_rom.sv",
    "rtl/magway_clock_gate.sv",
    "rtl/magway_cdef_direction.sv",
    "rtl/magway_cdef_range.sv",
    "rtl/magway_class_gradient.sv",
    "rtl/magway_class_queue.sv",
    "rtl/magway_coef.sv",
    "rtl/magway_classifier.sv",
    "rtl/magway_column_delay.sv",
    "rtl/magway_sync.sv",
    "rtl/magway_crossing.sv",
    "rtl/magway_sao_select.sv",
    "rtl/magway_front_skid.sv",
    "rtl/magway_input.sv",
    "rtl/magway_mac.sv",
    "rtl/magway_round.sv",
    "rtl/magway_tap_clip.sv",
    "rtl/magway_tap_mux.sv",
    "rtl/magway_tap_select.sv",
    "rtl/magway_tap_weights.sv",
    "rtl/magway_lane.sv",
    "rtl/magway_sao_ahead.sv",
    "rtl/magway_linebuf.sv",
    "rtl/magway_output.sv",
    "rtl/magway_regfile.sv",
    "rtl/magway_reset.sv",
    "rtl/magway_sram_coef.sv",
    "rtl/magway_sram_lb.sv",
    "rtl/magway_window.sv",
    "rtl/magway_ilf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "magway_ilf_tb",
    "files": [
      "tb/magway_tb_ahb.sv",
      "tb/magway_tb_receiver.sv",
      "tb/magway_ilf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sao,sao_ahead",
      "+test=cdef,cdef_rate",
      "+test=alf",
      "+test=alf_sao",
      "+test=sao_split",
      "+test=wide",
      "+test=latency",
      "+test=workload",
      "+test=resets_compute",
      "+test=resets_ahb,resets_ahb_data",
      "+test=receiver",
      "+test=coef_load"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stream.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/magway_ilf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
