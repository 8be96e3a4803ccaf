Mends after release 1.3 (runs mend_layout_1 and signoff_record_mends)
=====================================================================

Three defects of release 1.3 were corrected in the RTL, each with a test in the top testbench that fails on the RTL
before the mend (50cd01b) and passes after it. Both levels were then laid out again from synthesis and signed off.

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend (commit)
     - test, and what it gave on the RTL before the mend
   * - authentic packets left with TAG_FAIL behind a held egress, and the egress could stop for good
     - Poly1305 key jobs were told apart by one bit of issue order, but issue was not bounded, so with
       m_axis_tready low three or more keys were outstanding and two shared a tag
     - key issue waits while two keys are outstanding (7c090d1)
     - heldegress: ``tuser eb11, expected eb10`` for packets 1 and 3 of the first case, then ``traffic stalled
       ... tready 1, tvalid 0`` and ``pm_sw_off_ack did not become 1 in 2000 cycles`` in the second
   * - rst_core_n switched the context SRAMs' address and enables mid-cycle
     - the clamps in front of the context store and its SRAM clock-gate enables took the output of a reset
       synchronizer that falls at once
     - the top's registers take rst_core_n through a plain two-stage synchronizer; only the ingress ready and egress
       clamps keep the one that falls at once (a815dfe)
     - resetedge, with the pin monitor of the SRAM and clock gate models: all 48 off-edge resets gave ``context SRAM
       pins changed without a clk_core edge``; the power and resets runs failed on the gate monitor
   * - CTRL and RST_HOLD not in force after rst_core_n
     - the clk_core copies were reset by rst_core_n and only a later request carried the APB values again
     - the copies are reset by presetn through a plain clk_core synchronizer (a815dfe)
     - power: ``pm_sw_off_ack fell 21 cycles after rst_core_n, 205 expected`` and ``0 context SRAM clock edges ...
       gating off, 288 expected``

The coverage exclusion of the engine's wait in OUTPUT was removed from both sign-off configurations (2fda78e). The
heldegress run alone reaches both arms of the branch, and the backpressure run already reached it. Coverage and
the mutant check meet their bars without it.

Layout (mend_layout_1)
----------------------

``make top-eco`` at a815dfe built both levels from synthesis to GDS in about 17 minutes with the flow's settings
unchanged, after the CI run on a fresh machine had passed. Flow reports of the final databases:

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - cells
   * - naiad_sw
     - +18.7 ps
     - +10.3 ps
     - 82,559
   * - naiad_qpe
     - +89.0 ps
     - +9.9 ps
     - 15,159

The top's hand-off LEF came out byte for byte as committed, and its SS and FF models were written again
(85faf0e). A quick sign-off of the top's crossings, structure, slack, electrical and clock checks passed before the
whole run, with the new reset synchronizers under the reset crossing entries.

Sign-off (signoff_record_mends)
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 165cbdb on the databases of mend_layout_1, from 04:44 to 06:12
on 2026-12-28 (5,242 s). The layout stages found their inputs unchanged and every step passed. The run wrote
runs/signoff.csv.

.. code-block:: text

    signoff layout: pass in 76 s
    signoff run-partition: pass in 3651 s
        SIGNOFF PASS naiad_sw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff handoff: pass in 56 s
    signoff views: pass in 33 s
    signoff run-top: pass in 1234 s
        SIGNOFF PASS naiad_qpe: 30 passed; not applicable: frozen, antenna, faults, record
    signoff flat-timing: pass in 56 s
    signoff clock-trees: pass in 46 s
    signoff idle-power: pass in 15 s
    signoff ir-drop-sum: pass in 0 s
    signoff utilization: pass in 11 s
    signoff slvt-share: pass in 21 s
    signoff reset-x: pass in 1 s
    signoff power-cycle: pass in 4 s
    signoff scan-shift: pass in 38 s
    signoff: every step passed

Report lines:

.. code-block:: text

    naiad_sw  slack setup/func/SS 0.029857 ns, u_poly.multiple[16]$_DFF_P_/QN to u_poly.acc[41]$_DFF_P_/D
    naiad_sw  slack hold/func/FF 0.010141 ns, u_engine[2].u_chacha.nonce_q[13]$_DFFE_PP_/QN to u_engine[2].u_chacha.nonce_q[14]$_DFFE_PP_/SI
    naiad_sw  clocks 31.879 ps (at most 60), u_engine[2].u_chacha.key_q[79]$_DFFE_PP_/CLK; 0 of 12824 pins over
    naiad_sw  clocks 0.020339 ns (at most 0.05714), 0 of 1839 port registers over
    naiad_sw  power 41.88 mW on the run test=workload, mode func, corner TT
    naiad_sw  coverage 100 % lines, 99.609 % branches; mutants 28 of 30 and 19 of 20 caught
    naiad_qpe slack setup/func/SS 0.10873 ns, pm_sw_off_req to u_pwr_seq.hold_count[0]$_SDFFE_PP0P_/D
    naiad_qpe slack hold/shift/FF 0.01811 ns, u_counters.snapshot_counts[36]$_SDFFE_PP0P_/QN to u_apb.count_q[1][4]$_SDFFE_PP0P_/D
    naiad_qpe crossings 0 crossings with no [[crossing]] entry (each mode)
    naiad_qpe rebuilt 0 entries differ from build/handoff/naiad_qpe/lib/naiad_qpe_func_SS.lib
    naiad_qpe power 44.88 mW on the run test=workload, mode func, corner TT
    naiad_qpe coverage 99.861 % lines, 99.561 % branches; mutants 29 of 30 and 19 of 20 caught

Own scripts:

.. code-block:: text

    flat_timing: func SS setup 29.8 ps, hold 25.0 ps; func FF hold 10.1 ps; every mode: PASS
    clock_trees: func SS clk_core: partition mean +14.2 ps from the top's (at most 57.1): PASS
    idle_power: idle 1.863 mW against full load 33.566 mW, 5.6% (at most 15%): PASS
    ir_drop_sum: VSS: 1.149% (naiad_qpe) + 0.527% (naiad_sw) = 1.676%, times 1.25 = 2.095% (under 3.0%): PASS
    slvt_share: naiad_sw cells 80092, SLVT 4752 (5.9%); naiad_qpe cells 13029, SLVT 417 (3.2%)
    spares: naiad_sw 31 groups, 0.83%, farthest 22.5 um; naiad_qpe 32 groups, 4.14%, farthest 22.7 um
    reset_x: pm_sw_off_ack fell 32 clk_core cycles after rst_core_n; every control output known after reset
    power_cycle: two power cycles, no unknown at the ports or the context SRAMs, contexts kept, 348 words decrypted
    scan_shift: every described chain shifts 0011 and a single one at its length and polarity

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff_record_1_3)
     - main (signoff_record_mends)
   * - partition setup, hold
     - +66.1, +11.3 ps
     - +29.9, +10.1 ps
   * - top setup, hold
     - +69.8, +19.5 ps
     - +108.7, +18.1 ps
   * - flat setup, hold
     - +46.2, +11.3 ps
     - +29.8, +10.1 ps
   * - clock slew, partition and top
     - 27.3, 31.1 ps
     - 31.9, 31.5 ps
   * - partition clock against the top's mean at SS
     - +41.5 ps
     - +14.2 ps
   * - power at the workload, block and partition
     - 45.53, 42.61 mW
     - 44.88, 41.88 mW
   * - idle standard-cell power
     - 2.035 mW, 5.9%
     - 1.863 mW, 5.6%
   * - IR drop sum at 1.25 times (VSS)
     - 2.024%
     - 2.095%
   * - SLVT share, partition and top
     - 14.1%, 3.3%
     - 5.9%, 3.2%
   * - cells at synthesis, partition and top
     - 63,573, 4,422
     - 63,370, 4,486
   * - throughput, latency
     - 26.264 Gb/s, 71 cycles
     - 26.264 Gb/s, 71 cycles

On the new placement the partition's setup slack fell from +66.1 to +29.9 ps, still on the Poly1305 loop, and its
SLVT share from 14.1% to 5.9%. The partition's RTL changed only in the key issue bound, so the cause was not
investigated further. The top gained four synchronizer flops and the separate ingress clamp enable.

Not run
-------

``make release`` was not run on this commit, so main is not a release. The own catches of the five mutant
survivors (runs/mutant_survivors.rst) were not run again.
