{
  "top": "naiad_qpe",
  "files": [
    "build/eco/src/rtl/qpe_pkg.sv",
    "build/eco/src/rtl/naiad_qpe.sv",
    "build/eco/src/rtl/naiad_sw.sv",
    "build/eco/src/rtl/qpe_apb.sv",
    "build/eco/src/rtl/qpe_chacha.sv",
    "build/eco/src/rtl/qpe_chacha_qr.sv",
    "build/eco/src/rtl/qpe_clock_gate.sv",
    "build/eco/src/rtl/qpe_clock_mux.sv",
    "build/eco/src/rtl/qpe_counters.sv",
    "build/eco/src/rtl/qpe_csa_tree.sv",
    "build/eco/src/rtl/qpe_ctx_queue.sv",
    "build/eco/src/rtl/qpe_ctx_store.sv",
    "build/eco/src/rtl/qpe_iso_cell.sv",
    "build/eco/src/rtl/qpe_ks_store.sv",
    "build/eco/src/rtl/qpe_pkt_buffer.sv",
    "build/eco/src/rtl/qpe_pkt_ctrl.sv",
    "build/eco/src/rtl/qpe_poly1305.sv",
    "build/eco/src/rtl/qpe_poly1305_final.sv",
    "build/eco/src/rtl/qpe_prefix_adder.sv",
    "build/eco/src/rtl/qpe_pwr_seq.sv",
    "build/eco/src/rtl/qpe_reset_sync.sv",
    "build/eco/src/rtl/qpe_rx_parse.sv",
    "build/eco/src/rtl/qpe_sched.sv",
    "build/eco/src/rtl/qpe_sram_128x64.sv",
    "build/eco/src/rtl/qpe_sram_256x128.sv",
    "build/eco/src/rtl/qpe_sram_256x64.sv",
    "build/eco/src/rtl/qpe_sync.sv",
    "build/eco/src/rtl/qpe_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "naiad_qpe_tb",
    "files": [
      "sim/ICGx1_ASAP7_75t_R.v",
      "sim/fakeram_256x128.v",
      "sim/fakeram_256x64.v",
      "sim/fakeregfile_128x64.v",
      "build/eco/src/tb/naiad_qpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=alternate",
      "+test=rfc9001",
      "+test=reinstall",
      "+test=keyupdate",
      "+test=misses",
      "+test=backpressure",
      "+test=apbtraffic",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=power",
      "+test=flags"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/qpe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "naiad_sw"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/naiad_qpe/config.mk",
    "sdc": [
      "constraints/naiad_qpe.func.sdc",
      "constraints/naiad_qpe.sw_off.sdc",
      "constraints/naiad_qpe.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
