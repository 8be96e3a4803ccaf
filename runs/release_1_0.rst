Release 1.0
===========

Release 1.0 of naiad_qpe is commit 43754e9. Both levels are signed off by one ``make signoff`` in a clean checkout
(runs/signoff_release.rst): SIGNOFF PASS at the partition (27 checks) and at the top (30 checks), and every own
script passed. Commit 43754e9 carries the layout, constraints and sign-off configurations of that run's commit
f36ad71, its committed views (8ce5ed2) and its record (runs/signoff.csv), with the idle clock check of the bench
(RTL only), documents and records added after it.

Release verdicts
----------------

The top's release run (``signoff run signoff/naiad_qpe.toml --release``, 40 minutes with eight jobs) was made at
commit 43754e9 on the clean checkout's layout, with that commit's bench (the idle tails of the bench run in it) and
the record of runs/signoff.csv, against which it compared every figure::

   PASS  rebuilt      3 of 3 items passed
   PASS  bench        (the bench of commit 43754e9)
   PASS  drc          3 of 3 items passed, 2391 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS naiad_qpe: 31 passed; not applicable: frozen, antenna, faults

Every check passed, and nothing is open, so the release bars hold at the top.

The partition's release run (``signoff run signoff/naiad_sw.toml --release``, 6,215 s with eight jobs, most of it
in the constraint audit that walks the 1,341 ports one at a time) was made afterwards at the same commit 43754e9, on
the same clean checkout's layout, with the record of runs/signoff.csv::

   PASS  bench        14 of 14 items passed, 332 s
   PASS  mutants      2 of 2 items passed, 2612 s
   PASS  exceptions   3 of 3 items passed, 6212 s
   PASS  sdc          20 of 20 items passed, 6215 s
   PASS  record       19 of 19 items passed, 0 s
   pass hold_slack_ns: 0.011506, recorded as 0.011506 (within 0.0229)
   SIGNOFF PASS naiad_sw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check passed, and nothing is open, so the release bars hold at the partition too. Its bench is that of commit
43754e9 (with the idle tails), run on the partition as naiad_qpe_tb.dut.u_sw. Both levels of release 1.0 have
passed sign-off's release run.

Sign-off, commit f36ad71 (views of 8ce5ed2)
-------------------------------------------

::

   SIGNOFF PASS naiad_sw: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS naiad_qpe: 30 passed; not applicable: frozen, antenna, faults, record
   signoff: every step passed

Excerpts of the top's report::

   pass port_skew/func/FF/clk_core: 0.034384 ns (at most 0.05714), u_egress_reset_sync.stage2$_DFF_PN0_/CLK at 0.3086, mean 0.2742; 0 of 21 port registers over
   pass drop/VSS: 1.2441 % (at most 1.6), 8.71 mV at u_sw (235.532, 84.501)
   pass setup/func/SS: 0.060506 ns (at least 0), pm_sw_off_req to u_pwr_seq.state[0]$_SDFFE_PP0P_/D
   pass levels naiad_sw: build/signoff/naiad_sw/report.json says PASS
   pass rebuilt views/naiad_qpe_func_SS.lib: 0 entries differ from build/handoff/naiad_qpe/lib/naiad_qpe_func_SS.lib

Excerpts of the partition's report::

   pass slew/func/TT: 32.893 ps (at most 60), u_buffer.even_word[21]$_DFFE_PP_/CLK; 0 of 16943 pins over
   pass port_skew/func/SS/clk_core: 0.018298 ns (at most 0.05714), u_ctx_queue.newest$_SDFF_PP0_/CLK at 0.3702, mean 0.3519; 0 of 2916 port registers over
   pass drop/VDD_SW: 0.68657 % (at most 0.8), 4.81 mV at hold13204 (82.917, 19.71)
   pass setup/func/SS: 0.023722 ns (at least 0), u_engine[2].u_chacha.key_q[64]$_DFFE_PP_/QN to u_engine[2].u_chacha.state[216]$_DFFE_PP_/D

Own scripts
-----------

Run by the same ``make signoff`` on the final netlists and the sign-off exports: flat timing in every mode at SS and
FF (setup +15.1 ps, hold +11.5 ps), clock trees (+13.6 ps at SS, +15.1 ps at FF), idle power (7.3%), IR sum (2.324%
on VSS at 1.25 times), floorplan rules, SLVT share (5.1% and 3.1%), four-state reset, scan shift of all 16 chains,
and the four-state power cycle of the released netlists (two cycles, no unknown at the ports or the context SRAMs,
contexts kept, 348 words decrypted). The hand-off views were built and checked in the same run (views: PASS).

Hand-off
--------

``make handoff`` built 27 files (740 MB) into build/handoff/naiad_qpe in that run. Its manifest records commit
8ce5ed2 as modified, since the partition's run had just written its figures to runs/signoff.csv there.

.. list-table::
   :header-rows: 1

   * - files
     - contents
   * - gds/naiad_qpe.gds
     - the whole block with the partition merged; the 11 fake SRAMs have no layout (README.txt lists them)
   * - lef/naiad_qpe.lef
     - abstract: pins on their edges and layers, VDD_AO, VDD_SW and VSS on M8 and M9, obstructions over M1 to M7
   * - lib/naiad_qpe_MODE_CORNER.lib
     - nine timing models, func, sw_off and shift at SS, TT and FF, without port drivers
   * - netlist/naiad_qpe.v, naiad_sw.v and their .pg.v forms
     - final netlists of both levels, the top holding u_sw
   * - spef/LEVEL_CORNER.spef
     - both levels at each corner (one set of extraction rules serves all three)
   * - sdc/naiad_qpe.MODE.sdc
     - the constraints of each mode at the block's boundary
   * - upf/naiad_qpe.upf, power/naiad_qpe_bumps.csv
     - power intent of both domains and the bump sites
   * - MANIFEST.tsv, README.txt
     - size, sha256, commit and stage of every file; notes on the estimates

Open at release
---------------

Nothing is in signoff/pending. The estimates and weaknesses that stay are listed in the README (Closed and open):
the specification's estimate of about 50,000 cells, the typical-only SRAM timing views and the fake SRAM's power,
the resets that the hand-off models cannot hold, and the mutant survivors with their reasons.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of commit b58a9bd (release 1.0 with its documents and records), with an empty HOME:
11 passed, 0 failed, about 13 minutes.
The same from a fresh clone of commit 0bf200a (the partition's release run recorded, and the corner check of the
views added to make check-views, which CI does not run): 11 passed, 0 failed, about 15 minutes.
