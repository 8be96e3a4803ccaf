{
  "top": "naiad_sw",
  "files": [
    "rtl/qpe_pkg.sv",
    "rtl/naiad_sw.sv",
    "rtl/qpe_chacha.sv",
    "rtl/qpe_chacha_qr.sv",
    "rtl/qpe_clock_gate.sv",
    "rtl/qpe_csa_tree.sv",
    "rtl/qpe_ctx_queue.sv",
    "rtl/qpe_ks_store.sv",
    "rtl/qpe_pkt_buffer.sv",
    "rtl/qpe_pkt_ctrl.sv",
    "rtl/qpe_poly1305.sv",
    "rtl/qpe_poly1305_final.sv",
    "rtl/qpe_prefix_adder.sv",
    "rtl/qpe_rx_parse.sv",
    "rtl/qpe_sched.sv",
    "rtl/qpe_sram_128x64.sv",
    "rtl/qpe_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "naiad_qpe_tb",
    "instance": "dut.u_sw",
    "files": [
      "rtl/naiad_qpe.sv",
      "rtl/qpe_apb.sv",
      "rtl/qpe_clock_mux.sv",
      "rtl/qpe_counters.sv",
      "rtl/qpe_ctx_store.sv",
      "rtl/qpe_iso_cell.sv",
      "rtl/qpe_pwr_seq.sv",
      "rtl/qpe_reset_sync.sv",
      "rtl/qpe_sram_256x128.sv",
      "rtl/qpe_sram_256x64.sv",
      "rtl/qpe_sync.sv",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/naiad_sw/config.mk",
    "sdc": [
      "constraints/naiad_sw.func.sdc",
      "constraints/naiad_sw.shift.sdc"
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
