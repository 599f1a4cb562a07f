{
  "top": "rxeq_slice",
  "files": [
    "rtl/rxeq_axi_slave.sv",
    "rtl/rxeq_butterfly.sv",
    "rtl/rxeq_butterfly_inverse.sv",
    "rtl/rxeq_butterfly_real.sv",
    "rtl/rxeq_cd_adder.sv",
    "rtl/rxeq_cd_booth.sv",
    "rtl/rxeq_cd_filter.sv",
    "rtl/rxeq_cd_product.sv",
    "rtl/rxeq_cd_reduce.sv",
    "rtl/rxeq_cd_rows.sv",
    "rtl/rxeq_clock_gate.sv",
    "rtl/rxeq_clock_mux.sv",
    "rtl/rxeq_commutator.sv",
    "rtl/rxeq_commutator_ram.sv",
    "rtl/rxeq_dfe.sv",
    "rtl/rxeq_ffe.sv",
    "rtl/rxeq_fft.sv",
    "rtl/rxeq_ifft.sv",
    "rtl/rxeq_ifft_reorder.sv",
    "rtl/rxeq_in_buffer.sv",
    "rtl/rxeq_in_reader.sv",
    "rtl/rxeq_in_writer.sv",
    "rtl/rxeq_lms_history.sv",
    "rtl/rxeq_lms_update.sv",
    "rtl/rxeq_occ.sv",
    "rtl/rxeq_regs.sv",
    "rtl/rxeq_reset_sync.sv",
    "rtl/rxeq_snapshot.sv",
    "rtl/rxeq_sram_1p_256x32.sv",
    "rtl/rxeq_sram_1p_32x46.sv",
    "rtl/rxeq_sram_1r1w_32x46.sv",
    "rtl/rxeq_sync.sv",
    "rtl/rxeq_twiddle.sv",
    "rtl/rxeq_twiddle_table.sv",
    "rtl/rxeq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "in_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "in_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxeq_slice_tb",
    "files": [
      "tb/models/fakeregfile_32x46.v",
      "tb/models/fakeram_32x46.v",
      "tb/models/fakeram7_256x32.v",
      "tb/rxeq_model_pkg.sv",
      "tb/rxeq_axi_master.sv",
      "tb/rxeq_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload +phase_ps=31 +seed=2",
      "+test=test_mode +seed=3",
      "+test=workload +burst=1 +phase_ps=47 +seed=4",
      "+test=workload +drift_ppm=-60 +seed=12",
      "+test=reset_dsp +seed=5",
      "+test=reset_in +seed=6",
      "+test=reset_cfg +seed=7",
      "+test=bank_swap +seed=8",
      "+test=axi +seed=9",
      "+test=snapshot +seed=10",
      "+test=control +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxeq_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_32x46",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "L. N. Binh, Digital Processing: Optical Transmission and Coherent Receiving Techniques"
    ]
  }
}
