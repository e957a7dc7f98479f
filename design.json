{
  "top": "slrx",
  "files": [
    "rtl/slrx_pkg.sv",
    "rtl/slrx_eq_pkg.sv",
    "rtl/slrx_eq_program_pkg.sv",
    "rtl/slrx_gold_jump_pkg.sv",
    "rtl/slrx.sv",
    "rtl/slrx_clock_gate.sv",
    "rtl/slrx_booth_multiplier.sv",
    "rtl/slrx_cmac.sv",
    "rtl/slrx_config.sv",
    "rtl/slrx_config_bank.sv",
    "rtl/slrx_config_core.sv",
    "rtl/slrx_control.sv",
    "rtl/slrx_demapper.sv",
    "rtl/slrx_dmrs_power.sv",
    "rtl/slrx_eq_core.sv",
    "rtl/slrx_eq_program.sv",
    "rtl/slrx_eq_sequencer.sv",
    "rtl/slrx_est_loader.sv",
    "rtl/slrx_est_store.sv",
    "rtl/slrx_estimator.sv",
    "rtl/slrx_fifo.sv",
    "rtl/slrx_gold.sv",
    "rtl/slrx_grid.sv",
    "rtl/slrx_grid_loader.sv",
    "rtl/slrx_ingest.sv",
    "rtl/slrx_job_walker.sv",
    "rtl/slrx_llr_port.sv",
    "rtl/slrx_psfch.sv",
    "rtl/slrx_recip.sv",
    "rtl/slrx_regfile.sv",
    "rtl/slrx_reset_sync.sv",
    "rtl/slrx_rssi.sv",
    "rtl/slrx_sensing.sv",
    "rtl/slrx_sram_2048x39.sv",
    "rtl/slrx_sram_256x128.sv",
    "rtl/slrx_sram_256x32.sv",
    "rtl/slrx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slrx_tb",
    "files": [
      "tb/slrx_tb_take_pkg.sv",
      "tb/slrx_tb.sv",
      "tb/slrx_tb_csr_monitor.sv",
      "tb/slrx_tb_llr_sink.sv",
      "tb/slrx_tb_record_sink.sv",
      "tb/slrx_tb_reset_window.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=turnaround",
      "+test=pscch",
      "+test=weak",
      "+test=formats",
      "+test=core_reset",
      "+test=core_reset +scan_mode=1",
      "+test=cfg_reset",
      "+test=drops",
      "+test=backpressure",
      "+test=symbols",
      "+test=formats +stall_percent=30 +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slrx_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/slrx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
