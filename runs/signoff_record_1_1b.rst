Sign-off of the release 1.1 layout with registered tuser bits, with the record
=============================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone of commit 67bb9b3 (RTL of 62291f1,
layout scripts of 55320ac) with an empty build folder, from 20:03 to 22:31. It built both levels from synthesis to
GDS, ran sign-off on the partition, built and checked the hand-off views, ran sign-off on the top and then every own
script, and wrote the record (runs/signoff.csv) of both levels, which replaces that of run signoff_record_1_1. It is
the earlier run of the same design against which release 1.1's release runs compare. Both final DEFs of its build
are byte for byte those of the main checkout's build of the same commit (run tuser_layout_third), from which the
committed views were written::

   signoff layout: pass in 610 s
   signoff run-partition: pass in 5619 s
   signoff handoff: pass in 77 s
   signoff views: pass in 65 s
   signoff run-top: pass in 2176 s
   signoff flat-timing: pass in 91 s
   signoff clock-trees: pass in 74 s
   signoff idle-power: pass in 23 s
   signoff ir-drop-sum: pass in 0 s
   signoff utilization: pass in 18 s
   signoff slvt-share: pass in 30 s
   signoff reset-x: pass in 1 s
   signoff power-cycle: pass in 4 s
   signoff scan-shift: pass in 8 s

signoff/pending was empty.

Partition
---------

SIGNOFF PASS, 28 checks. The constraint audit (exceptions, clocks, constrained, sdc) ended last, at 5,608 s::

   PASS  mutants      2 of 2 items passed, 1995 s
   PASS  exceptions   3 of 3 items passed, 5606 s
   PASS  clocks       10 of 10 items passed, 5607 s
   PASS  constrained  19 of 19 items passed, 5607 s
   PASS  sdc          20 of 20 items passed, 5608 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=63951 die_area_um2=18904 core_area_um2=18315 cell_area_um2=11805 wire_length_um=6.0973e+05 power_mw=41.41 period_ns=1.1428 setup_slack_ns=0.037167 hold_slack_ns=0.00968 ...
   SIGNOFF PASS naiad_sw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

SIGNOFF PASS, 30 checks; crossings (13 of 13) and constrained (26 of 26) pass with the registered bits and no
pending row::

   PASS  crossings    13 of 13 items passed, 350 s
   PASS  clocks       21 of 21 items passed, 519 s
   PASS  constrained  26 of 26 items passed, 530 s
   PASS  sdc          31 of 31 items passed, 968 s
   PASS  ir           3 of 3 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 2168 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS naiad_qpe: 30 passed; not applicable: frozen, antenna, faults, record

clk_core port skew at the top is 3.2, 9.1 and 12.5 ps at SS, TT and FF (limit 57.1 ps), and 14.8, 11.7 and 11.0 ps
in the partition. The top's figure port_skew_ns (50.4 ps) is scan_clk's in shift, whose limit is 0.5 ns.

Mutant survivors are those listed for the release 1.1 RTL in runs/mutant_survivors.rst: partition 1, 14 and 101,
top 13 and 91.

Own scripts
-----------

::

   flat_timing: func SS setup 34.7 ps, hold 25.5 ps, propagated clocks: PASS
   flat_timing: func FF setup 261.7 ps, hold 9.7 ps, propagated clocks: PASS
   clock_trees: func SS clk_core: partition mean +13.3 ps from the top's (at most 57.1): PASS
   clock_trees: func FF clk_core: partition mean +8.3 ps from the top's (at most 57.1): PASS
   idle_power: idle 1.655 mW against full load 32.876 mW, 5.0% (at most 15%): PASS
   ir_drop_sum: VDD_AO: 0.232% (naiad_qpe) = 0.232%, times 1.25 = 0.291% (under 3.0%): PASS
   ir_drop_sum: VDD_SW: 0.622% (naiad_qpe) + 0.523% (naiad_sw) = 1.146%, times 1.25 = 1.432% (under 3.0%): PASS
   ir_drop_sum: VSS: 1.135% (naiad_qpe) + 0.478% (naiad_sw) = 1.613%, times 1.25 = 2.016% (under 3.0%): PASS
   slvt_share: naiad_sw cells 79272, LVT 15960, RVT 59151, SLVT 4161 (5.2%), limit 35%
   slvt_share: naiad_qpe cells 12922, LVT 487, RVT 12049, SLVT 386 (3.0%), limit 35%
   scan_shift: PASS
   power_cycle: PASS
   reset_x: PASS
   views: PASS

Release 1.0 against this run
----------------------------

Release 1.0's figures are those of run signoff_release. Power is sign-off's at TT in func with the workload's
activity. The SRAM rows rest on the fake SRAMs' Liberty and are estimates, and so are the drops.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - signoff_record_1_1 (tied bits)
     - this run
   * - partition cells at synthesis
     - 90,238
     - 63,382
     - 63,951
   * - partition placed cells, cell area
     - 105,223, 15,430 um2
     - 78,585, 11,754 um2
     - 79,272, 11,805 um2
   * - top placed cells, cell area
     - 12,430, 1,510 um2
     - 12,977, 1,572 um2
     - 12,922, 1,542 um2
   * - die
     - 338.58 x 169.29 um, 57,318 um2
     - 315.90 x 157.95 um, 49,896 um2
     - 316.44 x 158.22 um, 50,067 um2, 2:1
   * - block power at the workload
     - 59.11 mW
     - 44.38 mW
     - 44.19 mW
   * - partition standard cells, of which clock network
     - 46.52 mW, 7.98 mW
     - 31.76 mW, 3.73 mW
     - 31.70 mW, 3.77 mW
   * - packet buffer SRAMs, estimate
     - 9.72 mW
     - 9.71 mW
     - 9.71 mW
   * - top standard cells and context SRAMs (SRAMs an estimate, 1.60 mW in this run)
     - 2.88 mW
     - 2.90 mW
     - 2.78 mW
   * - idle standard-cell power against full load
     - 3.488 mW of 47.795, 7.3%
     - 1.667 mW of 33.063, 5.0%
     - 1.655 mW of 32.876, 5.0%
   * - IR drop at 1.25 times, VSS, VDD_SW, VDD_AO
     - 2.324%, 2.149%, 1.263%
     - 2.032%, 1.671%, 0.415%
     - 2.016%, 1.432%, 0.291%
   * - partition setup, hold (worst mode and corner)
     - +23.7 ps, +11.5 ps
     - +29.9 ps, +9.8 ps
     - +37.2 ps, +9.7 ps
   * - top setup, hold
     - +60.5 ps, +21.8 ps
     - +98.2 ps, +18.1 ps
     - +53.3 ps, +20.0 ps
   * - flat setup, hold
     - +15.1 ps, +11.5 ps
     - +26.8 ps, +9.8 ps
     - +34.7 ps, +9.7 ps
   * - clk_core port skew at the top, SS, TT, FF
     - 24.2, 21.2, 34.4 ps
     - 6.8, 4.2, 3.9 ps
     - 3.2, 9.1, 12.5 ps
   * - SLVT share, partition and top
     - 5.1%, 3.1%
     - 8.2%, 4.3%
     - 5.2%, 3.0%
   * - workload, latency
     - 26.18 Gb/s, 73 cycles
     - 26.26 Gb/s, 71 cycles
     - 26.26 Gb/s, 71 cycles

The top's worst setup path is the pm_sw_off_req input into the power sequencer (+53.3 ps at SS); it was not traced
further. The partition's figures differ from signoff_record_1_1's by the spread between layouts of nearly equal
netlists.

Not run
-------

No release run was made: ``make release`` (make signoff and sign-off's release runs of both levels, about four and
a half hours at these run times) has not been run yet.
