Release 1.1
===========

Release 1.1 of naiad_qpe is commit 68242da. It was made by one ``make release`` in a fresh clone of that commit with
an empty build folder (run release_1_1, from 22:52 on 2026-12-26 to 03:33 on 2026-12-27, eight jobs). The
target ran ``make signoff`` (both levels from synthesis to GDS, the partition's sign-off run, the hand-off views and
their check, the top's sign-off run and every own script), kept its reports, and then ran sign-off's release runs of
both levels on the layout that it had built. The checkout stayed at 68242da with no change throughout::

   release signoff: pass in 9210 s, log build/release/signoff.log
   release naiad_sw: pass in 5728 s, log build/release/release_naiad_sw.log
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS naiad_sw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release naiad_qpe: pass in 1954 s, log build/release/release_naiad_qpe.log
       PASS  record       20 of 20 items passed, 0 s
       SIGNOFF PASS naiad_qpe: 31 passed; not applicable: frozen, antenna, faults
   release: commit 68242da9ab3fc1a1069b736a571381ef41906ed4 passed make signoff and the release runs of both levels

Commit 68242da holds the RTL frozen at 62291f1, the layout scripts of 55320ac, the views committed at 67bb9b3 and the
record (runs/signoff.csv) of run signoff_record_1_1b, committed at b535d28, against which every run below compared
its figures. Both final DEFs of the build are byte for byte those of run signoff_record_1_1b and of the main
checkout's build (run tuser_layout_third), from which the committed views and the pictures were made.

Release verdicts
----------------

The partition's release run (``signoff run signoff/naiad_sw.toml --release``)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        14 of 14 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 2203 s
   PASS  exceptions   3 of 3 items passed, 5709 s
   PASS  sdc          20 of 20 items passed, 5712 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   pass record setup_slack_ns: 0.037167, recorded as 0.037167 (within 0.0229)
   pass record hold_slack_ns: 0.00968, recorded as 0.00968 (within 0.0229)
   pass record synth_cells: 63951, recorded as 63951 (within 1.28e+03)
   pass record power_mw: 41.41, recorded as 41.41 (within 0.828)
   SIGNOFF PASS naiad_sw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 5,728 s with eight jobs, most of it in the constraint audit. Its bench is that of commit 68242da, run on the
partition as naiad_qpe_tb.dut.u_sw, and its report says release true, verdict PASS, nothing not run.

The top's release run (``signoff run signoff/naiad_qpe.toml --release``), which reads the partition's release
report::

   PASS  rebuilt      3 of 3 items passed, 5 s
   PASS  lock         3 of 3 items passed, 5 s
   PASS  crossings    13 of 13 items passed, 214 s
   PASS  bench        16 of 16 items passed, 434 s
   PASS  clocks       21 of 21 items passed, 636 s
   PASS  drc          3 of 3 items passed, 1946 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   pass levels naiad_sw: build/signoff/naiad_sw/report.json says PASS
   pass rebuilt views/naiad_qpe_func_SS.lib: 0 entries differ from build/handoff/naiad_qpe/lib/naiad_qpe_func_SS.lib
   pass record setup_slack_ns: 0.053293, recorded as 0.053293 (within 0.0229)
   pass record hold_slack_ns: 0.019991, recorded as 0.019991 (within 0.0229)
   pass record die_aspect: 2, recorded as 2 (within 0.04)
   SIGNOFF PASS naiad_qpe: 31 passed; not applicable: frozen, antenna, faults

It took 1,954 s. The partition's report that its levels check read was the one that the partition's release run had
just written, with release true. The report says release true, verdict PASS, nothing not run.

Every check passed and nothing is open at either level, so the release bars hold at both.

make signoff in the same run
----------------------------

::

   signoff layout: pass in 598 s
   signoff run-partition: pass in 5949 s
   signoff handoff: pass in 89 s
   signoff views: pass in 62 s
   signoff run-top: pass in 2265 s
   signoff flat-timing: pass in 86 s
   signoff clock-trees: pass in 76 s
   signoff idle-power: pass in 24 s
   signoff ir-drop-sum: pass in 1 s
   signoff utilization: pass in 17 s
   signoff slvt-share: pass in 29 s
   signoff reset-x: pass in 1 s
   signoff power-cycle: pass in 5 s
   signoff scan-shift: pass in 8 s
   signoff: every step passed
   release signoff: pass in 9210 s

Partition, 29 checks, the record compared::

   PASS  mutants      2 of 2 items passed, 1826 s
   PASS  exceptions   3 of 3 items passed, 5931 s
   PASS  sdc          20 of 20 items passed, 5935 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS naiad_sw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, 31 checks, the committed views rebuilt equal and the record compared::

   PASS  rebuilt      3 of 3 items passed, 5 s
   PASS  crossings    13 of 13 items passed, 220 s
   PASS  constrained  26 of 26 items passed, 759 s
   PASS  drc          3 of 3 items passed, 2257 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS naiad_qpe: 31 passed; not applicable: frozen, antenna, faults

Excerpts of the partition's report::

   pass slack setup/func/SS: 0.037167 ns (at least 0), u_poly.booth_one[7]$_DFF_P_/QN to u_poly.acc[118]$_DFF_P_/D
   pass slack hold/func/FF: 0.00968 ns (at least 0), u_tx.writeback_id[59]$_DFFE_PP_/QN to u_tx.writeback_id[17]$_DFFE_PP_/SI
   pass clocks port_skew/func/SS/clk_core: 0.014751 ns (at most 0.05714), cancel_q$_SDFF_PP0_/CLK at 0.334, mean 0.3488; 0 of 1838 port registers over
   pass clocks slew/func/TT: 33.8 ps (at most 60), u_poly.acc[345]$_DFF_P_/CLK; 0 of 12757 pins over
   pass ir drop/VDD_SW: 0.52314 % (at most 0.8), 3.66 mV at naiad_sram_clkbuf_1 (59.508, 35.91)
   pass ir drop/VSS: 0.47814 % (at most 0.8), 3.35 mV at naiad_sram_clkbuf_1 (59.508, 36.18)
   pass power total: 41.41 mW on the run test=workload, mode func, corner TT
   pass goals synth_cells: 63951 (at most 76700)

Excerpts of the top's report::

   pass slack setup/func/SS: 0.053293 ns (at least 0), pm_sw_off_req to u_pwr_seq.state[0]$_SDFFE_PP0P_/D
   pass slack hold/shift/FF: 0.019991 ns (at least 0), u_ctx_store.read_data[79]$_DFFE_PP_/QN to u_apb.stage_q[79]$_SDFFE_PP0P_/D
   pass clocks port_skew/func/FF/clk_core: 0.012472 ns (at most 0.05714), u_egress_reset_sync.stage2$_DFF_PN0_/CLK at 0.2583, mean 0.2458; 0 of 21 port registers over
   pass clocks slew/func/TT: 25.294 ps (at most 60), u_counters.snapshot_counts[107]$_SDFFE_PP0P_/CLK; 0 of 1087 pins over
   pass ir drop/VSS: 1.1347 % (at most 1.6), 7.94 mV at u_sw (224.732, 77.346)
   pass power total: 44.19 mW on the run test=workload, mode func, corner TT
   pass goals die_area_um2: 50067 (at most 57400)
   pass goals die_aspect/min: 2 (at least 1.98)
   pass goals die_aspect/max: 2 (at most 2.02)
   pass goals bench_gbps: 26.264 (at least 25)

Mutant survivors are those listed for release 1.1's RTL in runs/mutant_survivors.rst: partition 1, 14 and 101, top
13 and 91. Each is caught by a test of the project outside sign-off's bench: the idle clock check (partition 1 and
101, top 91), and, in commits after 68242da that change no design file, the clock phase check (partition 14) and
the counters' unit bench (top 13).

Own scripts of the same run::

   flat_timing: func SS setup 34.7 ps, hold 25.5 ps, propagated clocks: PASS
   flat_timing: func FF setup 261.7 ps, hold 9.7 ps, propagated clocks: PASS
   flat_timing: sw_off SS setup 50.1 ps, hold 60.6 ps, propagated clocks: PASS
   flat_timing: shift FF setup 979.3 ps, hold 9.7 ps, propagated clocks: PASS
   clock_trees: func SS clk_core: partition mean +13.3 ps from the top's (at most 57.1): PASS
   clock_trees: func FF clk_core: partition mean +8.3 ps from the top's (at most 57.1): PASS
   idle_power: idle 1.655 mW against full load 32.876 mW, 5.0% (at most 15%): PASS
   ir_drop_sum: VDD_AO: 0.232% (naiad_qpe) = 0.232%, times 1.25 = 0.291% (under 3.0%): PASS
   ir_drop_sum: VDD_SW: 0.622% (naiad_qpe) + 0.523% (naiad_sw) = 1.146%, times 1.25 = 1.432% (under 3.0%): PASS
   ir_drop_sum: VSS: 1.135% (naiad_qpe) + 0.478% (naiad_sw) = 1.613%, times 1.25 = 2.016% (under 3.0%): PASS
   utilization of the die at the start: 54.0%
   slvt_share: naiad_sw cells 79272, LVT 15960, RVT 59151, SLVT 4161 (5.2%), limit 35%
   slvt_share: naiad_qpe cells 12922, LVT 487, RVT 12049, SLVT 386 (3.0%), limit 35%
   CHECK PASS: every control output known after reset
   CHECK PASS: two power cycles, no unknown at the ports or the context SRAMs, contexts kept, 348 words decrypted
   CHECK PASS: every described chain shifts 0011 and a single one at its length and polarity
   views: PASS

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of run signoff_release (commit f36ad71), its cells per unit those of its synthesized
partition netlist; release 1.1's come from run release_1_1, its cells per unit from scripts/unit_cells.py on that
run's synthesized partition netlist. Synthesis moves logic across unit boundaries and gave up to about 850 cells of
spread for unchanged RTL (runs/area_recovery.rst), so the joined partition is the figure that counts. Power is
sign-off's at TT in func with the workload's activity. The SRAM rows rest on the fake SRAMs' Liberty and are
estimates, and so are the drops.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - u_poly (Poly1305), cells and flops at synthesis
     - 24,421, 2,059
     - 17,709, 1,570
   * - u_tx (egress)
     - 12,526, 3,117
     - 7,366, 2,703
   * - u_ks_store (keystream store)
     - 9,602, 3,139
     - 1,828, 1,079
   * - u_ctx_queue (context queue)
     - 7,953, 2,755
     - 3,736, 2,437
   * - u_pkt_ctrl and u_parse (release 1.0 with u_sched)
     - 7,777, 2,028
     - 3,774, 1,123 (u_sched has no register left, and synthesis kept no name for its logic)
   * - u_engine[0..3] (RTL unchanged)
     - 24,461, 3,756
     - 25,224, 3,756
   * - partition cells and flops at synthesis
     - 90,238, 16,943
     - 63,951, 12,757
   * - partition placed cells, cell area
     - 105,223, 15,430 um2
     - 79,272, 11,805 um2
   * - top cells at synthesis; placed cells, cell area
     - 4,458; 12,430, 1,510 um2
     - 4,458; 12,922, 1,542 um2
   * - die
     - 338.58 x 169.29 um, 57,318 um2
     - 316.44 x 158.22 um, 50,067 um2, 2:1
   * - block power at the workload
     - 59.11 mW
     - 44.19 mW
   * - partition standard cells, of which clock network
     - 46.52 mW, 7.98 mW
     - 31.70 mW, 3.77 mW
   * - packet buffer SRAMs, estimate
     - 9.72 mW
     - 9.71 mW
   * - top standard cells and context SRAMs (SRAMs an estimate, 1.60 mW in release 1.1)
     - 2.88 mW
     - 2.78 mW
   * - idle standard-cell power against full load
     - 3.488 mW of 47.795, 7.3%
     - 1.655 mW of 32.876, 5.0%
   * - IR drop at 1.25 times, VSS, VDD_SW, VDD_AO
     - 2.324%, 2.149%, 1.263%
     - 2.016%, 1.432%, 0.291%
   * - partition setup, hold (worst mode and corner)
     - +23.7 ps, +11.5 ps
     - +37.2 ps, +9.7 ps
   * - top setup, hold
     - +60.5 ps, +21.8 ps
     - +53.3 ps, +20.0 ps
   * - flat setup, hold
     - +15.1 ps, +11.5 ps
     - +34.7 ps, +9.7 ps
   * - clk_core port skew at the top, SS, TT, FF
     - 24.2, 21.2, 34.4 ps
     - 3.2, 9.1, 12.5 ps
   * - SLVT share, partition and top
     - 5.1%, 3.1%
     - 5.2%, 3.0%
   * - workload, latency
     - 26.18 Gb/s, 73 cycles
     - 26.26 Gb/s, 71 cycles

Partition hold is 1.8 ps less than in release 1.0 and the top's setup 7.2 ps less; both are met with the margins
above. The top's worst setup path is the pm_sw_off_req input into the power sequencer: the input budget of 0.63 ns
counts from the port registers' clock (0.50 ns at SS), and the path then passes two hold buffers (78 ps), the input
buffer and five gates of the sequencer's next state (194 ps).

Hand-off
--------

``make handoff`` in the same run built the hand-off files into build/handoff/naiad_qpe (GDS, LEF, nine timing models,
netlists, SPEF, SDC, UPF and bump sites, as listed for release 1.0 in runs/release_1_0.rst), and the top's rebuilt
check found the committed LEF and func models at SS and FF equal to them. The views check passed (views: PASS): the
LEF is 316.44 x 158.22 um like the DEF, with 220 signal pins equal in name, direction, layer, shape and side.

Open at release
---------------

Nothing is in signoff/pending. The estimates and weaknesses that stay are listed in the README (Closed and open):
the specification's estimate of about 50,000 cells, the typical-only SRAM timing views and the fake SRAM's power,
the resets that the hand-off models cannot hold, the survivors that sign-off's mutant check still counts, and the
pipeline cases that the locked bench cannot give.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of commit b535d28 (the design of 68242da, before its wording commits), with an empty
HOME: 11 passed, 0 failed, about 8 minutes. The same from a fresh clone of commit dead1d1 (this record, with the counters' unit bench and the clock phase check
of 3af657c in the unit-bench step): 11 passed, 0 failed, in 442 s; the unit-bench step passed the counters' bench
and all ten clock phase runs.
