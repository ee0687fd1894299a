{
  "top": "pcc",
  "files": [
    "rtl/pcc_pkg.sv",
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_carry_select_add.sv",
    "rtl/pcc_power_update.sv",
    "rtl/pcc_product_sum.sv",
    "rtl/pcc_saturate.sv",
    "rtl/pcc_sine_rom.sv",
    "rtl/pcc_weight_update.sv",
    "rtl/pcc_bin_processor.sv",
    "rtl/pcc_config_parser.sv",
    "rtl/pcc_far_read.sv",
    "rtl/pcc_carry_save_tree.sv",
    "rtl/pcc_twiddle_rom.sv",
    "rtl/pcc_butterfly.sv",
    "rtl/pcc_fft_sequencer.sv",
    "rtl/pcc_fft_engine.sv",
    "rtl/pcc_nco.sv",
    "rtl/pcc_rotator.sv",
    "rtl/pcc_front_end.sv",
    "rtl/pcc_output_framer.sv",
    "rtl/pcc_passthrough.sv",
    "rtl/pcc_port_select.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_scheduler.sv",
    "rtl/pcc_sram.sv",
    "rtl/pcc_subtractor.sv",
    "rtl/pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.2,
      "target_ns": 12.2
    },
    {
      "port": "clk_dec",
      "period_ns": 10.4,
      "target_ns": 10.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_tb",
    "files": [
      "tb/pcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=reset_core",
      "+test=reset_dec",
      "+test=resets_both",
      "+test=late_ref",
      "+test=lead_eager",
      "+test=lead_lazy",
      "+test=extremes",
      "+test=weak_bins",
      "+test=overrun",
      "+test=power_fall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcc_model.py",
  "macros": [
    {
      "name": "sky130_sram_2kbyte_1rw1r_32x512_8",
      "model": "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    }
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
