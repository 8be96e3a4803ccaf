Area recovery of the partition
==============================

The changes of the plan's section Storage and size by unit were made unit by unit, each on release 1.0's other
units, and then joined. Every step was synthesized with release 1.0's settings (``make synth-sw``), counted with
scripts/unit_cells.py and run on the locked top testbench (``signoff run signoff/naiad_qpe.toml --only
lock,design,bench``). The bench and its cases did not change.

Steps
-----

.. list-table:: Cells / flops at synthesis, each step measured on its own branch
   :header-rows: 1

   * - commit
     - unit
     - before
     - after
     - bench
   * - 166d675
     - keystream store, two gated slots in issue order, five blocks in flight
     - 9,602 / 3,139
     - 1,851 / 1,080
     - 16 of 16, 26.18 Gb/s, 73 cycles
   * - 9fa8136
     - egress, 39-bit output entries, two-entry output stage, gated queue entries
     - 10,918 / 3,115
     - 7,357 / 2,698
     - 16 of 16, 26.18 Gb/s, 73 cycles
   * - 3c7ec23
     - context queue in three gated stages
     - 7,953 / 2,755
     - 3,740 / 2,443
     - 16 of 16, 26.26 Gb/s, 71 cycles
   * - 3c7ec23
     - packet control, one nonce, mask request rule
     - 4,417 / 1,081
     - 2,408 / 622
     -
   * - 3c7ec23
     - scheduler without job register, and the cells between the units
     - 5,184 / 404
     - 2,587 / 12
     -
   * - 801cbcb
     - parser, length from the progress count
     - 1,400 / 555
     - 1,381 / 539
     -
   * - ad05d5c
     - Poly1305, Booth-recoded digits
     - 24,421 / 2,059
     - 20,788 / 2,082
     -
   * - 2468142
     - Poly1305, r without its clamp bits, one multiple register
     - 20,788 / 2,082
     - 20,741 / 1,911
     -
   * - 7e5f36c
     - Poly1305, digit-serial tag check, one copy of s
     - 20,741 / 1,911
     - 18,768 / 1,570
     - 16 of 16, 26.18 Gb/s, 73 cycles

Synthesis moves logic across unit boundaries, so a unit that a step did not touch moved by up to about 850 cells
between runs (Poly1305 alone gave 23,850 to 24,896 cells for unchanged RTL). The joined partition is the figure that
counts.

Joined RTL
----------

The joined RTL (the RTL freeze, commit 7e5f36c) synthesizes to::

   unit                        cells    flops
   u_engine[*]                 24777     3756
   u_poly                      17673     1570
   u_tx                         7342     2698
   (top level)                  3991       12
   u_ctx_queue                  3742     2437
   u_pkt_ctrl                   2366      587
   u_ks_store                   1839     1079
   u_parse                      1396      536
   u_buffer                      258       77
   total                       63384    12752

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 RTL
     - budget or goal
   * - partition cells at synthesis
     - 90,240
     - 63,384
     - 71,300 planned, at most 76,700
   * - partition flops
     - 16,943
     - 12,752
     -
   * - partition cell area at synthesis (um2)
     - 13,536
     - 10,116
     -
   * - Poly1305
     - 24,421
     - 17,673
     - 20,500
   * - egress
     - 12,526
     - 7,342
     - 9,000
   * - keystream store
     - 9,602
     - 1,839
     - 2,400
   * - context queue
     - 7,953
     - 3,742
     - 5,500
   * - packet control, scheduler, parser
     - 7,777
     - 3,762
     - 5,200
   * - between the units
     - 3,236
     - 3,991
     - 4,000
   * - workload
     - 26.18 Gb/s
     - 26.26 Gb/s
     - at least 25
   * - latency
     - 73 cycles
     - 71 cycles
     - at most 200

The joined RTL passed sign-off's lock, design, bench, coverage and mutants checks at both levels (runs fn_sw and
fn_qpe, survivors in runs/mutant_survivors.rst), make check-idle-clocks (six runs) and make check-reserved. The
synthesis estimate of the partition misses the clock by 32 ps on the egress output multiplexer (show_select to
m_axis_tkeep); with propagated clocks and the port budgets the partition's placed and routed paths meet it
(runs/area_layout.rst).

Not run
-------

Equivalence, the gate-level bench, power, scan shift and the four-state checks were not run on the joined RTL here.
They belong to the sign-off runs of release 1.1.
