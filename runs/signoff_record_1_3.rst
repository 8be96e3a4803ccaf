Sign-off record of release 1.3 (run signoff_record_1_3)
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 8f43bfd on the databases of run spares_layout_1_3c, from 16:01 to
17:58 on 2026-12-27 (about 7,000 s). Every step passed: the layout stages found their inputs unchanged, sign-off gave
SIGNOFF PASS at both levels, the hand-off views and their check passed, and so did every own script. The run wrote
runs/signoff.csv, against which ``make release`` compares its figures; the rows of release 1.2's ECO
configurations were taken out of it, since those configurations live on in release 1.2's commit.

.. code-block:: text

    signoff layout: pass in 93 s
    signoff run-partition: pass in 4654 s
    signoff handoff: pass in 83 s
    signoff views: pass in 48 s
    signoff run-top: pass in 1809 s
    signoff flat-timing: pass in 79 s
    signoff clock-trees: pass in 57 s
    signoff idle-power: pass in 18 s
    signoff ir-drop-sum: pass in 0 s
    signoff utilization: pass in 12 s
    signoff slvt-share: pass in 20 s
    signoff reset-x: pass in 1 s
    signoff power-cycle: pass in 3 s
    signoff scan-shift: pass in 6 s
    signoff: every step passed

    SIGNOFF PASS naiad_sw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS naiad_qpe: 30 passed; not applicable: frozen, antenna, faults, record

Report lines
------------

.. code-block:: text

    naiad_sw  slack setup/func/SS 0.066074 ns, u_poly.booth_one[6]$_DFF_P_/QN to u_poly.acc[59]$_DFF_P_/D
    naiad_sw  slack hold/func/FF 0.011337 ns, u_tx.writeback_index[0]$_DFFE_PP_/QN to u_tx.writeback_index[1]$_DFFE_PP_/SI
    naiad_sw  clocks slew/func/TT 27.273 ps (at most 60), u_ctx_queue.front_context[991]$_DFF_P_/CLK
    naiad_sw  clocks port_skew/func/SS/clk_core 0.015988 ns (at most 0.05714)
    naiad_sw  power total 42.61 mW on the run test=workload, mode func, corner TT
    naiad_sw  ir drop/VDD_SW 0.52971 % (at most 0.8); drop/VSS 0.45143 %
    naiad_sw  mutants all 28 of 30 caught; control 19 of 20 caught
    naiad_qpe slack setup/func/SS 0.069795 ns, u_pwr_seq.iso_en_reg$_SDFF_PP1_/QN to u_ctx_store.u_ram_state.u_macro/addr_in[6]
    naiad_qpe slack hold/shift/FF 0.019484 ns, u_ctx_store.read_data[116]$_DFFE_PP_/QN to u_apb.stage_q[116]$_SDFFE_PP0P_/D
    naiad_qpe clocks slew/func/TT 31.108 ps (at most 60)
    naiad_qpe ir drop/VDD_AO 0.25671 %, drop/VDD_SW 0.64043 %, drop/VSS 1.168 % (at most 1.6)
    naiad_qpe rebuilt views/naiad_qpe.lef equals build/handoff/naiad_qpe/lef/naiad_qpe.lef
    naiad_qpe goals die_area_um2 50067 (49800 to 50300), die_aspect 2, bench_gbps 26.264, bench_latency_cycles 71

Own scripts
-----------

.. code-block:: text

    flat_timing: func SS setup 46.2 ps, hold 28.1 ps; func FF hold 11.3 ps; every mode: PASS
    clock_trees: func SS clk_core: partition mean +41.5 ps from the top's (at most 57.1): PASS
    idle_power: idle 2.035 mW against full load 34.217 mW, 5.9% (at most 15%): PASS
    ir_drop_sum: VSS: 1.168% (naiad_qpe) + 0.451% (naiad_sw) = 1.619%, times 1.25 = 2.024% (under 3.0%): PASS
    slvt_share: naiad_sw cells 78949, SLVT 11116 (14.1%); naiad_qpe cells 12578, SLVT 415 (3.3%)
    spares: 31 complete groups of 24 cells, 98.1 um2, 0.83% of 11791 um2 of standard cells
    spares: 32 complete groups of 16 cells, 63.5 um2, 4.30% of 1477 um2 of standard cells
    12762 of 12762 scan flops of naiad_sw on chains 0 to 11, and 0 of 62 spare flops
    1063 of 1063 scan flops of naiad_qpe on chains 12 to 15, and 0 of 32 spare flops
    reset_x: PASS; power_cycle: two power cycles, no unknown, contexts kept, 348 words decrypted: PASS

Against release 1.2
-------------------

.. list-table:: Release 1.3 (this run) against release 1.2 (run release_1_2)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - partition setup, hold
     - +37.0 ps, +5.2 ps
     - +66.1 ps, +11.3 ps
   * - top setup, hold
     - +53.0 ps, +19.5 ps
     - +69.8 ps, +19.5 ps
   * - flat setup, hold
     - +34.4 ps, +5.1 ps
     - +46.2 ps, +11.3 ps
   * - partition clock slew at TT
     - 58.0 ps
     - 27.3 ps
   * - partition port skew (SS)
     - 22.8 ps
     - 16.0 ps
   * - partition clock against the top's (SS)
     - +13.0 ps
     - +41.5 ps (at most 57.1)
   * - power at the workload, block (partition)
     - 44.20 mW (41.42 mW)
     - 45.53 mW (42.61 mW)
   * - idle standard-cell power
     - 1.656 mW, 5.0% of full load
     - 2.035 mW, 5.9%
   * - IR sum at 1.25 times, VSS
     - 2.016%
     - 2.024%
   * - SLVT share, partition and top
     - 5.2%, 3.0%
     - 14.1%, 3.3%
   * - placed cells, partition and top (spares included)
     - 79,289, 12,924
     - 78,949, 12,578

The margins that release 1.2's ECO had narrowed came back above release 1.1's (hold +9.7 ps, clock slew 33.8 ps),
since the phase flops are now placed and clocked by the flow with every other register. Power at the workload is 1.3
mW higher, 1.2 mW of it in the partition. The layout is new, with an SLVT share of 14.1% against 5.2%, and the 94
spare flops are clocked; the rise was not broken down further. The spares' own leakage is 0.09 uW (runs/spares_1_3.rst).
The partition's clock now arrives 41.5 ps after the top's mean at SS, within the plan's 57.1 ps, where release 1.2
had 13.0 ps; the flat timing across both levels, which carries that offset, passes with +46.2 ps and +11.3 ps.

Not run
-------

The release bars (``make release``) were not part of this run. Release 1.1's layout and both earlier releases'
sign-off targets were not run at this commit.
