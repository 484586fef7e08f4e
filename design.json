{
  "top": "lemur_rpd",
  "files": [
    "rtl/rpd_pkg.sv",
    "rtl/lemur_rpd.sv",
    "rtl/rpd_aging.sv",
    "rtl/rpd_axi_slave.sv",
    "rtl/rpd_clock_divider.sv",
    "rtl/rpd_clock_gate.sv",
    "rtl/rpd_clock_mux.sv",
    "rtl/rpd_completion_queue.sv",
    "rtl/rpd_count_ram.sv",
    "rtl/rpd_decision.sv",
    "rtl/rpd_engine.sv",
    "rtl/rpd_hash.sv",
    "rtl/rpd_ingress.sv",
    "rtl/rpd_least_loaded.sv",
    "rtl/rpd_load.sv",
    "rtl/rpd_lookup.sv",
    "rtl/rpd_map_ram.sv",
    "rtl/rpd_registers.sv",
    "rtl/rpd_reset_sync.sv",
    "rtl/rpd_select.sv",
    "rtl/rpd_slice.sv",
    "rtl/rpd_statistics.sv",
    "rtl/rpd_table_ram.sv",
    "rtl/rpd_way.sv",
    "rtl/rpd_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "lemur_rpd_tb",
    "files": [
      "tb/rpd_tb_pkg.sv",
      "tb/rpd_axi_master.sv",
      "tb/rpd_scoreboard.sv",
      "tb/lemur_rpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors_stim.hex",
      "tests/cases/vectors_expect.hex",
      "tests/cases/vectors_map.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +release=1.4",
      "+test=directed +release=1.4",
      "+test=random +seed=1 +release=1.4",
      "+test=power_up +seed=2 +macro_random +release=1.4",
      "+test=mixed +release=1.4",
      "+test=map,disabled_stalls +release=1.4",
      "+test=completions +release=1.4",
      "+test=resets +release=1.4",
      "+test=transfer +release=1.4",
      "+test=registers +release=1.4",
      "+test=aging +release=1.4",
      "+test=vectors,disabled_status +release=1.4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lemur_rpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
