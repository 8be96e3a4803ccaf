Release 1.2
===========

Release 1.2 of naiad_qpe is commit 3251ed5. It was made by one ``make release`` in a fresh clone of that commit with
an empty build folder (run release_1_2, from 12:04 to 14:39 on 2026-12-27, eight sign-off jobs). With release 1.2
selected (the Makefile's default), the target ran ``make signoff`` with sign-off's release bars: release 1.1's
databases of both levels built from the frozen sources, the functional ECO of both levels on them (``make
eco-layout``), the partition's ECO sign-off run, the hand-off views and their check, the top's ECO sign-off run
and every own script on the ECO's final netlists. The release runs took the place of a plain sign-off run, since
they run every check. The checkout stayed at 3251ed5 with no change throughout::

   release 1.2: commit 3251ed57fbfe86e73766b1f2fc1ad835e0dc6a06
   signoff layout: pass in 1562 s
   signoff run-partition: pass in 5300 s
   signoff handoff: pass in 67 s
   signoff views: pass in 55 s
   signoff run-top: pass in 2105 s
   signoff flat-timing: pass in 71 s
   signoff clock-trees: pass in 57 s
   signoff idle-power: pass in 22 s
   signoff ir-drop-sum: pass in 0 s
   signoff utilization: pass in 13 s
   signoff slvt-share: pass in 25 s
   signoff reset-x: pass in 1 s
   signoff power-cycle: pass in 4 s
   signoff scan-shift: pass in 7 s
   signoff: every step passed
   release signoff: pass in 9289 s
   release 1.2: commit 3251ed57fbfe86e73766b1f2fc1ad835e0dc6a06 passed make signoff with the release bars at both levels

Both reports that the target kept (build/eco/release/signoff_naiad_sw_eco and signoff_naiad_qpe_eco) say release
true, verdict PASS and nothing not run.

Commit 3251ed5 holds release 1.1's RTL, model, testbench, constraints and layout scripts unchanged, the ECO's
patches and scripts of 8bde582, the views of cd1f4fb and the record (runs/signoff.csv) of run signoff_record_1_2c,
against which both release runs compared their figures.

What the build rebuilt
----------------------

* Release 1.1's final DEFs (the timing ECO's 6_final.def of each level), from which the functional ECO starts,
  came out byte for byte those of the main checkout's build of run tuser_layout_third, which release 1.1's own
  release run had rebuilt byte for byte (runs/release_1_1.rst): sha256 71ac90c3... for naiad_sw and 13048f5c...
  for naiad_qpe. Release 1.1's layout is therefore still built as released from this commit.
* The ECO's final DEFs came out byte for byte those of run functional_eco_1_2c in the main checkout (sha256
  3d1a2ae0... for naiad_sw, 9e90a9cf... for naiad_qpe), from which the record, the committed views and the pictures
  were made.
* Every figure of both release reports equals that of the record run signoff_record_1_2c, apart from the RTL
  simulation's run time; every own script printed the same lines.

Release verdicts
----------------

The partition's release run (``signoff run signoff/naiad_sw_eco.toml --release``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  size         2 of 2 items passed, 127 s
   PASS  macros       7 of 7 items passed, 138 s
   PASS  structure    7 of 7 items passed, 147 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  coverage     4 of 4 items passed, 341 s
   PASS  frozen       12 of 12 items passed, 450 s
   PASS  crossings    4 of 4 items passed, 590 s
   PASS  parasitics   3 of 3 items passed, 630 s
   PASS  electrical   13 of 13 items passed, 630 s
   PASS  slack        36 of 36 items passed, 639 s
   PASS  corners      11 of 11 items passed, 641 s
   PASS  lvs          7 of 7 items passed, 671 s
   PASS  bench        15 of 15 items passed, 762 s
   PASS  rtl          6 of 6 items passed, 766 s
   PASS  routing      6 of 6 items passed, 1463 s
   PASS  gatesim      24 of 24 items passed, 1832 s
   PASS  drc          3 of 3 items passed, 1877 s
   PASS  power        3 of 3 items passed, 1938 s
   PASS  mutants      2 of 2 items passed, 2070 s
   PASS  ir           2 of 2 items passed, 2215 s
   PASS  exceptions   3 of 3 items passed, 5282 s
   PASS  constrained  19 of 19 items passed, 5284 s
   PASS  clocks       10 of 10 items passed, 5284 s
   PASS  sdc          20 of 20 items passed, 5286 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS naiad_sw_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's release run (``signoff run signoff/naiad_qpe_eco.toml --release``), which read the partition's release
report::

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  lock         2 of 2 items passed, 4 s
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  grid         9 of 9 items passed, 65 s
   PASS  frozen       16 of 16 items passed, 84 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 124 s
   PASS  slack        63 of 63 items passed, 125 s
   PASS  corners      14 of 14 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  routing      6 of 6 items passed, 223 s
   PASS  crossings    13 of 13 items passed, 224 s
   PASS  clocks       21 of 21 items passed, 236 s
   PASS  constrained  26 of 26 items passed, 236 s
   PASS  exceptions   3 of 3 items passed, 237 s
   PASS  sdc          31 of 31 items passed, 237 s
   PASS  rtl          6 of 6 items passed, 240 s
   PASS  macros       15 of 15 items passed, 246 s
   PASS  bench        17 of 17 items passed, 251 s
   PASS  gatesim      24 of 24 items passed, 847 s
   PASS  coverage     6 of 6 items passed, 850 s
   PASS  power        4 of 4 items passed, 893 s
   PASS  ir           3 of 3 items passed, 1013 s
   PASS  lvs          7 of 7 items passed, 1263 s
   PASS  mutants      2 of 2 items passed, 1843 s
   PASS  drc          3 of 3 items passed, 2097 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS naiad_qpe_eco: 32 passed; not applicable: antenna, faults

The kit has no antenna rules, the configurations list no [[fault]], and the partition has no hardened block and no
rebuilt view, so those checks do not apply. Every other check ran and passed, and nothing is open at either level,
so the release bars hold at both. The counts are one more than in run signoff_record_1_2c, whose record check did
not compare but wrote.

Excerpts of the partition's report::

   pass slack setup/func/SS: 0.037045 ns (at least 0), u_poly.booth_one[7]$_DFF_P_/QN to u_poly.acc[118]$_DFF_P_/D
   pass slack hold/shift/FF: 0.005165 ns (at least 0), u_engine[1].u_chacha.key_q[35]$_DFFE_PP_/QN to u_tx.g_info[1].phase$_DFF_P_/SI
   pass clocks port_skew/func/SS/clk_core: 0.0228 ns (at most 0.05714), u_ctx_queue.front_phase$_DFF_P_/CLK at 0.3717, mean 0.3489; 0 of 1839 port registers over
   pass clocks slew/func/TT: 57.951 ps (at most 60), u_ctx_queue.front_phase$_DFF_P_/CLK; 0 of 12762 pins over
   pass ir drop/VDD_SW: 0.52314 % (at most 0.8), 3.66 mV at naiad_sram_clkbuf_1 (59.508, 35.91)
   pass ir drop/VSS: 0.47814 % (at most 0.8), 3.35 mV at naiad_sram_clkbuf_1 (59.508, 36.18)
   pass power total: 41.42 mW on the run test=workload, mode func, corner TT
   pass frozen placement: 0 changes
   pass frozen clock_tree: 0 changes
   pass goals synth_cells: 63573 (at most 76700)
   pass goals cells_moved: 0 (at most 0)
   pass goals cells_added: 21 (at most 80)
   pass goals cells_removed: 4 (at most 12)
   pass goals nets_rerouted: 75 (at most 160)
   pass record hold_slack_ns: 0.005165, recorded as 0.005165 (within 0.0229)
   pass record setup_slack_ns: 0.037045, recorded as 0.037045 (within 0.0229)
   pass record power_mw: 41.416, recorded as 41.416 (within 0.828)

Excerpts of the top's report::

   pass rebuilt views/eco/naiad_qpe.lef: equals build/eco/handoff/naiad_qpe/lef/naiad_qpe.lef
   pass rebuilt views/eco/naiad_qpe_func_SS.lib: 0 entries differ from build/eco/handoff/naiad_qpe/lib/naiad_qpe_func_SS.lib
   pass levels naiad_sw: build/signoff/naiad_sw_eco/report.json says PASS
   pass slack setup/func/SS: 0.052976 ns (at least 0), pm_sw_off_req to u_pwr_seq.state[0]$_SDFFE_PP0P_/D
   pass slack hold/shift/FF: 0.019543 ns (at least 0), u_ctx_store.read_data[3]$_DFFE_PP_/QN to u_apb.stage_q[3]$_SDFFE_PP0P_/D
   pass clocks port_skew/func/FF/clk_core: 0.012486 ns (at most 0.05714), u_egress_reset_sync.stage2$_DFF_PN0_/CLK at 0.2585, mean 0.246; 0 of 21 port registers over
   pass clocks slew/func/TT: 25.295 ps (at most 60), u_counters.snapshot_counts[107]$_SDFFE_PP0P_/CLK; 0 of 1087 pins over
   pass ir drop/VSS: 1.1349 % (at most 1.6), 7.94 mV at u_sw (224.732, 77.346)
   pass power total: 44.2 mW on the run test=workload, mode func, corner TT
   pass frozen layer/M9: 0 changes
   pass goals die_area_um2/min: 50067 (at least 49800)
   pass goals die_area_um2/max: 50067 (at most 50300)
   pass goals die_aspect/min: 2 (at least 1.98)
   pass goals bench_gbps: 26.264 (at least 25)
   pass goals bench_latency_cycles: 71 (at most 200)
   pass goals cells_moved: 0 (at most 0)
   pass goals cells_added: 10 (at most 28)
   pass goals cells_removed: 8 (at most 16)
   pass goals nets_rerouted: 44 (at most 90)
   pass record hold_slack_ns: 0.019543, recorded as 0.019543 (within 0.0229)

Mutants: the partition caught 28 of 30 (19 of 20 control), the top 29 of 30 (19 of 20), on the patched RTL; the
survivors are release 1.1's (partition 1, 14 and 101, top 13 and 91), and the own tests that catch them are listed
in runs/mutant_survivors.rst and run for release 1.2 by make eco-checks and the counters' unit bench.

Own scripts of the same run::

   flat_timing: func SS setup 34.4 ps, hold 25.5 ps, propagated clocks: PASS
   flat_timing: func FF setup 261.8 ps, hold 5.1 ps, propagated clocks: PASS
   flat_timing: sw_off SS setup 50.1 ps, hold 60.6 ps, propagated clocks: PASS
   flat_timing: sw_off FF setup 271.5 ps, hold 21.2 ps, propagated clocks: PASS
   flat_timing: shift SS setup 816.6 ps, hold 25.5 ps, propagated clocks: PASS
   flat_timing: shift FF setup 979.3 ps, hold 5.1 ps, propagated clocks: PASS
   clock_trees: func SS clk_core: partition mean +13.0 ps from the top's (at most 57.1): PASS
   clock_trees: func FF clk_core: partition mean +8.1 ps from the top's (at most 57.1): PASS
   idle_power: idle 1.656 mW against full load 32.883 mW, 5.0% (at most 15%): PASS
   ir_drop_sum: VDD_AO: 0.232% (naiad_qpe) = 0.232%, times 1.25 = 0.291% (under 3.0%): PASS
   ir_drop_sum: VDD_SW: 0.623% (naiad_qpe) + 0.523% (naiad_sw) = 1.146%, times 1.25 = 1.432% (under 3.0%): PASS
   ir_drop_sum: VSS: 1.135% (naiad_qpe) + 0.478% (naiad_sw) = 1.613%, times 1.25 = 2.016% (under 3.0%): PASS
   utilization of the die at the start: 54.0%
   slvt_share: naiad_sw cells 79289, LVT 15956, RVT 59172, SLVT 4161 (5.2%), limit 35%
   slvt_share: naiad_qpe cells 12924, LVT 486, RVT 12052, SLVT 386 (3.0%), limit 35%
   CHECK PASS: every control output known after reset
   CHECK PASS: two power cycles, no unknown at the ports or the context SRAMs, contexts kept, 348 words decrypted
   CHECK PASS: every described chain shifts 0011 and a single one at its length and polarity
   views: PASS

The reset check runs on the final netlists of release 1.2 (eco/checks.patch), with the ID register's version 2;
the scan shift runs every chain at its new length (chain 8: 1,067 flops, chain 9: 1,064).

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of run release_1_1 (commit 68242da), release 1.2's those of this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - tuser bits 7:6 of a last word; ID version
     - 0; 1
     - key_update and reserved_set; 2
   * - partition cells at synthesis, placed cells
     - 63,951; 79,272
     - 63,573 (the patched RTL synthesized again); 79,289 (21 added, 4 removed by the ECO)
   * - top cells at synthesis, placed cells
     - 4,458; 12,922
     - 4,422; 12,924 (10 added, 8 removed)
   * - partition setup, hold
     - +37.2 ps, +9.7 ps
     - +37.0 ps, +5.2 ps
   * - top setup, hold
     - +53.3 ps, +20.0 ps
     - +53.0 ps, +19.5 ps
   * - flat setup, hold
     - +34.7 ps, +9.7 ps
     - +34.4 ps, +5.1 ps
   * - partition clock slew, clk_core port skew at SS
     - 33.8 ps, 14.8 ps
     - 58.0 ps, 22.8 ps, both at the added flop u_ctx_queue.front_phase
   * - block power at the workload; idle standard-cell power
     - 44.19 mW; 1.655 mW, 5.0%
     - 44.20 mW; 1.656 mW, 5.0%
   * - IR drop at 1.25 times, VSS, VDD_SW, VDD_AO
     - 2.016%, 1.432%, 0.291%
     - 2.016%, 1.432%, 0.291%
   * - die, LEF, pins, bumps
     - 316.44 x 158.22 um
     - unchanged; the top's LEF byte for byte release 1.1's

The synthesized cell counts come from synthesis of the patched RTL with release 1.1's settings; only the changed
cones of that netlist enter the routed databases, so the placed counts are release 1.1's plus the ECO's changes
(runs/eco_1_2.rst).

CI
--

.ci/run in a fresh clone of 3251ed5 with an empty HOME, run beside the release run: 14 passed, 0 failed, in about
14 minutes (12:05 to 12:19), with the function checks (bench, coverage, mutants) of both ECO configurations beside
release 1.1's.

Open at release
---------------

Nothing is in signoff/pending. What stays open is listed in the README (Closed and open): the partition's hold
(+5.2 ps) and clock slew (58.0 ps of 60) at the ECO's new flops, met with little margin; the top's first ECO
estimate, missed and made again; the own reserved-bit and pipeline checks that still drive the locked bench on
release 1.1's RTL; the five mutant survivors that sign-off counts; and, as in release 1.1, the specification's
estimate of about 50,000 cells, the typical-only SRAM timing views and the fake SRAM's power, and the hand-off
models' reset bound.
