Sign-off of the release 1.1 layout, with the record
===================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone of commit 0f59213 with an empty build
folder. It built both levels from synthesis to GDS (783 s), ran sign-off on the partition, built and checked the
hand-off views, ran sign-off on the top and then every own script, and wrote the record (runs/signoff.csv) of both
levels. It is the earlier run of the same design against which release 1.1's release runs compare::

   signoff layout: pass in 783 s
   signoff run-partition: pass in 4717 s
   signoff handoff: pass in 112 s
   signoff views: fail in 70 s
   signoff run-top: fail in 2178 s
   signoff flat-timing: pass in 85 s
   signoff clock-trees: pass in 67 s
   signoff idle-power: pass in 21 s
   signoff ir-drop-sum: pass in 0 s
   signoff utilization: pass in 13 s
   signoff slvt-share: pass in 20 s
   signoff reset-x: pass in 1 s
   signoff power-cycle: pass in 4 s
   signoff scan-shift: pass in 7 s
   signoff failed: views run-top

Partition
---------

SIGNOFF PASS, 28 checks, 4,717 s, the synthesized-cell goal among them::

   PASS  mutants      2 of 2 items passed, 1593 s
   PASS  clocks       10 of 10 items passed, 4700 s
   PASS  sdc          20 of 20 items passed, 4703 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS naiad_sw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top and views
-------------

The top passed 28 checks and failed two, and the views check failed, all on one cause::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_sw.m_axis_tuser[7] (asynchronous) to m_axis_tuser[7] (clk_core)
   fail output_delay/shift: 2 outputs have no set_output_delay: m_axis_tuser[6], m_axis_tuser[7]
   timing func SS egress: ... FAIL: clock-to-output max m_axis_tuser[6] untimed in the flat design, ...
   SIGNOFF FAIL naiad_qpe (not signed off): 28 passed; failed: crossings, constrained

Release 1.1's egress ties tuser bits 7:6, which the interface specification defines as 0, instead of registering
them. The partition's view gives them as constants without an arc, so sign-off saw an unclocked signal meeting the
clk_core clamp enable at the top. In shift the clamps are open, the ports are constant, and the bound on functional
outputs times nothing there. The hand-off model writer did not carry the constant through the clamp and gave the
ports the clamp enable's arc, which the flat design does not have. Commit f216109 sets the partition's constant
outputs as case values in the model writer, gives the two ports an output delay against scan_clk in the shift
constraints, and lists the crossing as static with the specification's reason. On the same layout, with those files,
the views check passed, and sign-off's crossings (14 of 14) and constrained (26 of 26) checks passed (run fix_qpe).

A whole run of the top on the same layout with those files (run top_fix, ``signoff run signoff/naiad_qpe.toml -D
build=...`` from the main checkout against the clean checkout's build) then failed three checks::

   fail output_delay/shift: m_axis_tuser[6], m_axis_tuser[7]: no [[timing.port]] gives output_ns (the SDC has [0.6354, 0.6354] ns against the mean clock arrival at SS)
   fail naiad_sw: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 2.902, recorded as 44.379 (within 0.888)
   SIGNOFF FAIL naiad_qpe (not signed off): 28 passed; failed: sdc, levels, record

The first is the new output delay, which the sdc check holds to a port budget that the locked limits do not give in
shift. The output delay was taken back, and the constrained item that it was to close stands in signoff/pending with
its cause: the two bits must be registered in the egress, as in release 1.0, which changes the frozen RTL. The levels
and record failures are most likely the run's own doing: with the build folder given by -D the partition's report
names its GDS by another path, so the top took the partition's power as missing (2.902 mW is the top's own share).
The top's run inside make signoff passed levels. This was not confirmed by another run.

Own scripts
-----------

::

   flat_timing: func SS setup 26.8 ps, hold 26.2 ps, propagated clocks: PASS
   flat_timing: func FF setup 280.3 ps, hold 9.8 ps, propagated clocks: PASS
   clock_trees: func SS clk_core: partition mean -10.1 ps from the top's (at most 57.1): PASS
   idle_power: idle 1.667 mW against full load 33.063 mW, 5.0% (at most 15%): PASS
   ir_drop_sum: VDD_SW: 0.798% (naiad_qpe) + 0.539% (naiad_sw) = 1.337%, times 1.25 = 1.671% (under 3.0%): PASS
   ir_drop_sum: VSS: 1.129% (naiad_qpe) + 0.497% (naiad_sw) = 1.625%, times 1.25 = 2.032% (under 3.0%): PASS
   slvt_share: naiad_sw cells 78585, LVT 12727, RVT 59390, SLVT 6468 (8.2%), limit 35%
   scan_shift: PASS
   power_cycle: PASS
   reset_x: PASS

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of run signoff_release. Power is sign-off's at TT in func with the workload's
activity. The SRAM rows rest on the fake SRAMs' Liberty and are estimates, and so are the drops.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - partition cells at synthesis
     - 90,238
     - 63,382
   * - partition placed cells, cell area
     - 105,223, 15,430 um2
     - 78,585, 11,754 um2
   * - top placed cells, cell area
     - 12,430, 1,510 um2
     - 12,977, 1,572 um2
   * - die
     - 338.58 x 169.29 um, 57,318 um2
     - 315.90 x 157.95 um, 49,896 um2, 2:1
   * - block power at the workload
     - 59.11 mW
     - 44.38 mW
   * - partition standard cells, of which clock network
     - 46.52 mW, 7.98 mW
     - 31.76 mW, 3.73 mW
   * - packet buffer SRAMs, estimate
     - 9.72 mW
     - 9.71 mW
   * - top standard cells and context SRAMs (SRAMs an estimate)
     - 2.88 mW
     - 2.90 mW
   * - idle standard-cell power against full load
     - 3.488 mW of 47.795, 7.3%
     - 1.667 mW of 33.063, 5.0%
   * - IR drop at 1.25 times, VSS, VDD_SW, VDD_AO
     - 2.324%, 2.149%, 1.263%
     - 2.032%, 1.671%, 0.415%
   * - partition setup, hold (worst mode and corner)
     - +23.7 ps, +11.5 ps
     - +29.9 ps, +9.8 ps
   * - top setup, hold
     - +60.5 ps, +21.8 ps
     - +98.2 ps, +18.1 ps
   * - flat setup, hold
     - +15.1 ps, +11.5 ps
     - +26.8 ps, +9.8 ps
   * - clk_core port skew at the top, SS, TT, FF
     - 24.2, 21.2, 34.4 ps
     - 6.8, 4.2, 3.9 ps
   * - SLVT share, partition and top
     - 5.1%, 3.1%
     - 8.2%, 4.3%
   * - workload, latency
     - 26.18 Gb/s, 73 cycles
     - 26.26 Gb/s, 71 cycles

Not run
-------

No release run was made. The top's whole run after the fix (top_fix) was made against the clean checkout's build
from another checkout, not inside make signoff.
