Release 1.2 ECO
===============

Release 1.2 adds the key_update and reserved_set flags in tuser bits 7:6 and the ID register's version 2 as a
functional ECO on the final databases of release 1.1 (commit 68242da). The RTL, model, testbench and generator
changes are the patches in eco/, and ``make eco-layout`` applies the change to both routed levels
(doc/plan.rst, Release 1.2: status flags by ECO). Two runs made it: functional_eco_1_2 (runs/functional_eco_1_2.rst),
which built the stage, and functional_eco_1_2b, the same stage with a hold margin for the changed paths, whose
databases the sign-off runs signoff_record_1_2 judged.

Patches
-------

``make eco-sources`` copies the frozen sources and applies eco/rtl.patch, model.patch, bench.patch, generator.patch
and checks.patch in turn. A patch that does not apply stops the build. On a copy whose ID_VALUE had been edited to
version 3 beforehand, the RTL patch was refused::

   eco-sources: FAIL: eco/rtl.patch does not apply to the frozen sources

The RTL patch and the testbench, model and generator patches were written separately, the latter from the interface
specification alone (runs/eco_bench.rst).

Cones
-----

scripts/eco_cones.py compares release 1.1's and the patched synthesized netlists by simulation on the names they
share and copies each changed cone until it meets a net of the layout that carries the same function.

.. list-table::
   :header-rows: 1

   * - level
     - changed registers and outputs
     - cells added
     - cells removed
   * - partition
     - D of u_tx.g_show[0,1].word[42,43]; new flops u_ctx_queue.front_phase and u_tx.g_info[0..3].phase
     - 5 SDFHx1, 10 logic cells, 6 hold buffers
     - 4 TIELOx1 that held bits 42 and 43
   * - top
     - apb_prdata[8] and [9]
     - 10 logic cells
     - 8 (six gates and two buffers of the old read multiplexer)

No start cell moved or changed size at either level. The added flops joined chain 8 (four flops, 1,063 to 1,067) and
chain 9 (one, 1,063 to 1,064) directly after their nearest start flops, and the scan shift simulation passes through
all 16 chains of the final netlists.

Hold of the changed paths
-------------------------

In functional_eco_1_2 the repair ran at a hold margin of -0.5 ps, since a margin of 0 also padded 108 of release
1.1's own ends. The new scan path into u_tx.g_info[3].phase was left at +4.6 ps in the flow and read +2.8 ps at
sign-off, while release 1.1 keeps about 10 ps in the partition because a block's hold reads 4 to 6 ps worse in flat
timing. The repair step now puts a hold buffer at each changed endpoint that falls short of 10 ps, and no other path
is touched. In functional_eco_1_2b two buffers took the changed endpoints' worst hold in the flow from +5.8 to
+10.9 ps.

Routing
-------

An incremental route of the changed nets moved 43 nets on M5 to M7, most of them neighbours. The ECO's nets are now
routed in a session read from DEF in which every other net with wires on M5 to M9 is held as special wiring. The
frozen check then finds on M5 to M7 only the old wires of the ECO's own nets (ten in the partition, seven at the
top), which stand under except with their reason, and nothing on M8 and M9.

Frozen check
------------

From ``signoff run ... --only frozen,goals`` on the databases of functional_eco_1_2b::

   naiad_sw_eco   PASS  frozen  12 of 12 items passed
                  goals  cells_moved 0 (at most 0), cells_added 21 (at most 80), cells_removed 4 (at most 12),
                         nets_rerouted 75 (at most 160)
   naiad_qpe_eco  PASS  frozen  16 of 16 items passed
                  FAIL  goals  nets_rerouted: 44 (at most 30)

The top's first bounds came from an estimate of two to four gates, and the resynthesized read multiplexer needed
ten (doc/plan.rst, Cones). The estimate was made again from the new cone and the bounds follow it: cells_added at
most 28, cells_removed at most 16, nets_rerouted at most 90.

Sign-off of functional_eco_1_2b
-------------------------------

Run signoff_record_1_2 ran both ECO configurations whole, with --record, on the databases of functional_eco_1_2b:
the partition at commit bc6755f, then the top at c6ecbe1, whose configuration differs from bc6755f only in the
wording of its frozen reason. Both runs end in SIGNOFF PASS::

   SIGNOFF PASS naiad_sw_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (5,414 s)
   SIGNOFF PASS naiad_qpe_eco: 31 passed; not applicable: antenna, faults, record                  (1,830 s)

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - figure
     - release 1.1 (release_1_1)
     - release 1.2 (signoff_record_1_2)
   * - partition setup / hold
     - +37.2 / +9.7 ps
     - +37.0 / +6.3 ps
   * - top setup / hold
     - +53.3 / +20.0 ps
     - +53.0 / +19.5 ps
   * - flat setup / hold (own script)
     - +34.7 / +9.7 ps
     - +34.4 / +6.2 ps
   * - partition clock slew, port skew (SS)
     - 33.8 ps, 14.8 ps
     - 58.0 ps, 22.8 ps, both at u_ctx_queue.front_phase
   * - block power at the workload, TT
     - 44.19 mW
     - 44.20 mW
   * - IR at 1.25 times, VSS, VDD_SW, VDD_AO
     - 2.016%, 1.432%, 0.291%
     - 2.016%, 1.432%, 0.291%
   * - idle power
     - 1.655 mW, 5.0%
     - 1.656 mW, 5.0%
   * - partition cells placed, registers
     - 79,272, 12,757
     - 79,289, 12,762
   * - coverage, lines and branches
     - 100% / 99.41% and 99.86% / 99.41%
     - 100% / 99.41% and 99.86% / 99.41%
   * - mutants, partition and top
     - 28 of 30, 19 of 20; 29 of 30, 19 of 20
     - the same

The partition's worst hold is the new scan path from u_engine[1].u_chacha.key_q[35] into u_tx.g_info[1].phase
(+6.3 ps at FF), which the flow had put at +10.9 ps. The worst clock slew and port skew are both at the new flop
u_ctx_queue.front_phase: it hangs on a leaf of the context gate's tree by a wire routed on M2 to M4, where the tree
itself runs on M5 and above, and it was placed at the centre of its pins, the scan neighbour chosen for it among
them. Both stay within their limits (60 ps and 57.1 ps).

The own scripts passed on these databases (flat timing, clock trees, idle power, the IR sum, the SLVT share, the
four-state reset with ID version 2, the power cycle and the scan shift) except the floorplan check, which failed::

   FAIL scan chain 8: 694 flops, does not reach scan_out

The ECO's repair had not taken the flow's barred cells, so its hold buffers were HB1xp67 and HB2xp67, fractional
drives that the flow never places and through which the check does not trace a chain. The repair now sets the
flow's barred cells, and the ECO's own hold buffers are BUFx2, as release 1.1's are. The hand-off views were written
from these databases, and their check was not run.

Run functional_eco_1_2c
-----------------------

``make eco-layout`` with the repair's barred cells restarted at the repair step of both levels; the cones and the
placement of the added cells were unchanged. The repair's four hold buffers and the step's two are BUFx2, and the
changed endpoints' worst hold in the flow is +10.3 ps. The floorplan check then passes at both levels (scan chain 8:
1,067 flops, chain 9: 1,064), and so does the scan shift simulation.

Sign-off was run on these databases with --only, not whole: at the partition frozen (12 of 12), placement, equiv,
lvs, electrical, parasitics, slack, drc, power, routing and ir passed, with the worst hold +5.2 ps at FF on the
same scan path into u_tx.g_info[1].phase (setup +37.0 ps), and the run was stopped while clocks waited for the
constraint audit; at the top frozen (16 of 16), placement, equiv,
parasitics, routing, electrical, slack and clocks passed, and the ECO goals (cells added 10 of at most 28, removed 8
of at most 16, nets rerouted 44 of at most 90) with the same slack as before. The flat timing script on these runs'
exports reads setup +34.4 ps and hold +5.1 ps.

Sign-off of functional_eco_1_2c
-------------------------------

Run signoff_record_1_2c was ``make signoff SIGNOFF_FLAGS=--record`` in the main checkout at commit cd1f4fb, on the
databases of functional_eco_1_2c, which every layout stage found unchanged. Before it, ``make handoff`` wrote the
top's views from those databases: the LEF was byte for byte that of views/eco, and the func Liberty at SS and FF
differed from the committed ones by up to 0.04 ps in a few arcs and by 0.1 um2 of area (the six BUFx2 hold
buffers), so the committed views were replaced (commit cd1f4fb) and the views check passed. The run's steps::

   signoff layout: pass in 51 s
   signoff run-partition: pass in 5475 s
       SIGNOFF PASS naiad_sw_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff handoff: pass in 90 s
   signoff views: pass in 55 s
   signoff run-top: pass in 2136 s
       SIGNOFF PASS naiad_qpe_eco: 31 passed; not applicable: antenna, faults, record
   signoff flat-timing: pass in 78 s
   signoff clock-trees: pass in 59 s
   signoff idle-power: pass in 19 s
   signoff ir-drop-sum: pass in 0 s
   signoff utilization: pass in 11 s
   signoff slvt-share: pass in 19 s
   signoff reset-x: pass in 1 s
   signoff power-cycle: pass in 3 s
   signoff scan-shift: pass in 7 s
   signoff: every step passed

The partition's record changed from signoff_record_1_2 in three figures: hold 0.006317 to 0.005165 ns, cell area
11,807.8 to 11,807.9 um2 and wire length 611,143 to 611,145 um. The top's 20 figures are unchanged. Excerpts of the
partition's report::

   pass slack setup/func/SS: 0.037045 ns (at least 0), u_poly.booth_one[7]$_DFF_P_/QN to u_poly.acc[118]$_DFF_P_/D
   pass slack hold/shift/FF: 0.005165 ns (at least 0), u_engine[1].u_chacha.key_q[35]$_DFFE_PP_/QN to u_tx.g_info[1].phase$_DFF_P_/SI
   pass clocks port_skew/func/SS/clk_core: 0.0228 ns (at most 0.05714), u_ctx_queue.front_phase$_DFF_P_/CLK at 0.3717, mean 0.3489; 0 of 1839 port registers over
   pass clocks slew/func/TT: 57.951 ps (at most 60), u_ctx_queue.front_phase$_DFF_P_/CLK; 0 of 12762 pins over
   pass goals cells_moved: 0 (at most 0)
   pass goals cells_added: 21 (at most 80)
   pass goals cells_removed: 4 (at most 12)
   pass goals nets_rerouted: 75 (at most 160)

The own scripts: flat timing func SS +34.4 / +25.5 ps, func FF +261.8 / +5.1 ps, sw_off SS +50.1 / +60.6 ps,
sw_off FF +271.5 / +21.2 ps, shift SS +816.6 / +25.5 ps, shift FF +979.3 / +5.1 ps; clock trees +13.0 ps (SS) and +8.1 ps (FF) from the top's mean; idle
1.656 mW against 32.883 mW, 5.0%; the IR sum 2.016% (VSS); SLVT 5.2% of 79,289 and 3.0% of 12,924; reset with
version 2, two power cycles with 348 words decrypted, and every chain shifted. runs/signoff.csv holds this run's
figures (commit 3251ed5), against which the release run compares.

What failed on the way
----------------------

* The first ECO configurations named the start databases as .odb files, which the sign-off command cannot read
  (a newer schema); they name the .def of the same stage.
* The first frozen runs failed on the removed cells and on the wires of the ECO's nets on M5 to M7, which the
  configurations did not list; they stand under except with their reason.
* The top's rerouted nets (44) missed the first bound (30), made from an estimate that the resynthesized read
  multiplexer did not keep.
* The repair took barred hold buffers, and the own floorplan check failed on them (above).
