{
  "top": "naiad_qpe",
  "files": [
    "rtl/qpe_pkg.sv",
    "rtl/naiad_qpe.sv",
    "rtl/naiad_sw.sv",
    "rtl/qpe_apb.sv",
    "rtl/qpe_chacha.sv",
    "rtl/qpe_chacha_qr.sv",
    "rtl/qpe_clock_gate.sv",
    "rtl/qpe_clock_mux.sv",
    "rtl/qpe_counters.sv",
    "rtl/qpe_csa_tree.sv",
    "rtl/qpe_ctx_queue.sv",
    "rtl/qpe_ctx_store.sv",
    "rtl/qpe_iso_cell.sv",
    "rtl/qpe_ks_store.sv",
    "rtl/qpe_pkt_buffer.sv",
    "rtl/qpe_pkt_ctrl.sv",
    "rtl/qpe_poly1305.sv",
    "rtl/qpe_poly1305_final.sv",
    "rtl/qpe_prefix_adder.sv",
    "rtl/qpe_pwr_seq.sv",
    "rtl/qpe_reset_sync.sv",
    "rtl/qpe_rx_parse.sv",
    "rtl/qpe_sched.sv",
    "rtl/qpe_sram_128x64.sv",
    "rtl/qpe_sram_256x128.sv",
    "rtl/qpe_sram_256x64.sv",
    "rtl/qpe_sync.sv",
    "rtl/qpe_tx.sv"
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
      "tb/naiad_qpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload,sustained",
      "+test=latency",
      "+test=alternate",
      "+test=rfc9001",
      "+test=reinstall",
      "+test=keyupdate",
      "+test=misses",
      "+test=backpressure,heldegress",
      "+test=apbtraffic",
      "+test=resets,resetedge,midreset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=power",
      "+test=flags"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qpe_model.py",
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
