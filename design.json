{
  "top": "bdet",
  "files": [
    "rtl/bdet_sync.sv",
    "rtl/bdet_reset_sync.sv",
    "rtl/bdet_link_reset_sync.sv",
    "rtl/bdet_clock_gate.sv",
    "rtl/bdet_sram256.sv",
    "rtl/bdet_sram512.sv",
    "rtl/bdet_cmul.sv",
    "rtl/bdet_fft_delay.sv",
    "rtl/bdet_fft_stage.sv",
    "rtl/bdet_fft_twiddle.sv",
    "rtl/bdet_fft.sv",
    "rtl/bdet_register_copy.sv",
    "rtl/bdet_ring_node.sv",
    "rtl/bdet_cdc_fifo.sv",
    "rtl/bdet_core_regs.sv",
    "rtl/bdet_hop_input.sv",
    "rtl/bdet_feeder.sv",
    "rtl/bdet_spectrum.sv",
    "rtl/bdet_specmul.sv",
    "rtl/bdet_seq.sv",
    "rtl/bdet_map.sv",
    "rtl/bdet_refine.sv",
    "rtl/bdet_desc_out.sv",
    "rtl/bdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "bdet_tb",
    "files": [
      "tb/bdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=workload",
      "+test=cases +cases=frame_gaps:first_hop:floor_hold +seed=2",
      "+test=cases +cases=edges:seam:held_seam +seed=3",
      "+test=cases +cases=preamble_reload:settings:held_clear +seed=4",
      "+test=cases +cases=backpressure:malformed:payload_mean:noise_step:floor_hold_seam +seed=5",
      "+test=reset_traffic +seed=6",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_crossing +reset=ring +kind=register +seed=8",
      "+test=reset_crossing +reset=ring +kind=preamble +seed=9",
      "+test=reset_crossing +reset=core +kind=register +seed=10",
      "+test=reset_crossing +reset=both +kind=preamble +seed=11",
      "+test=reset_crossing +reset=core +kind=preamble +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bdet_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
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
