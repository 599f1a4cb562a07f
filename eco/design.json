{
  "top": "rxeq_slice",
  "files": [
    "build/eco/src/rtl/rxeq_axi_slave.sv",
    "build/eco/src/rtl/rxeq_butterfly.sv",
    "build/eco/src/rtl/rxeq_butterfly_inverse.sv",
    "build/eco/src/rtl/rxeq_butterfly_real.sv",
    "build/eco/src/rtl/rxeq_cd_adder.sv",
    "build/eco/src/rtl/rxeq_cd_booth.sv",
    "build/eco/src/rtl/rxeq_cd_filter.sv",
    "build/eco/src/rtl/rxeq_cd_product.sv",
    "build/eco/src/rtl/rxeq_cd_reduce.sv",
    "build/eco/src/rtl/rxeq_cd_rows.sv",
    "build/eco/src/rtl/rxeq_clock_gate.sv",
    "build/eco/src/rtl/rxeq_clock_mux.sv",
    "build/eco/src/rtl/rxeq_commutator.sv",
    "build/eco/src/rtl/rxeq_commutator_ram.sv",
    "build/eco/src/rtl/rxeq_dfe.sv",
    "build/eco/src/rtl/rxeq_ffe.sv",
    "build/eco/src/rtl/rxeq_fft.sv",
    "build/eco/src/rtl/rxeq_ifft.sv",
    "build/eco/src/rtl/rxeq_ifft_reorder.sv",
    "build/eco/src/rtl/rxeq_in_buffer.sv",
    "build/eco/src/rtl/rxeq_in_reader.sv",
    "build/eco/src/rtl/rxeq_in_writer.sv",
    "build/eco/src/rtl/rxeq_lms_history.sv",
    "build/eco/src/rtl/rxeq_lms_update.sv",
    "build/eco/src/rtl/rxeq_occ.sv",
    "build/eco/src/rtl/rxeq_regs.sv",
    "build/eco/src/rtl/rxeq_reset_sync.sv",
    "build/eco/src/rtl/rxeq_snapshot.sv",
    "build/eco/src/rtl/rxeq_sram_1p_256x32.sv",
    "build/eco/src/rtl/rxeq_sram_1p_32x46.sv",
    "build/eco/src/rtl/rxeq_sram_1r1w_32x46.sv",
    "build/eco/src/rtl/rxeq_sync.sv",
    "build/eco/src/rtl/rxeq_twiddle.sv",
    "build/eco/src/rtl/rxeq_twiddle_table.sv",
    "build/eco/src/rtl/rxeq_slice.sv"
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
      "build/eco/src/tb/models/fakeregfile_32x46.v",
      "build/eco/src/tb/models/fakeram_32x46.v",
      "build/eco/src/tb/models/fakeram7_256x32.v",
      "build/eco/src/tb/rxeq_model_pkg.sv",
      "build/eco/src/tb/rxeq_axi_master.sv",
      "build/eco/src/tb/rxeq_slice_tb.sv"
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
