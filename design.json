{
  "top": "holtite_dpd",
  "files": [
    "rtl/resampler_coeffs.sv",
    "rtl/hd_sync.sv",
    "rtl/hd_reset_sync.sv",
    "rtl/hd_clock_mux.sv",
    "rtl/hd_icg.sv",
    "rtl/hd_xreset.sv",
    "rtl/hd_ram_lut.sv",
    "rtl/hd_ram_capture.sv",
    "rtl/hd_rf_obs.sv",
    "rtl/hd_rf_master.sv",
    "rtl/carry_save_tree.sv",
    "rtl/booth_product.sv",
    "rtl/magnitude_bin.sv",
    "rtl/framer.sv",
    "rtl/resampler.sv",
    "rtl/dpd_lane.sv",
    "rtl/tx_path.sv",
    "rtl/regs.sv",
    "rtl/adapter_control.sv",
    "rtl/input_capture.sv",
    "rtl/obs_capture.sv",
    "rtl/aligner.sv",
    "rtl/prefix_adder.sv",
    "rtl/booth8_recode.sv",
    "rtl/booth8_terms.sv",
    "rtl/lms_correlation.sv",
    "rtl/lms_update.sv",
    "rtl/copy_engine.sv",
    "rtl/adapter.sv",
    "rtl/enc_fifo.sv",
    "rtl/cfg_port.sv",
    "rtl/holtite_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.947,
      "target_ns": 0.947
    },
    {
      "port": "obs_clk",
      "period_ns": 0.947,
      "target_ns": 0.947
    },
    {
      "port": "enc_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "obs_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "enc_rst_n",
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
    "top": "holtite_dpd_tb",
    "files": [
      "tb/enc_source.sv",
      "tb/dac_monitor.sv",
      "tb/pa_model.sv",
      "tb/holtite_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=adapt",
      "+test=refusals",
      "+test=owned",
      "+test=obs_gap",
      "+test=reset_enc",
      "+test=reset_core",
      "+test=reset_obs",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=regmap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/holtite.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chip_to_dac_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
