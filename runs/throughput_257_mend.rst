Message generator mend for 257 and 258-byte payloads (runs tput_layout_1, tput_layout_1b and signoff_record_tput)
=================================================================================================================

Back-to-back packets with 257 and 258-byte payloads left at 24.88 to 25.18 Gb/s, under the 25 Gb/s that the
specification asks for from 256 bytes. A 283-byte packet may take 79.2 clk_core cycles at 25 Gb/s, and these took
80, or 80.5 with four-byte packet numbers.

Cause
-----

At 257 to 272 bytes a packet is 19 Poly1305 blocks, 76 limbs, and Poly1305 takes one limb a cycle. The Poly1305
message generator in qpe_tx lost four cycles a packet without a limb: the cycle in which TEXT found no byte left,
the cycle in which PAD reached limb phase 0, DRAIN, and START, which took the next packet's first word without
handing a limb. With header code 3 (four-byte packet numbers) AAD step 3 also left the first text word in the FIFO,
a fifth cycle. 76 limbs and 4 idle cycles make 80 cycles a packet.

The engines' waits in OUTPUT for a free keystream slot, which looked like the cause at first, follow from it. The
egress reader waited for FIFO room behind Poly1305, so the two slots stayed full and finished blocks waited in their
engines. Two trials on the old generator left the rate at 24.911 Gb/s, cycle for cycle: a third keystream slot, and
keystream issue allowed to six blocks in flight. In the third-slot trial the engines waited less and the reader
waited on FIFO room twice as long.

Probe counts over 240 packets at 257 bytes with one-byte numbers, on the mended RTL (18,269 cycles):

.. code-block:: text

    PROBE engine 0 idle 351 round 16393 final 820 out_taken 410 wait_key 0 wait_order 0 wait_slot 295 wait_other 0
    PROBE reader issue 16617 inactive 235 load 0 wait_ingress 0 wait_credit 7 wait_ks 1410 wait_tag 0 other 0
    PROBE poly busy 17792 idle_nofull 477 idle_check 0 idle_key 0 other 0

Mend
----

In 30faa0a the last text limb goes straight to PAD, or to LENGTH when it completes a block, the last pad limb goes to
LENGTH, the last length limb takes the next packet's first word once the packet's last word has been taken, and AAD
step 3 takes the first text word for header code 3. DRAIN and START remain for a packet whose words have not yet
arrived and for an empty text. The plan's Throughput and latency section states the rule.

Test
----

The top testbench's sustained run (26e45f9, tests/cases/top/sustained) sends eight sequences of 150 back-to-back
packets, at 257 and 258-byte payloads with one to four-byte packet numbers, two contexts alternating, m_axis_tready
high. Each sequence is measured from the acceptance of packet 4's first word to that of packet 149, and the run fails
under 25 Gb/s. Sign-off's bench runs it joined to the workload run (+test=workload,sustained), so bench_gbps is the
lowest rate of the simulation. Simulator, RTL:

.. list-table::
   :header-rows: 1

   * - payload, packet number
     - before the mend (qpe_tx of 30faa0a's parent)
     - after (30faa0a)
   * - 257 bytes, 1 to 4 bytes
     - 24.911, 24.999, 25.093, 24.877 Gb/s
     - 25.535, 25.625, 25.722, 25.813 Gb/s
   * - 258 bytes, 1 to 4 bytes
     - 24.999, 25.093, 25.181, 24.964 Gb/s
     - 25.625, 25.722, 25.813, 25.903 Gb/s
   * - sustained run
     - fail, 5 of 8 sequences under 25
     - pass
   * - workload, 256 bytes, 2-byte numbers
     - 26.264 Gb/s
     - 27.137 Gb/s
   * - latency
     - 71 cycles
     - 71 cycles

All twelve bench runs pass on the mended RTL, the backpressure and heldegress runs among them.

Probes on the mended RTL
------------------------

The probes ran the workload run on uncommitted copies of the tree whose workload case held 150 packets of one
payload and packet-number length, measured from packet 4. They are not part of the testbench.

* Every payload from 256 to 336 bytes with one-byte packet numbers, and 21 lengths among them with two to four-byte
  numbers, gave 25.535 Gb/s or more (257 bytes with one-byte numbers is the lowest).
* 400 bytes (150 packets), 500 and 512 (120), 600 (100), 700 (90), 1000 (60) and 1400 bytes (45) gave 27.28 to
  27.96 Gb/s. 1200 bytes was not measured: 150 such packets overflow the testbench's tables, and the run was not
  repeated with fewer.
* Every payload from 0 to 70 bytes with every packet-number length that the sample allows (278 runs) left every
  packet in order with its correct status. Their rates, 4.0 to 13.6 Gb/s, are below the 256-byte rule and were not
  judged.
* At 257 bytes with one-byte numbers, 150 packets gave 25.579 Gb/s and 240 packets 25.510 Gb/s. The 90 packets between
  them took 78.0 cycles each (25.40 Gb/s), 1.2 cycles inside the 79.2 allowed and 2 more than Poly1305's 76, so a
  long run keeps a smaller margin than the bench's 150 packets show. 400 packets at 257 bytes with four-byte numbers gave 25.735 Gb/s.

Layout (tput_layout_1 and tput_layout_1b)
-----------------------------------------

``make top-eco`` at 30faa0a built both levels from synthesis to GDS in about 25 minutes with the flow's settings
unchanged (tput_layout_1). The partition's hand-off views and the top's SS and FF models were written again
(393f2ef), and the top's LEF came out byte for byte as committed.

The first sign-off record (at 91783cb) passed the partition and failed the top on one pin:

.. code-block:: text

    naiad_qpe electrical slew/func/SS: u_sw/writeback_number[25] 0.3213 ns (at most 0.32)

The partition's timing model gives each output pin the capacitance of its net inside the partition (37.7 fF on that
pin), so a weak driver far from its pin starts near the limit, and the top's wire to its first load tipped it over.
The top's ECO stage now ends with flow/scripts/boundary_slew.tcl (83b3eff): on the extracted top, every partition
output within 40 ps of its slew limit gets a BUFx2 at the pin, and only the new nets are routed. It buffered
writeback_number[25] (321.1 ps) and writeback_number[9] (304.6 ps). The top was built again from its ECO stage
(tput_layout_1b) and its models written again (981e56f).

.. list-table::
   :header-rows: 1

   * - run, level
     - setup
     - hold
     - cells
   * - tput_layout_1, naiad_sw
     - +25.8 ps
     - +10.2 ps
     - 81,858
   * - tput_layout_1, naiad_qpe
     - +64.0 ps
     - +10.0 ps
     - 15,004
   * - tput_layout_1b, naiad_qpe
     - +64.0 ps
     - +10.0 ps
     - 15,006

Sign-off (signoff_record_tput)
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 981e56f on the databases of tput_layout_1 and tput_layout_1b,
from 11:07 to 12:23 on 2026-12-28. Every step passed, and the run wrote runs/signoff.csv (7a88fa6).

.. code-block:: text

    signoff run-partition: pass in 2992 s
        SIGNOFF PASS naiad_sw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff run-top: pass in 1292 s
        SIGNOFF PASS naiad_qpe: 30 passed; not applicable: frozen, antenna, faults, record

Report lines:

.. code-block:: text

    naiad_sw  slack setup/func/SS 0.035328 ns, u_poly.booth_one[2]$_DFF_P_/QN to u_poly.acc[27]$_DFF_P_/D
    naiad_sw  bench run/test=workload,sustained BENCH PASS; bench_gbps 25.535, workload 27.137, latency 71
    naiad_sw  power 43.63 mW on the run test=workload,sustained, mode func, corner TT
    naiad_sw  coverage 100 % lines, 99.614 % branches; not rtl/qpe_tx.sv:1063 (else), rtl/qpe_tx.sv:1078 (else)
    naiad_qpe slack setup/func/SS 0.069062 ns, u_ctx_store.u_ram_state.u_macro/rd_out[3] to u_ctx_store.engine_state[0]
    naiad_qpe electrical slew/func/SS 0 pins over; worst boundary_slew8485/A 0.301 ns (at most 0.32)
    naiad_qpe clocks port_skew/func/SS/clk_core 0.010002 ns (at most 0.05714)
    naiad_qpe power 46.58 mW on the run test=workload,sustained, mode func, corner TT

Own scripts:

.. code-block:: text

    flat_timing: func SS setup 35.3 ps, hold 24.7 ps; func FF hold 10.0 ps; every mode: PASS
    clock_trees: func SS clk_core: partition mean +53.9 ps from the top's (at most 57.1): PASS
    idle_power: idle 2.002 mW against full load 35.255 mW, 5.7% (at most 15%): PASS
    ir_drop_sum: VSS: 1.196% (naiad_qpe) + 0.535% (naiad_sw) = 1.731%, times 1.25 = 2.164% (under 3.0%): PASS
    slvt_share: naiad_sw cells 79391, SLVT 11073 (13.9%); naiad_qpe cells 12876, SLVT 475 (3.7%)
    spares: naiad_sw 30 groups, 0.80%, farthest 22.8 um; naiad_qpe 32 groups, 4.22%, farthest 22.7 um

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_record_mends (165cbdb)
     - signoff_record_tput (981e56f)
   * - bench_gbps, workload, latency
     - 26.264 Gb/s (256 bytes only), 26.264, 71 cycles
     - 25.535 Gb/s (lowest over 256 to 258 bytes), 27.137, 71 cycles
   * - partition setup, hold
     - +29.9, +10.1 ps
     - +35.3, +10.0 ps
   * - top setup, hold
     - +108.7, +18.1 ps
     - +69.1, +19.8 ps
   * - flat setup, hold
     - +29.8, +10.1 ps
     - +35.3, +10.0 ps
   * - partition clock against the top's mean at SS
     - +14.2 ps
     - +53.9 ps
   * - power, block and partition
     - 44.88, 41.88 mW
     - 46.58, 43.63 mW
   * - idle standard-cell power
     - 5.6%
     - 5.7%
   * - IR drop sum at 1.25 times (VSS)
     - 2.095%
     - 2.164%
   * - SLVT share, partition and top
     - 5.9%, 3.2%
     - 13.9%, 3.7%
   * - cells at synthesis, partition and top
     - 63,370, 4,486
     - 63,706, 4,486

The partition's energy over the workload rose by under 1% (552.6 to 557.1 nJ), and its power by 4%, because the
same 150 packets now take 12,770 ns instead of 13,195. The top's setup slack fell to +69.1 ps on a context SRAM read
path, and the partition's mean clock arrival now stands 53.9 ps after the top's at SS against a bound of 57.1 ps.
Neither was investigated further.

Not run and not covered
-----------------------

``make release`` was not run, so main is not a release. The own catches of the mutant survivors, which are the same
five as before, were not run again. Sign-off's coverage leaves two branches of the generator unreached,
rtl/qpe_tx.sv lines 1063 and 1078: TEXT and PAD waiting for room in the four-limb FIFO in front of Poly1305. No bench
run fills that FIFO in those states, and whether any input can was not worked out. A coverage run on the RTL before
the mend left the same two branches unreached (then lines 1055 and 1066).
